include = ["signoff/wqm.limits.toml", "signoff/wqm_function.toml"]
design = "design.json"

# time-outs taken four times over, for a flat block of 42,000 cells and ten SRAMs
patience = 4

# The layout is that of the second ECO round (make eco2); -D variant=eco judges the first
# round's, and -D variant=base the flow's own.
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/sky130hd/wqm/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/wqm/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/wqm/$variant/6_final.gds"

# design.json's bench has twelve runs, the most that sign-off takes, so later cases run here
[[extra_bench]]
top = "wqm_tb"
files = ["tb/wqm_tb.sv"]
plusargs = ["+test=delay_parity"]

[[extra_bench]]
top = "wqm_tb"
files = ["tb/wqm_tb.sv"]
plusargs = ["+test=reg_bits"]

[[extra_bench]]
top = "wqm_tb"
files = ["tb/wqm_tb.sv"]
plusargs = ["+test=restart"]

[[mode]]
name = "func"
sdc = ["constraints/wqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqm_shift.sdc"]

# SRAMs, by the run-time LEF that carries the antenna gate area of each input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "The SRAM views limit these inputs to 0.04 ns, the top of their tables' slew index, which no sky130hd cell meets at the slow corner (a buf_16 beside the pin gives 0.05 ns). They are held to the SDC's limit here. The flow holds every SRAM input to 0.08 ns at ss with a buf_8 or clkbuf_16 beside the pin and the run-time views' limit, make check-metrics holds the final layout to it, and the SDCs give every SRAM setup and hold check 0.085 ns of uncertainty for the edges beyond the tables (Eastport-WQM specification, SRAM inputs)."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latch ahead of the pclk flip-flops in the chain that holds them, which clock later than the clk_ch ones in mode shift. It feeds only the scan input of the next flip-flop."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "Registers and table words are 32 bits wide, so the byte address bits 1:0 are ignored, and a transfer starts at the first cycle with apb_psel high whatever apb_penable shows (Eastport-WQM interface, APB transfers)."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops, clock-gate test enables, chain stitching and lockup latches are added in the layout; the RTL ties scan_out low."

# clock-domain crossings of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_apb.ready"]
reason = "Handshake levels: req goes from pclk to clk_ch, ack and ready from clk_ch to pclk, each through a two-stage synchronizer of the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "Address, data and direction of an access, taken in pclk at its first apb_psel cycle and held until the next access starts, after this one completes. The clk_ch half acts on them only when it performs the access, which needs req seen high through its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_data", "u_apb.answer_error"]
reason = "Read data and error, written in clk_ch at the edge at which ack rises and held while ack stays high. The pclk half takes them only in the cycle in which it sees ack through its synchronizer."

[[crossing]]
scheme = "reset"
from = ["u_prst_sync.stage2"]
reason = "The synchronized presetn reaches the clk_ch half only through a two-stage synchronizer, whose output clears the bridge state synchronously."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ch_n"]
to = ["u_rst_ch_sync.stage1", "u_rst_ch_sync.stage2"]
reason = "rst_ch_n asserts asynchronously and is released into clk_ch through its two-stage reset synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_prst_sync.stage1", "u_prst_sync.stage2"]
reason = "presetn asserts asynchronously and is released into pclk through its two-stage reset synchronizer."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_ch_n", "presetn"]
reason = "With scan_mode high the reset synchronizers are bypassed and each reset port clears its flip-flops directly. Both resets stay asserted while scan_mode changes (Eastport-WQM interface, input rules), and the tester drives them on the clk_ch grid like every other input."

# faults that the register and reset tests must find, each planted in a copy of the project
[[fault]]
name = "gain_read_bit7"
patch = "tests/faults/gain_read_bit7.patch"
command = "make bench BENCH_RUNS=reg_bits"
says = "FAIL reg_bits"

[[fault]]
name = "path4_no_reset"
patch = "tests/faults/path4_no_reset.patch"
command = "python3 scripts/reset_xcheck.py --work build/checks/fault_reset_xcheck"
says = "FAIL apb_prdata:"

[[fault]]
name = "path4_no_reset_restart"
patch = "tests/faults/path4_no_reset.patch"
command = "make bench BENCH_RUNS=restart"
says = "FAIL restart"

