# Eastport-WQM

Eastport-WQM is the write-quality monitor of an archival optical drive
controller. While the drive writes, a trailing spot reads back the marks just
written. The block equalizes the read-back samples (9-tap FIR toward
PR(1,2,2,1)), detects two channel bits per cycle with a radix-4 Viterbi
detector, aligns them with the recorded bits through a 16,384-bit delay line
and a 32-offset correlator, measures the margin of every recorded edge,
histograms the margins per pattern in ping-ponged tables, and raises
`pause_req` with the sector number when a sector's weighted low-margin count
is too high. It is one flat sky130hd block at 80 MHz (`clk_ch`) with an APB
port at 40 MHz (`pclk`), eight 256x32 SRAM macros for the histogram buffers
and two 1024x8 macros for the delay line.

![routed layout](runs/wqm_final.png)

## Releases

| release | commit | built by | verdict |
|---|---|---|---|
| 1.0.2 | 461322a | run release-1.0.2, one clean `make signoff RECORD=1` at that commit | SIGNOFF OPEN (mutants), FAIL under `--release`; the block to use |
| 1.0.1 | debaf80 | run release-1.0.1, the same way | FAIL under `--release` on mutants; models replaced by 1.0.2's |
| 1.0 | 5f1bd28 | run release-1.0 at 3209009, views copied in | FAIL under `--release` on mutants; models replaced by 1.0.2's |

A clone of this repository carries no tags, so releases are named by commit.
Release 1.1 is not released yet (below). Every release holds the `DELAY` parity
fault that commit 92376ea mends at main.

## Release 1.1 in progress

Release 1.1 builds the `clk_ch` and `pclk` trees to the clock plan in the
specification's "Floorplan and clocking". Its first full run, full-1.1h, built
the block from a clean clone of commit db74f94 and gave SIGNOFF OPEN: 28 checks
pass, and the SDC check's reading of the SRAM clock pins' uncertainty stays open
as a `tool:` row. Its views and figures are committed (`views/`,
`runs/signoff.csv`), which sign-off's `rebuilt` and `record` checks hold the
next run to. `make
check-metrics` still misses two bounds of the clock plan that the tree stage
sets (below). No release run has been made at a final commit, so release 1.1
is not released, and release 1.0.2 stays the block to use.

The tree stage (commit 4b1f45f) sets the tree builder's options, holds back the
28 gates whose branches would be far deeper than the rest and joins them where
their registers land at the mean, trims the balancer's delay buffers ahead of the
ungated registers, and joins the SRAM clock pins inside the plan's windows. Since
then the test clock mux feed taps the tree within 1 mm of the mux, and both ECO
rounds trim the clock on the routed layout with sign-off's extraction: clock
gates, port registers, outlying registers and SRAM clock pins
(`flow/clock_trim.tcl`, commits cb037ea to b2d9a1f). `runs/tree.rst` records the
trials and runs, and `doc/design_review.rst` the two reviews of the plan (rows 26
to 43). `make check-metrics` bounds the plan's figures, and `make tree-report`
measures both clock pins of every SRAM.

