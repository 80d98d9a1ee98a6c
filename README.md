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

## Targets and results

The timing figures come from `signoff --only timing` on the second routed
layout (run route-2, commit 37f8e57, `runs/route-2.rst`). The layout, decks,
logic, power and IR figures come from the whole sign-off of the first routed
layout (run route-1, `runs/route-1.rst`), built from the same RTL and
constraints with earlier clock and global-route hooks. The picture is
route-1's. Paths and power through the SRAMs rest on their typical view
only, so those figures are estimates. The block is not signed off.

| target | limit | result | source |
|---|---|---|---|
| `clk_ch` setup, mode `func`, ss 1.60 V 100 C, 5% OCV | >= 0 at 12.5 ns | +0.358 ns (route-2), +0.711 ns (route-1) | `signoff` timing |
| hold, mode `func`, ss / tt / ff | >= 0 | +0.279 / +0.068 / +0.034 ns | route-2, `signoff` |
| hold and removal, mode `shift` | >= 0 | -0.679 ns hold, -0.319 ns removal at ss (open) | route-2, `signoff` |
| clock skew at port registers | 0.5 ns `func`, 1.5 ns `shift` | passes in `func`; 1.596 ns in `shift` (open) | route-2, `signoff` |
| clock slew at tt | 150 ps | 438 ps on the `pclk` branch (open) | route-2, `signoff` |
| channel rate | 160 Mb/s | 160.0 Mb/s | bench run workload (`bench_channel_mbps`) |
| pause request after the last edge | 8 cycles | 4 cycles in every run | bench (`bench_max_pause_latency_cycles`) |
| counter write after the edge | 5 cycles | 4.5 cycles by construction, asserted on every write | histogram unit bench |
| size with scan | about 36,000 cells | 35,697 synthesized at `EQ_TAPS` = 9 | `signoff` size |
| outline | 3:2 at 48% | 2,663.4 x 1,776.2 um core, 47.98% at the start, 51.16% routed | place-01, route-1 |
| scan | 8 chains within 10% | 8 chains of 792 and 793, all shifted in simulation | `make scan-sim` |
| withdrawn 512x32 in a netlist | none | none | `scripts/check_withdrawn.py` |
| signal layers | met1 to met4 | met1 to met4, 0 router violations | route-1, `signoff` routing |
| static IR drop per rail | 3% | 0.530% VDD, 0.510% VSS, fed at the met5 strap ends | route-1, `signoff` ir |
| power, workload at tt | | 146.9 mW | route-1, `signoff` power |
| DRC, LVS | clean | 0 markers, LVS clean | route-1, `signoff` decks |
| equivalence, gate simulation | pass | pass | route-1, `signoff` |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- The full RTL, the Python reference model, and the self-checking testbench
  with eleven runs, all passing on the RTL and on both netlists (`signoff`
  bench and gatesim), with 99.2% of lines and 98.7% of branches covered.
- The project's own checks: the scan shift simulation through all eight
  chains, the four-state reset simulation and the layout metrics, each seen
  to fail on its bad input.
- The flow to GDS with the hand-off views (`make views`), and in route-1 the
  layout, decks, logic and `func` timing checks of `signoff`.

Open (each in `signoff/pending` with its figure):
- Mode `shift` hold and removal into the `pclk` flip-flops, clock skew at the
  ADC port registers, clock slew and electrical limits around the test clock
  mux. Moving and upsizing the mux and balancing the port registers (route-2)
  closed the `func` port skew and cut the rest by half or more; a buffer
  tree below the mux and hold repair in mode `shift` by ECO come next.
- Mutants: 22 or 23 of 30 caught in the draw over all modules (bar 26) and
  18 of 20 in control logic (bar 14). Five survivors change no output or need
  inputs that the input rules forbid, and three change only timing that the
  interface leaves free.
- A blank acquisition window locks without evidence (review row 25).
- The locked limits plan 72,000 cells where the requirements plan about
  36,000 (row `lock_cells`).
- RTL freeze is not declared yet.

## Use

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). It runs the model's tests, the histogram unit bench, the withdrawal
check on a bad and a real netlist, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through detailed placement,
`signoff run --early` on the placed database, the placed-design check, the
scan shift simulation and the layout metrics.

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs the eleven runs |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make histogram-bench` | the histogram engine's unit bench |
| `make place` | memory release, synthesis, floorplan, grid, scan and placement |
| `make check-placed` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make groute`, `make route`, `make final` | the back-end stages, each from the saved database of the one before |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) |
| `make signoff` | every stage to GDS, the views, the project's own checks and the whole `signoff` run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make scan-sim`, `make reset-xcheck`, `make check-metrics` | the project's own checks, each with its bad input |

Tools needed: `signoff` (the sign-off command, 1.6d), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13,
the sky130A kit with its SRAM macros, and Python 3.11 with NumPy and pytest.