# hand-off views committed from make views
[[rebuilt]]
committed = "views/wqm.lef"
built = "build/views/wqm.lef"

[[rebuilt]]
committed = "views/wqm_ss_100C_1v60.lib"
built = "build/views/wqm_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/wqm_ff_n40C_1v95.lib"
built = "build/views/wqm_ff_n40C_1v95.lib"

[power]
workload = "test=workload"
# The controller's grid meets the block at the ends of the met5 straps on the east and west
# edges, so those are the feed points. They are listed by flow/feed_points.tcl from the
# floorplan database.
sources.VDD = [
  ["met5", 0.800, 38.080],
  ["met5", 2682.840, 38.080],
  ["met5", 0.800, 65.280],
  ["met5", 2682.840, 65.280],
  ["met5", 0.800, 92.480],
  ["met5", 2682.840, 92.480],
  ["met5", 0.800, 119.680],
  ["met5", 2682.840, 119.680],
  ["met5", 0.800, 146.880],
  ["met5", 2682.840, 146.880],
  ["met5", 0.800, 174.080],
  ["met5", 2682.840, 174.080],
  ["met5", 0.800, 201.280],
  ["met5", 2682.840, 201.280],
  ["met5", 0.800, 228.480],
  ["met5", 2682.840, 228.480],
  ["met5", 0.800, 255.680],
  ["met5", 2682.840, 255.680],
  ["met5", 0.800, 282.880],
  ["met5", 2682.840, 282.880],
  ["met5", 0.800, 310.080],
  ["met5", 2682.840, 310.080],
  ["met5", 0.800, 337.280],
  ["met5", 2682.840, 337.280],
  ["met5", 0.800, 364.480],
  ["met5", 2682.840, 364.480],
  ["met5", 0.800, 391.680],
  ["met5", 2682.840, 391.680],
  ["met5", 0.800, 418.880],
  ["met5", 2682.840, 418.880],
  ["met5", 0.800, 446.080],
  ["met5", 2682.840, 446.080],
  ["met5", 0.800, 473.280],
  ["met5", 2682.840, 473.280],
  ["met5", 0.800, 500.480],
  ["met5", 2682.840, 500.480],
  ["met5", 0.800, 527.680],
  ["met5", 2682.840, 527.680],
  ["met5", 0.800, 554.880],
  ["met5", 2682.840, 554.880],
  ["met5", 0.800, 582.080],
  ["met5", 2682.840, 582.080],
  ["met5", 0.800, 609.280],
  ["met5", 2682.840, 609.280],
  ["met5", 0.800, 636.480],
  ["met5", 2682.840, 636.480],
  ["met5", 0.800, 663.680],
  ["met5", 2682.840, 663.680],
  ["met5", 0.800, 690.880],
  ["met5", 2682.840, 690.880],
  ["met5", 0.800, 718.080],
  ["met5", 2682.840, 718.080],
  ["met5", 0.800, 745.280],
  ["met5", 2682.840, 745.280],
  ["met5", 0.800, 772.480],
  ["met5", 2682.840, 772.480],
  ["met5", 0.800, 799.680],
  ["met5", 2682.840, 799.680],
  ["met5", 0.800, 826.880],
  ["met5", 2682.840, 826.880],
  ["met5", 0.800, 854.080],
  ["met5", 2682.840, 854.080],
  ["met5", 0.800, 881.280],
  ["met5", 2682.840, 881.280],
  ["met5", 0.800, 908.480],
  ["met5", 2682.840, 908.480],
  ["met5", 0.800, 935.680],
  ["met5", 2682.840, 935.680],
  ["met5", 0.800, 962.880],
  ["met5", 2682.840, 962.880],
  ["met5", 0.800, 990.080],
  ["met5", 2682.840, 990.080],
  ["met5", 0.800, 1017.280],
  ["met5", 2682.840, 1017.280],
  ["met5", 0.800, 1044.480],
  ["met5", 2682.840, 1044.480],
  ["met5", 0.800, 1071.680],
  ["met5", 2682.840, 1071.680],
  ["met5", 0.800, 1098.880],
  ["met5", 2682.840, 1098.880],
  ["met5", 0.800, 1126.080],
  ["met5", 2682.840, 1126.080],
  ["met5", 0.800, 1153.280],
  ["met5", 2682.840, 1153.280],
  ["met5", 0.800, 1180.480],
  ["met5", 2682.840, 1180.480],
  ["met5", 0.800, 1207.680],
  ["met5", 2682.840, 1207.680],
  ["met5", 0.800, 1234.880],
  ["met5", 2682.840, 1234.880],
  ["met5", 0.800, 1262.080],
  ["met5", 2682.840, 1262.080],
  ["met5", 0.800, 1289.280],
  ["met5", 2682.840, 1289.280],
  ["met5", 0.800, 1316.480],
  ["met5", 2682.840, 1316.480],
  ["met5", 0.800, 1343.680],
  ["met5", 2682.840, 1343.680],
  ["met5", 0.800, 1370.880],
  ["met5", 2682.840, 1370.880],
  ["met5", 0.800, 1398.080],
  ["met5", 2682.840, 1398.080],
  ["met5", 0.800, 1425.280],
  ["met5", 2682.840, 1425.280],
  ["met5", 0.800, 1452.480],
  ["met5", 2682.840, 1452.480],
  ["met5", 0.800, 1479.680],
  ["met5", 2682.840, 1479.680],
  ["met5", 0.800, 1506.880],
  ["met5", 2682.840, 1506.880],
  ["met5", 0.800, 1534.080],
  ["met5", 2682.840, 1534.080],
  ["met5", 0.800, 1561.280],
  ["met5", 2682.840, 1561.280],
  ["met5", 0.800, 1588.480],
  ["met5", 2682.840, 1588.480],
  ["met5", 0.800, 1615.680],
  ["met5", 2682.840, 1615.680],
  ["met5", 0.800, 1642.880],
  ["met5", 2682.840, 1642.880],
  ["met5", 0.800, 1670.080],
  ["met5", 2682.840, 1670.080],
  ["met5", 0.800, 1697.280],
  ["met5", 2682.840, 1697.280],
  ["met5", 0.800, 1724.480],
  ["met5", 2682.840, 1724.480],
  ["met5", 0.800, 1751.680],
  ["met5", 2682.840, 1751.680],
  ["met5", 0.800, 1778.880],
  ["met5", 2682.840, 1778.880],
]
sources.VSS = [
  ["met5", 0.800, 24.480],
  ["met5", 2682.840, 24.480],
  ["met5", 0.800, 51.680],
  ["met5", 2682.840, 51.680],
  ["met5", 0.800, 78.880],
  ["met5", 2682.840, 78.880],
  ["met5", 0.800, 106.080],
  ["met5", 2682.840, 106.080],
  ["met5", 0.800, 133.280],
  ["met5", 2682.840, 133.280],
  ["met5", 0.800, 160.480],
  ["met5", 2682.840, 160.480],
  ["met5", 0.800, 187.680],
  ["met5", 2682.840, 187.680],
  ["met5", 0.800, 214.880],
  ["met5", 2682.840, 214.880],
  ["met5", 0.800, 242.080],
  ["met5", 2682.840, 242.080],
  ["met5", 0.800, 269.280],
  ["met5", 2682.840, 269.280],
  ["met5", 0.800, 296.480],
  ["met5", 2682.840, 296.480],
  ["met5", 0.800, 323.680],
  ["met5", 2682.840, 323.680],
  ["met5", 0.800, 350.880],
  ["met5", 2682.840, 350.880],
  ["met5", 0.800, 378.080],
  ["met5", 2682.840, 378.080],
  ["met5", 0.800, 405.280],
  ["met5", 2682.840, 405.280],
  ["met5", 0.800, 432.480],
  ["met5", 2682.840, 432.480],
  ["met5", 0.800, 459.680],
  ["met5", 2682.840, 459.680],
  ["met5", 0.800, 486.880],
  ["met5", 2682.840, 486.880],
  ["met5", 0.800, 514.080],
  ["met5", 2682.840, 514.080],
  ["met5", 0.800, 541.280],
  ["met5", 2682.840, 541.280],
  ["met5", 0.800, 568.480],
  ["met5", 2682.840, 568.480],
  ["met5", 0.800, 595.680],
  ["met5", 2682.840, 595.680],
  ["met5", 0.800, 622.880],
  ["met5", 2682.840, 622.880],
  ["met5", 0.800, 650.080],
  ["met5", 2682.840, 650.080],
  ["met5", 0.800, 677.280],
  ["met5", 2682.840, 677.280],
  ["met5", 0.800, 704.480],
  ["met5", 2682.840, 704.480],
  ["met5", 0.800, 731.680],
  ["met5", 2682.840, 731.680],
  ["met5", 0.800, 758.880],
  ["met5", 2682.840, 758.880],
  ["met5", 0.800, 786.080],
  ["met5", 2682.840, 786.080],
  ["met5", 0.800, 813.280],
  ["met5", 2682.840, 813.280],
  ["met5", 0.800, 840.480],
  ["met5", 2682.840, 840.480],
  ["met5", 0.800, 867.680],
  ["met5", 2682.840, 867.680],
  ["met5", 0.800, 894.880],
  ["met5", 2682.840, 894.880],
  ["met5", 0.800, 922.080],
  ["met5", 2682.840, 922.080],
  ["met5", 0.800, 949.280],
  ["met5", 2682.840, 949.280],
  ["met5", 0.800, 976.480],
  ["met5", 2682.840, 976.480],
  ["met5", 0.800, 1003.680],
  ["met5", 2682.840, 1003.680],
  ["met5", 0.800, 1030.880],
  ["met5", 2682.840, 1030.880],
  ["met5", 0.800, 1058.080],
  ["met5", 2682.840, 1058.080],
  ["met5", 0.800, 1085.280],
  ["met5", 2682.840, 1085.280],
  ["met5", 0.800, 1112.480],
  ["met5", 2682.840, 1112.480],
  ["met5", 0.800, 1139.680],
  ["met5", 2682.840, 1139.680],
  ["met5", 0.800, 1166.880],
  ["met5", 2682.840, 1166.880],
  ["met5", 0.800, 1194.080],
  ["met5", 2682.840, 1194.080],
  ["met5", 0.800, 1221.280],
  ["met5", 2682.840, 1221.280],
  ["met5", 0.800, 1248.480],
  ["met5", 2682.840, 1248.480],
  ["met5", 0.800, 1275.680],
  ["met5", 2682.840, 1275.680],
  ["met5", 0.800, 1302.880],
  ["met5", 2682.840, 1302.880],
  ["met5", 0.800, 1330.080],
  ["met5", 2682.840, 1330.080],
  ["met5", 0.800, 1357.280],
  ["met5", 2682.840, 1357.280],
  ["met5", 0.800, 1384.480],
  ["met5", 2682.840, 1384.480],
  ["met5", 0.800, 1411.680],
  ["met5", 2682.840, 1411.680],
  ["met5", 0.800, 1438.880],
  ["met5", 2682.840, 1438.880],
  ["met5", 0.800, 1466.080],
  ["met5", 2682.840, 1466.080],
  ["met5", 0.800, 1493.280],
  ["met5", 2682.840, 1493.280],
  ["met5", 0.800, 1520.480],
  ["met5", 2682.840, 1520.480],
  ["met5", 0.800, 1547.680],
  ["met5", 2682.840, 1547.680],
  ["met5", 0.800, 1574.880],
  ["met5", 2682.840, 1574.880],
  ["met5", 0.800, 1602.080],
  ["met5", 2682.840, 1602.080],
  ["met5", 0.800, 1629.280],
  ["met5", 2682.840, 1629.280],
  ["met5", 0.800, 1656.480],
  ["met5", 2682.840, 1656.480],
  ["met5", 0.800, 1683.680],
  ["met5", 2682.840, 1683.680],
  ["met5", 0.800, 1710.880],
  ["met5", 2682.840, 1710.880],
  ["met5", 0.800, 1738.080],
  ["met5", 2682.840, 1738.080],
  ["met5", 0.800, 1765.280],
  ["met5", 2682.840, 1765.280],
]