| figure, final layout, sign-off's extraction | release 1.0.2 | full-1.1 (4b1f45f) | full-1.1c (2ada280) | full-1.1d (b2d9a1f) | full-1.1e (4c62237) | full-1.1f (24570de) | full-1.1g (347adf4) | full-1.1h (b6fe269) |
|---|---|---|---|---|---|---|---|---|
| `clk_ch` registers at ss, mode `func`: mean, range | 5.273 ns, 4.485 to 5.834 | 4.340 ns, 3.108 to 5.178 | 4.345 ns, 3.766 to 5.136 | 4.355 ns, 3.752 to 5.192 | 4.070 ns, 3.328 to 4.944 | 4.068 ns, 3.350 to 5.120 | 4.096 ns, 3.589 to 4.814 | 4.096 ns, 3.581 to 4.814 |
| SRAM clock pins outside the plan's windows | 12 | 9 | 0 | 0 | 0 | 0 | 0 | 0 |
| delay buffers, longest in series | 97, 9 | 35, 4 | 35, 4 | 35, 4 | 37, 4 | 37, 4 | 40, 5 | 40, 5 |
| clock power, workload at tt | 11.96 mW | 10.28 mW | 10.14 mW | 10.13 mW | not run (gate simulation failed) | see `runs/sram.rst` | not read | not read |
| `clk_ch` port registers from the mean, ss | 0.470 ns | 0.799 ns | 0.535 ns | 0.687 ns | 0.338 ns (pause registers off their gate) | 1.002 ns | 0.536 ns (`rec_bits`, `rec_valid`) | 0.230 ns |
| setup at ss / hold at ff | +0.616 / +0.123 ns | -0.804 / -0.136 ns | +0.643 / +0.034 ns | +0.641 / +0.027 ns | +0.337 / +0.051 ns | +0.107 ns at an SRAM input | -0.341 / +0.071 ns | +0.076 / +0.071 ns |
| sign-off, besides `rebuilt`, `record` and mutants | pass | slack, clocks, electrical fail | clocks, electrical fail | clocks, electrical fail | equivalence, gate simulation, power, IR, SDC fail | clocks fail (port-register skew 1.002 ns at ss, pause_sector clock slew 253 ps at tt); DRC and LVS not finished when this was written | slack and clocks fail (below); DRC, LVS, equivalence, gate simulation, IR, antennas and mutants pass | every check passes, the SDC item open as a `tool:` row; `rebuilt` and `record` pass, mutants pass |

Run full-1.1h (`runs/detour.rst`) is main's flow from a clean clone. Up to the
first ECO round it gave full-1.1g's databases cell for cell (compared at
every stage through the tree stage and after the first round), since the
channel blockages that main makes soft from the start, and that full-1.1g held
hard through global placement, leave the global placer's result unchanged. The
second ECO round then mends full-1.1g's two failures. Three capture registers of
the lead table reached their first gate, 0.43 mm away, over 3.6 mm of repeaters
left along a global route round the SRAM row, so those gates are fed again on
the straight line. The delay line's `rec_bits` and `rec_valid` registers move
from a split leaf behind a 0.95 mm port feed to a clock leaf 20 um away.
`lead_b0_k0` takes its write clock 0.24 ns later behind a `clkbuf_2`, 0.51 ns
after the registers that write it and inside the plan's window of 0.6 ns, and a slow SRAM clock feed gets a repeater. Setup at ss is
+0.076 ns, the `clk_ch` port registers lie within 0.230 ns of the mean, and the
SRAM clock pins see at most 74 ps. Its die is 2,683.18 x 1,797.92 um
(4,824,143 um2) and its power at tt 145.42 mW. `make check-views` failed inside
its `make signoff` against release 1.0.2's pin tables, and passes 31 checks on
its views once the tables are renewed from its final database. `make check-metrics` fails on the insertion target (4.096
ns against 4.0) and the delay-buffer chain (5 against 4), both set at the tree
stage, where the trial-1.1g2 of the same tree flow on full-1.1f's placement had
met them.

