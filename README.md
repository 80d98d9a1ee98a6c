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

![placed layout](runs/wqm_placed.png)

## Targets and results

Figures come from commit 4be04c4 unless a row says otherwise. Placed timing
rests on estimated parasitics and on the SRAMs' typical view, so it is an
estimate; sign-off has not been run on a routed layout yet.

| target | limit | result | source |
|---|---|---|---|
| `clk_ch` setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 at 12.5 ns | +1.818 ns placed, not signed off | run place-01 |
| hold at ff | slack >= 0 | +0.142 ns placed, not signed off | run place-01 |
| channel rate | 160 Mb/s | 160.0 Mb/s | bench run workload (`bench_channel_mbps`) |
| pause request after the last edge | 8 cycles | 4 cycles in every run | bench (`bench_max_pause_latency_cycles`) |
| counter write after the edge | 5 cycles | 4.5 cycles by construction, asserted on every write | histogram unit bench |
| size with scan | about 36,000 cells | 35,747 at `EQ_TAPS` = 9 | run place-01 |
| outline | 3:2 at 48% | 2,663.4 x 1,776.2 um core at 47.98% | run place-01 |
| scan | 8 chains within 10% | 8 chains of 792 and 793 | run place-01 |
| withdrawn 512x32 in a netlist | none | none | `scripts/check_withdrawn.py` |
| signal layers | met1 to met4 | not routed yet | |
| static IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`).
- The full RTL, the Python reference model, and the self-checking testbench
  with eleven runs, all passing on the RTL (`signoff run --only
  lock,design,bench`), with 99.2% of lines and 98.7% of branches covered.
- The project's own checks: the scan shift simulation through all eight
  chains, the four-state reset simulation and the layout metrics, each seen
  to fail on its bad input.
- Synthesis, the floorplan, the power grid, scan stitching and placement at
  the real clock, with the placed-design check.

Open:
- Mutants: 22 of 30 caught in the draw over all modules (bar 26) and 18 of 20
  in control logic (bar 14). Five survivors change no output or need inputs
  that the input rules forbid, and three change only timing that the
  interface leaves free; `signoff/pending` gives each.
- Clock tree, routing, GDS and the whole sign-off run.
- A blank acquisition window locks without evidence (review row 25).
- `signoff/pending` lists every open sign-off item.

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
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make scan-sim`, `make reset-xcheck`, `make check-metrics` | the project's own checks, each with its bad input |

Tools needed: `signoff` (the sign-off command, 1.6d), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13,
the sky130A kit with its SRAM macros, and Python 3.11 with NumPy and pytest.
