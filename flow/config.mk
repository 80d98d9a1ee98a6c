WQM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = wqm
export PLATFORM = sky130hd

export WQM_FLOW = $(WQM_ROOT)/flow
export WQM_CONSTRAINTS = $(WQM_ROOT)/constraints
export WQM_FLOW_SDC = $(WQM_CONSTRAINTS)/wqm_flow.sdc
export WQM_PLAN = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
export NUM_CORES ?= 8

# memories of the release, in run-time views written by scripts/release_memories.py
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
MACRO_VIEWS = $(WORK_HOME)/macros
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(MACRO_VIEWS)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAMS),$(MACRO_VIEWS)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(MACRO_VIEWS)/lib/$(name)_TT_1p8V_25C.lib)

# corners
# The SRAMs have a typical view only, so both corners read it, and the SDC derates those
# instances by 10% in place of the missing slow and fast views.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis maps against the slow corner, where timing is signed off
override export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(WQM_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
EQ_TAPS ?= 9
export VERILOG_TOP_PARAMS = EQ_TAPS $(EQ_TAPS)
export SDC_FILE = $(WQM_FLOW_SDC)
export SYNTH_SCRIPT = $(WQM_FLOW)/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500

# ABC_AREA = 1 selects the flow's abc_area.script (strash, dch, then 'map -B 0.9' against
# ABC_CLOCK_PERIOD_IN_PS, with buffering and sizing), in place of its abc_speed.script; full
# adders are left to ABC and the early ABC pass is skipped. On the synthesized netlist the
# stock settings missed clk_ch by 5.0 ns in the decision unit's score adder, and these met it
# by 4.9 ns for 40% more cells and 5% more cell area.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Enable flip-flops become a mux and a plain flip-flop, whose scan twin is faster than
# the enable one's. Clock gating takes most enables anyway.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
export WQM_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_4
export WQM_CLOCK_GATE_MIN_FLOPS = 4

# floorplan, from scripts/floorplan.py
-include $(WQM_PLAN)/floorplan.mk
export POST_FLOORPLAN_TCL = $(WQM_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(WQM_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(WQM_FLOW)/tapcell.tcl
export PDN_TCL = $(WQM_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(WQM_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(WQM_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(WQM_FLOW)/tie_padding.tcl

# routing: signals on met1 to met4, met5 for the grid alone
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# clock tree, routing and finishing, kept apart so that their changes leave placement be
include $(WQM_FLOW)/backend.mk