Run full-1.1g (`runs/pause.rst`) builds the mended RTL of commit 92376ea. Its
flow holds back the pause gate, whose port registers sat 1.0 ns late in
full-1.1f, and joins it early enough that its registers lie within 0.15 ns of
the mean, and it gives every clock feed over 600 um repeaters, counted in the
trims' moves. The `pause_sector` clock slew at tt now passes. Global routing
first stopped with one count-bus net pushed over the edge of `lead_b1_k0` at
the mouth of its channel, which a met2 adjustment of 0.30 (commit 347adf4)
mended: no overflow and no router violations. Sign-off then failed on two
items. The delay line's `rec_bits` and `rec_valid` registers (`bits_q`,
`valid_q`) sit on a split slow leaf 0.536 ns after the mean at ss, which the
ECO trim kept since the net above it had 0.335 ns of slew. And the count write
paths into `din0` of `lead_b0_k0` miss setup at ss by up to 0.341 ns (14
endpoints), with about 12 ns of data behind the SRAM pins' 0.46 ns of
uncertainty, where full-1.1f kept +0.107 ns. Its `make check-metrics` also
fails on the insertion target (4.096 ns against 4.0), the delay buffers (5 in
series against 4), the port registers and the SRAM clock pin slew (0.083 ns
against 0.08). The trial-1.1g2 of the same tree flow on full-1.1f's placement
had passed all of those but the port registers (0.330 ns against the plan's
0.3). Its sign-off (`signoff run` in the run's clone, 25 checks passed) gave
SIGNOFF FAIL on slack and clocks, with `rebuilt` and `record` open since its
views were not written, and nothing of it is released.

Runs full-1.1e and full-1.1f (`runs/sram.rst`) add the SRAM input bound and
margin (below) and a repeater rule for clock wires over 700 um at the tree
stage, which cleared the far leaf's slew. Run full-1.1e showed that the tree
stage could move a late port register's buffer off its clock gate (the 32
`pause_sector` registers, which then failed equivalence and gate simulation);
the fix keeps them behind the gate, and run full-1.1f then left them 1.002 ns
after the mean at ss, which is the open port-register skew.

Run full-1.1c met setup (+0.643 ns at ss, against 1.0.2's +0.616) with every SRAM
clock pin inside its window, but sign-off failed on the pause gate's port registers
(0.535 ns from the mean against 0.5), on twelve register clock pins that the trim
had moved onto nets above their leaves (404 ps at tt against 150), and on a far
leaf of the gate tree behind a 900 um wire (0.98 ns against 0.75). Run full-1.1d kept those
registers where they were, which cleared the clock slew at tt, but left
`pause_req` 0.687 ns after the mean, and the far leaf at 0.87 ns. Every other
check that release 1.0.2 passed passed in both runs, DRC, LVS, IR drop,
antennas, equivalence, gate simulation, the scan shift simulation, the reset
simulation and `make check-views` among them. Figures come from each run's
sign-off and `make check-metrics` on its final layout (`runs/tree.rst`).

## SRAM inputs

The SRAM timing view is typical only, and its tables stop at 0.04 ns of input
and clock slew. The flow holds every SRAM input to 0.08 ns at ss: a `buf_8`
beside each signal input, a `clkbuf_16` beside each clock pin below the join
buffer that the clock trims move, and the run-time views' limit on the signal
inputs. Both SDCs give every SRAM clock pin 0.085 ns more setup and hold
uncertainty than `clk_ch` and derate the SRAM setup checks by 10%; the
specification (SRAM inputs) derives both. Sign-off still waives the view's
0.04 ns limit on `addr0`, `addr1` and `wmask0`, which no sky130hd cell meets at
ss, and holds them to the SDC's 0.75 ns; `make check-metrics` holds the 0.08 ns
bound and `make sram-report` gives the slew and the margin-held slack at every
corner and mode. On main's flow before the change an SRAM clock pin saw 0.967
ns at ss. In run full-1.1f the worst signal input is at 0.075 ns and the worst
clock pin at 0.084 ns (over the bound by 4 ps), and the worst SRAM setup slack
at ss is +0.107 ns (`runs/sram.rst`). These figures rest on the SRAMs' typical
view and are estimates. Release 1.0.2's constraints predate this change (its SDC
derates only the SRAM arcs, and nothing bounds its SRAM input slews), and its
SRAM input slews were not measured here.

## Release 1.0.2

Release 1.0.2 is commit 461322a. Run release-1.0.2
(`runs/release.rst`) built it with one uninterrupted `make signoff RECORD=1` in a
fresh clone of 461322a beside the locked limits, with an empty build folder, so that
no stage was reused, and nothing was copied into the clone. The hand-off views that
the run rebuilt equal the committed ones byte for byte, so `rebuilt` passed, and the
figures that it recorded equal `runs/signoff.csv`.

The run's verdict is SIGNOFF OPEN: every check passes except the mutant check,
which is open in `signoff/pending` at 25 of 30 against a bar of 26. `signoff run
signoff/wqm.toml --release` at 461322a on the same build then gives SIGNOFF FAIL
(30 passed, mutants failed), since a release allows no open item. **The block is
therefore not signed off.**

The hand-off views come from the final layout (the second ECO round's). `make views`
writes them into `build/views` with sign-off's own extraction, one corner a session:
GDS, LEF abstract, Liberty timing models at ss 1.60 V 100 C and ff 1.95 V -40 C, the
netlist with and without supplies, SPEF at both corners and the SDC of modes `func`
and `shift`. The abstract and the two models are committed in `views/` and name
commit 8077f6a, the last commit that changed the design or its flow. `signoff`
requires them to equal the ones that it rebuilds, and `make check-views` holds the
models to flat timing, at a test top that drives the inputs with the budgets'
`buf_2`, and the abstract to the pin tables. `doc/integration.rst` gives the pins,
supplies, clocks, timing models, reset and mode sequence, scan and memories for the
controller's integration, with figures from release-1.0.2.

Release 1.0.2 differs from 1.0.1 only in the timing models and their check. The
models of 1.0 and 1.0.1 carried the budgets' `buf_2` inside their input arcs, so a
controller that times its own driver into the pins counts a driver twice: input
hold reads up to 152 ps too well at ss and 42 ps at ff, and setup too badly. The
models of 1.0.2 start at the pins, keep the `buf_2`'s slew at each pin, and agree
with flat timing within 4.8 ps. Use 1.0.2's views.

Open at release 1.0.2: the `DELAY` parity fault (mended at main by commit 92376ea,
below, and in no release yet), the mutant check (above), the blank acquisition window of
review row 25, and the weaknesses listed under "What is closed and what is open".

### Release 1.0.1

Release 1.0.1 is commit debaf80 and is not signed off (SIGNOFF
FAIL on mutants under `--release`). Run release-1.0.1 built it in the same way, with
nothing copied, and gave the same verdict; its layout is equal to release-1.0.2's
byte for byte, and so is every figure below but those of the timing models.

### Release 1.0 and what changed since

Release 1.0 is commit 5f1bd28 and is not signed off either (SIGNOFF
FAIL on mutants under `--release`). Its run, release-1.0 at commit 3209009, did not
repeat the route of the run that had written the committed views, so its own views
were copied into its clone after its views stage and before its checks, and 5f1bd28
is 3209009 with them. Two flow changes followed, judged by run closure-2
(`runs/closure.rst`) and repeated exactly by its twin closure-2b and by release-1.0.1:

- The ECO rounds route only the nets that they change, and the unchanged nets with
  a met1 pin across a window boundary of the detailed router, whose kept wires had
  stopped the route with DRT-1231. `check_drc` then judges the written wires and
  the nets of any violation are routed again. In release-1.0.1 the rounds routed 928
  and 425 nets with 0 violations in 15 and 10 minutes, against 28 and 25 for the
  full reroute of release-1.0.
- The tree stage's hook takes the port registers in name order. It had sorted odb
  handles, whose order follows memory addresses, so two runs of one commit built the
  same tree with other buffer names and then routed differently.

Release-1.0.1 against release-1.0: setup +0.616 ns at ss (+0.601), hold +0.123 ns at
ff (+0.104), 46,633 placed cells (46,687), 3,238 antenna diodes (3,292); DRC, LVS, IR
drop (0.531%) and the function checks unchanged.

## Targets and results

Every figure below comes from run release-1.0.1 at commit debaf80 (release 1.0.1), whose layout and sign-off figures run release-1.0.2 at 461322a (release 1.0.2) repeated exactly. Paths and power
through the SRAMs rest on their typical view only, so those figures are estimates.
The picture is the release-1.0.1 layout.

| target | limit | result | source |
|---|---|---|---|
| `clk_ch` setup, mode `func`, ss 1.60 V 100 C, 5% OCV | >= 0 at 12.5 ns | +0.616 ns (tt +3.891, ff +4.431), TNS 0 | `signoff` slack |
| hold, modes `func` and `shift`, ss / tt / ff | >= 0 | +0.569 / +0.234 / +0.123 ns | `signoff` slack |
| removal, skew at port registers, clock arrival at macros | `signoff` limits | pass in both modes | `signoff` slack, clocks |
| clock slew at tt | 150 ps | 120 ps | `signoff` clocks |
| slew, capacitance, fanout | kit and SDC limits | pass at every corner | `signoff` electrical |
| channel rate | 160 Mb/s | 160.0 Mb/s | bench run workload (`bench_channel_mbps`) |
| pause request after the last edge | 8 cycles | 4 cycles in every run | bench (`bench_max_pause_latency_cycles`) |
| counter write after the edge | 5 cycles | 4.5 cycles by construction, asserted on every write | histogram unit bench |
| size with scan | about 36,000 cells (estimate), at most 72,000 | 35,697 synthesized at `EQ_TAPS` = 9 (33,752 logic cells), 46,633 placed with the tree, repair and ECO buffers | `signoff` size |
| outline | 3:2 at 48%, die at most 4,830,000 um2 | die 2,683.64 x 1,797.92 um (4,824,970 um2), core 2,663.4 x 1,776.2 um, 47.98% at the start, 51.43% routed | place-01, `signoff` |
| scan | 8 chains within 10% | 8 chains of 792 and 793, all shifted on the final netlist | `make scan-sim`, `make check-metrics` |
| withdrawn 512x32 in a netlist | none | none in the synthesized and the final netlist | `scripts/check_withdrawn.py` |
| signal layers | met1 to met4 | met1 to met4, 0 global-route overflow, 0 router violations | `signoff` routing |
| antennas | kit rule | pass, 3,238 diodes on 655 nets | `signoff` antenna, `make diode-report` |
| static IR drop per rail | 3% | 0.531% on `VDD`, 0.511% on `VSS`, fed at the met5 strap ends | `signoff` ir |
| power, workload at tt | | 147.27 mW (120.67 mW in the SRAMs) | `signoff` power |
| DRC, LVS | clean | 0 markers, LVS clean | `signoff` drc, lvs |
| equivalence, gate simulation, crossings | pass | pass | `signoff` |
| hand-off views | equal to the rebuilt ones; models within 20 ps of flat timing | equal; 31 of 31 view checks pass, models within 4.8 ps (release-1.0.2) | `signoff` rebuilt, `make check-views` |
| coverage | 90% of lines and branches | 99.23% of lines, 98.65% of branches | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 18 of 20; 26 of 30 and 18 of 20 at main (run function-1.1g) | `signoff` mutants |

The update latency (R2: five cycles) is 4.5 cycles by construction, and the
histogram unit bench asserts it on every counter write while it drives one counter in
consecutive cycles. Events of one table reach the histogram unit at least two cycles
apart from the ports, because the run filter keeps edges two bits apart, so the closest
case at the top level is one counter every second cycle. The top-level run `hits_hold`
records a sector of 2T runs without noise, which hits one leading-edge counter 1,032
times, each two cycles after the one before, and one trailing-edge counter 1,031 times
(counted from the reference model's events for that run), then reads both tables in
full and compares every counter with the model. The pause-request latency (R2: eight
cycles) is `bench_max_pause_latency_cycles`, the latest request over all twelve runs:
4 cycles in release-1.0.1. `scripts/check_withdrawn.py` found no withdrawn macro in
release-1.0.1's synthesized netlist (35,707 instances) or its final netlist (43,405).

## RTL freeze

The RTL was frozen at the content of commit e694a1d, where it synthesized to
35,697 cells with scan at `EQ_TAPS` = 9. Commit 92376ea has changed it once
since, for the `DELAY` parity fault that the testbench run `delay_parity`
shows (below): one register in the delay line. The outline that 48% utilization and an aspect ratio of 3:2
give is a die of 2,683.64 x 1,797.92 um and a core of 2,663.4 x 1,776.2 um.
From freeze on, an RTL change needs a reason from a report, a review or a
failing test.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  which now also gives the cycle in which the `clk_ch` half performs an
  access, the buffer that a table read meeting a swap returns, and the
  outcome of every input that breaks a rule, and the review table
  (`doc/design_review.rst`).
- The full RTL, the Python reference model, and the self-checking testbench
  with twelve runs, all passing on the RTL and on both netlists (`signoff`
  bench and gatesim), and three more runs, `delay_parity`, `reg_bits` and
  `restart`, that `make bench`, CI and sign-off's coverage and mutant checks
  run on the RTL.
- The run `reg_bits` writes every bit of every configuration register both
  ways and reads them all back after each round of writes, so a read-back
  that drops a bit, or a write that lands in another register, fails it. It
  fails with `GAIN` read back without bit 7 (two errors), which the earlier
  runs missed, since none wrote that bit and read it back
  (`runs/mutants.rst`, function-1.1i).
- The run `restart` resets the channel in mid-session and enables the block
  again with a `CTRL` write timed to the cycle, so that the next session's
  acquisition window opens in the cycle before the restarted detector's first
  pair leaves. With the detector's state 4 path metric left out of the reset,
  the detector starts from state 4, that pair changes and `ACQ_MIN` reads 1
  where 0 is expected; the earlier runs, `reset_ch` with its reset in
  mid-session among them, passed with that fault, since none read a
  detector's first pairs after a reset.
- Two planted faults that sign-off's `faults` check applies to a copy of the
  project (`[[fault]]` in `signoff/wqm.toml`, patches in `tests/faults/`), each
  of which must fail its test there while the test passes on the clean copy:
  `GAIN` read back without bit 7 (`make bench BENCH_RUNS=reg_bits`), and the
  detector's state 4 path metric left out of the reset, which two tests must
  each find (`make bench BENCH_RUNS=restart`, and the four-state reset
  simulation, which then reads `ACQ_MIN` and `MISMATCHES` as unknown). Run
  function-1.1j passed all three items (`runs/mutants.rst`).
- A `DELAY` write that changes the value between odd and even in the cycle
  before a boundary is due: the boundary presented in pair cycle *w* took its
  position in the pair from the new value, so it landed one bit off, or at kept
  offset 1 was dropped by the flush. Commit 92376ea registers the position
  beside `bnd_valid`. The run `delay_parity` covers it at kept offsets 0 and 1
  in both directions (a fall and a sync each), and fails on the delay line
  before that commit with 86 errors.
- The flow from a clean checkout to GDS (`make signoff`), as of release
  1.0.2 (`runs/closure.rst`): the two ECO rounds on the routed database
  (`make eco`, `make eco2`) are left the last slew, hold, port-skew and
  SRAM-output misses, and route only the nets that they change. Runs of one
  flow give equal layouts and views (closure-2, closure-2b and
  release-1.0.1). The flow at main builds release 1.1's tree, which does not
  pass sign-off yet (above).
- The hand-off views (`make views`): abstract, timing models at ss and ff
  from sign-off's extraction, netlists, SPEF, SDC. The abstract and the
  models are committed in `views/`, name commit b6fe269, and equal the ones
  that run full-1.1h built there (`signoff` rebuilt). Commits c41c1ff to
  75c4cb8 changed `Makefile` and `scripts/` for tests only, no design or flow
  step, but the views' first line names the last commit that changed any of
  `rtl`, `constraints`, `flow`, `scripts`, `design.json` or `Makefile`, so views
  rebuilt at main would differ from the committed ones in that line until the
  next full run commits its own. Release 1.0.2 holds those of commit 8077f6a, and
  releases 1.0 and 1.0.1 hold models with the budgets' `buf_2` inside their
  input arcs. `make check-views` holds the models to flat timing and the
  abstract to the pin tables (31 checks pass on full-1.1h's views).
- The integration notes (`doc/integration.rst`), with the pin tables of
  run full-1.1h, and clock, port-slack, scan and IR figures of release-1.0.2.
- Release 1.0.2 from one clean run at its commit (above); it is not signed
  off while the mutant check is open.
- The project's own checks: the scan shift simulation through all eight
  chains, the four-state reset simulation, the layout metrics and the views
  check, each seen to fail on its bad input. The four-state reset simulation
  (`make reset-xcheck`) releases both resets, enables the block in its reset
  configuration and drives one session of two sectors through acquisition,
  margin measurement, the histogram tables and the decision unit, then reads
  the status registers and four table words; every output must be known
  throughout. A register that the data path reads without a reset therefore
  shows as an unknown read value, as the detector's state 4 path metric did
  when its reset was taken out.

Open (`signoff/pending` holds the layout check's two misses of the clock plan and two `tool:` items: sign-off's reading of the SRAM clock pins' uncertainty, in the whole and the early run, and its set-aside of mutant 2; the rest are weaknesses):
- Mutants at release 1.0.2: 25 of 30 caught over all modules (bar 26), 18 of
  20 in control logic (bar 14). At main, `signoff` 1.6d sets mutants 2 and 13
  aside by its rule and draws others, and the bench catches 26 of 30 and 18 of
  20 (runs function-1.1g and function-1.1h), so the check passes there with no
  mutant to spare. The four survivors change no output that any input
  reaches, by reasoning from the RTL and instrumented simulations, not by a
  proof: three drop a reset from registers that reload from reset-held inputs
  before the reset ends, and one needs events that the run filter and the
  boundary spacing keep from the margin unit (`runs/mutants.rst`).
- Whether `signoff` sets mutant 2 aside changes from run to run on the same
  RTL and configuration: the proof behind its rule takes one of two paths, and
  only one ends within the command's fixed 18 s of CPU time, so the check reads
  26 or 25 of 30 (seven of twelve runs here and in CI read 25).
  `patience` does not raise that limit. The item is open as a `tool:` row,
  and the histogram unit bench stands in: with table 0's forwarding compare
  stuck true it fails with 2,090 errors, which `tests/run_histogram_tb.sh`
  requires in every run.
- A blank acquisition window locks without evidence (review row 25).
- The reference model lets its detector step on the seven zeros of its
  front-end pipeline after a reset, before the first sample arrives, where
  the RTL, as the specification's detector section says, starts with the
  first sample and holds `det_bits` at 0 until that step's pair leaves. In the
  seven cycles before that pair the model can put out non-zero pairs (three
  `11` pairs in a scratch case). No committed case reads those cycles, but an
  acquisition window that opens there reads another `ACQ_MIN` in the model
  than in the RTL: scratch cases with the sync 24 and 30 cycles before the
  enabling write expected 2 and 8 where the RTL gave 1 and 6, and both agreed
  with a scratch copy of the model that skips those seven steps. The model is
  not changed here, and `restart` opens its window after those cycles.
- Coverage leaves four branches unreached (99.62% of lines, 98.92% of
  branches). One is reachable and has no case: a `DELAY` write or a drop of
  `CTRL.ENABLE` while the aligner searches for its minimum. The others need a
  saturated mismatch counter or score, or scan mode.
- The runs `delay_parity`, `reg_bits` and `restart` are not among the
  design's bench runs, since the twelve locked runs are the most that the bench takes. They
  run as extra benches of sign-off (`[[extra_bench]]`), so coverage and the
  mutant check take them, but they have no gate simulation and do not count
  at a release. The model
  leaves the window of the 34 pair cycles after a `DELAY` change unmodelled, so
  no case reads it.
- The rule that picks the unchanged nets to route again in an ECO round
  follows the detailed router's window size and offsets, as read from the
  upstream router source and the geometry of the pins that stopped it. If a
  later OpenROAD changes them, the retry on DRT-1231 and the `check_drc`
  verdict still hold, but the round gets slower.
- The tree stage's rule for slow clock leaves works on placement
  parasitics, so five leaves of the gated `pclk` branches still cross the
  0.20 ns bar after routing, by up to 14 ps in release-1.0.1, and the first
  ECO round splits them.
- The SDC check of `signoff` in mode `func` reads the 0.46 ns setup uncertainty
  on the SRAM clock pins as `pclk`'s and holds it to `pclk`'s 0.75 ns. `clk_ch`
  alone clocks those pins (`make sram-report` checks it at every corner and
  mode), so the item is open as a `tool:` row in the whole and the early run.
  `signoff` 1.6d reads it the same way (runs full-1.1g and full-1.1h).
- Release 1.1 (above) is not released, and the `DELAY` parity mend is in no
  release. Main's latest layout, full-1.1h, gives SIGNOFF OPEN on the `tool:`
  row alone, and `make check-metrics` fails on the insertion target (4.096 ns
  at ss against 4.0) and the delay buffers (5 in series against 4), which the
  tree stage sets. A release run at a final commit is still to be made.
- The second ECO round's delay ahead of an SRAM's `clk0` is sized on the
  first round's extraction with the round's own new wires unextracted, and
  the round reroutes afterwards, so its effect is known only from the final
  extraction (0.24 ns where the round read 0.19 ns in full-1.1h).

## Use

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). It runs the model's tests, the histogram unit bench, the withdrawal
check on a bad and a real netlist, `signoff run --only
lock,design,bench,coverage,mutants,faults`, the testbench runs `delay_parity`,
`reg_bits` and `restart`, the four-state reset simulation, the flow through detailed placement,
`signoff run --early` on the placed database, the placed-design check, the
scan shift simulation and the layout metrics.

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs the twelve sign-off runs, `delay_parity`, `reg_bits` and `restart` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make histogram-bench` | the histogram engine's unit bench |
| `make place` | memory release, synthesis, floorplan, grid, scan and placement |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make groute`, `make route`, `make final` | the back-end stages, each from the saved database of the one before |
| `make base-parasitics`, `make eco` | sign-off's extraction of the routed layout, and the first ECO round on it (what the tree left of slow clock leaves and the mux feed, slew, hold in mode `shift`, routing of the changed nets) |
| `make eco-parasitics`, `make eco2` | the same extraction of the first round's layout, and the second round (slew, SRAM outputs near their capacitance limit, port-register skew, hold in mode `func`) |
| `make final-parasitics`, `make views` | sign-off's extraction of the final layout, and the hand-off views in `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) |
| `make check-views` | the timing models against flat timing and the abstract against the pin tables, each with its bad input |
| `make tree-report`, `make diode-report` | the clock tree's figures (leaf span and slew, insertion delay by clock and mode, SRAM input slews, a corner a session) and the antenna diodes by net class |
| `make sram-report` | slew and setup and hold slack at the SRAM inputs at ss, tt and ff in both modes on the final layout, and the clocks that reach the SRAM clock pins, with its bad input |
| `make signoff` | every stage to GDS, both ECO rounds, the views, the project's own checks (`make sram-report` among them) and the whole `signoff` run (`RECORD=1` renews `runs/signoff.csv`) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants,faults` |
| `make scan-sim`, `make reset-xcheck`, `make check-metrics` | the project's own checks, each with its bad input |

Tools needed: `signoff` (the sign-off command, 1.6d), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13,
the sky130A kit with its SRAM macros, and Python 3.11 with NumPy and pytest.
