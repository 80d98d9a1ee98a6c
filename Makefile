ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# flow settings that every run repeats
NUM_CORES := 8
EQ_TAPS ?= 9
FLOW_VARIANT ?= base
FLOORPLAN_ARGS ?=

BUILD := $(ROOT)/build/flow
STAMPS := $(BUILD)/stamps/$(FLOW_VARIANT)
RESULTS := $(BUILD)/results/sky130hd/wqm/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/sky130hd/wqm/$(FLOW_VARIANT)
PLAN := $(BUILD)/floorplan/$(FLOW_VARIANT)
MACROS := $(BUILD)/macros

KIT_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
WITHDRAWN := sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) EQ_TAPS=$(EQ_TAPS)

.PHONY: release synth synth-units floorplan global-place place check-withdrawn check-placed timing-place picture \
	cts groute route final base-parasitics eco eco-parasitics eco2 timing-cts tree-report sram-report diode-report \
	timing-final picture-final clean-flow FORCE
FORCE:

# Each stage runs when the content of its inputs changes, not their dates. Its .inputs file
# holds a hash of those files and settings, and is rewritten only when the hash differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(sort $(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

FLOW_CONFIG := $(ROOT)/flow/config.mk $(addprefix $(ROOT)/constraints/,wqm_flow.sdc wqm_func.sdc)
BACKEND_CONFIG := $(FLOW_CONFIG) $(ROOT)/flow/backend.mk
FINISH_CONFIG := $(BACKEND_CONFIG) $(ROOT)/flow/finish.mk

# memory release
release: $(BUILD)/stamps/release.done

$(BUILD)/stamps/release.inputs: FORCE
	$(call hash_inputs,$(wildcard $(KIT_SRAMS)/*/*.lef $(KIT_SRAMS)/*/*.lib $(KIT_SRAMS)/*/*.gds $(KIT_SRAMS)/*/*.v) \
		$(ROOT)/scripts/release_memories.py,$(WITHDRAWN))

$(BUILD)/stamps/release.done: $(BUILD)/stamps/release.inputs
	$(PYTHON) $(ROOT)/scripts/release_memories.py --kit $(KIT_SRAMS) --withdraw $(WITHDRAWN) --out $(MACROS)
	touch $@

# synthesis
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.inputs: $(BUILD)/stamps/release.done FORCE
	$(call hash_inputs,$(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/flow/synth.tcl $(FLOW_CONFIG) \
		$(wildcard $(MACROS)/lib/*.lib),EQ_TAPS=$(EQ_TAPS))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) $(ROOT)/scripts/check_withdrawn.py $(RESULTS)/1_2_yosys.v
	touch $@

check-withdrawn: synth
	$(PYTHON) $(ROOT)/scripts/check_withdrawn.py $(RESULTS)/1_2_yosys.v

# cell count per unit, from a run that keeps every module
synth-units: release
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
		FLOW_VARIANT=units NUM_CORES=$(NUM_CORES) EQ_TAPS=$(EQ_TAPS) SYNTH_HIERARCHICAL=1 \
		do-yosys-canonicalize do-yosys
	@awk '/^=== design hierarchy/ { unit = "" } \
		/^=== / && !/design hierarchy/ { path = $$2; sub(/^[^$$]*\$$/, "", path); n = split(path, part, "."); \
			unit = n >= 2 ? part[2] : "top" } \
		unit != "" && /^ +[0-9]+ +[0-9.E+]+ +cells$$/ { cells[unit] += $$1; total += $$1 } \
		END { for (unit in cells) printf "%-14s %7d\n", unit, cells[unit]; printf "%-14s %7d\n", "all", total }' \
		$(BUILD)/reports/sky130hd/wqm/units/synth_stat.txt | sort

# floorplan, macros, taps and power grid
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(ROOT)/scripts/floorplan.py \
		$(addprefix $(ROOT)/flow/,scan_replace.tcl macro_place.tcl tapcell.tcl pdn.tcl) $(FLOW_CONFIG),$(FLOORPLAN_ARGS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(PYTHON) $(ROOT)/scripts/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --cell-lef $(CELL_LEF) \
		--macro-lef $(wildcard $(MACROS)/lef/*.lef) --out $(PLAN) $(FLOORPLAN_ARGS)
	$(ORFS) do-floorplan
	touch $@

# global placement, pin placement and scan stitching
global-place: $(STAMPS)/global_place.done

$(STAMPS)/global_place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
		$(addprefix $(ROOT)/flow/,pins.tcl scan_stitch.tcl) $(FLOW_CONFIG),)

$(STAMPS)/global_place.done: $(STAMPS)/global_place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# repair and detailed placement
place: $(STAMPS)/place.done

$(STAMPS)/place.inputs: $(STAMPS)/global_place.done FORCE
	$(call hash_inputs,$(RESULTS)/3_3_place_gp.odb $(ROOT)/flow/tie_padding.tcl $(FLOW_CONFIG),)

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# checks and pictures of the placed design
check-placed: place
	openroad -python -exit $(ROOT)/scripts/check_placed.py --odb $(RESULTS)/3_place.odb --plan $(PLAN)/plan.json \
		--floorplan-odb $(RESULTS)/2_1_floorplan.odb --config $(ROOT)/flow/config.mk

# slow-corner setup and fast-corner hold of the placed design in mode func
timing-place: place
	WQM_REPORT_ODB=$(RESULTS)/3_place.odb WQM_REPORT_SDC=$(ROOT)/constraints/wqm_func.sdc \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

picture: place
	WQM_PICTURE_ODB=$(RESULTS)/3_place.odb WQM_PICTURE_PNG=$(BUILD)/wqm_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/picture.tcl

# clock tree, the SRAM and test-mux clock pins joined to it, repair, then a hold pass in mode shift
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(ROOT)/constraints/wqm_shift.sdc \
		$(addprefix $(ROOT)/flow/,pre_cts.tcl post_cts.tcl shift_hold.tcl clock_repair.tcl clock_trim.tcl tie_padding.tcl) $(BACKEND_CONFIG),)

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-4_1_cts
	WQM_SHIFT_IN=4_1_cts.odb WQM_SHIFT_OUT=4_cts.odb \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift_hold
	touch $@

# global route on met1 to met4, with repair and antenna diodes
groute: $(STAMPS)/groute.done

$(STAMPS)/groute.inputs: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc \
		$(addprefix $(ROOT)/flow/,pre_global_route.tcl post_global_route.tcl tie_padding.tcl) $(BACKEND_CONFIG),)

$(STAMPS)/groute.done: $(STAMPS)/groute.inputs
	$(ORFS) do-5_1_grt
	touch $@

# detailed route and filler cells
route: $(STAMPS)/route.done

$(STAMPS)/route.inputs: $(STAMPS)/groute.done FORCE
	$(call hash_inputs,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(BACKEND_CONFIG),)

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# metal fill, final database, netlist, SPEF and GDS
final: $(STAMPS)/final.done

KLAYOUT_TECH := $(BUILD)/klayout/sky130hd.lyt

$(STAMPS)/final.inputs: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROOT)/scripts/fill_layers.py \
		$(FINISH_CONFIG),)

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(PYTHON) $(ROOT)/scripts/fill_layers.py --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--fill $(FLOW_HOME)/platforms/sky130hd/fill.json --out $(KLAYOUT_TECH)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# sign-off's own extraction of the flow's final database, which the ECO round reads
BASE_SIGNOFF := $(ROOT)/build/signoff/base-parasitics
ECO_SPEF ?= $(BASE_SIGNOFF)/parasitics

base-parasitics: $(STAMPS)/base-parasitics.done

$(STAMPS)/base-parasitics.inputs: $(STAMPS)/final.done FORCE
	$(call hash_inputs,$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(ROOT)/signoff/wqm.toml \
		$(ROOT)/design.json $(ROOT)/constraints/wqm_func.sdc $(ROOT)/constraints/wqm_shift.sdc,)

$(STAMPS)/base-parasitics.done: $(STAMPS)/base-parasitics.inputs
	signoff run $(ROOT)/signoff/wqm.toml --only parasitics -D variant=base --out $(BASE_SIGNOFF)
	touch $@

# scripted ECO on the routed database, with those parasitics, then fill, final database and
# GDS again in the variant eco
ECO_STAMPS := $(BUILD)/stamps/eco
ECO_RESULTS := $(BUILD)/results/sky130hd/wqm/eco

eco: $(ECO_STAMPS)/eco.done

$(ECO_STAMPS)/eco.inputs: $(STAMPS)/final.done $(STAMPS)/base-parasitics.done FORCE
	$(call hash_inputs,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_common.tcl $(ROOT)/flow/clock_repair.tcl $(ROOT)/flow/clock_trim.tcl \
		$(ECO_SPEF)/ss_100C_1v60.spef $(ECO_SPEF)/ff_n40C_1v95.spef $(ROOT)/constraints/wqm_shift.sdc \
		$(FINISH_CONFIG),)

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.inputs
	mkdir -p $(ECO_RESULTS)
	WQM_ECO_SPEF=$(ECO_SPEF) WQM_ECO_OUT=$(ECO_RESULTS) WQM_ECO_LOG=$(BUILD)/logs/sky130hd/wqm/base/7_eco.log \
		WQM_ECO_STEM=7_eco \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
		FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) EQ_TAPS=$(EQ_TAPS) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# sign-off's extraction of the first round's layout, and a second round on it that repeats
# the slew pass on the extracted wires of the first round's hold buffers (variant eco2)
ECO_SIGNOFF := $(ROOT)/build/signoff/eco-parasitics
ECO2_RESULTS := $(BUILD)/results/sky130hd/wqm/eco2

eco-parasitics: $(ECO_STAMPS)/eco-parasitics.done

$(ECO_STAMPS)/eco-parasitics.inputs: $(ECO_STAMPS)/eco.done FORCE
	$(call hash_inputs,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ROOT)/signoff/wqm.toml \
		$(ROOT)/design.json $(ROOT)/constraints/wqm_func.sdc $(ROOT)/constraints/wqm_shift.sdc,)

$(ECO_STAMPS)/eco-parasitics.done: $(ECO_STAMPS)/eco-parasitics.inputs
	signoff run $(ROOT)/signoff/wqm.toml --only parasitics -D variant=eco --out $(ECO_SIGNOFF)
	touch $@

eco2: $(ECO_STAMPS)/eco2.done

$(ECO_STAMPS)/eco2.inputs: $(ECO_STAMPS)/eco-parasitics.done FORCE
	$(call hash_inputs,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ROOT)/flow/eco_slew.tcl \
		$(ROOT)/flow/eco_common.tcl $(ROOT)/flow/clock_repair.tcl $(ROOT)/flow/clock_trim.tcl $(ECO_SIGNOFF)/parasitics/ss_100C_1v60.spef \
		$(ECO_SIGNOFF)/parasitics/ff_n40C_1v95.spef $(ROOT)/constraints/wqm_func.sdc $(FINISH_CONFIG),)

$(ECO_STAMPS)/eco2.done: $(ECO_STAMPS)/eco2.inputs
	mkdir -p $(ECO2_RESULTS)
	WQM_ECO_SPEF=$(ECO_SIGNOFF)/parasitics WQM_ECO_OUT=$(ECO2_RESULTS) \
		WQM_ECO_LOG=$(BUILD)/logs/sky130hd/wqm/eco/7_eco2.log WQM_ECO_STEM=7_eco2 \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
		FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) EQ_TAPS=$(EQ_TAPS) \
		run RUN_SCRIPT=$(ROOT)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco2
	cp $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
		FLOW_VARIANT=eco2 NUM_CORES=$(NUM_CORES) EQ_TAPS=$(EQ_TAPS) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# slow-corner setup and fast-corner hold of later stages in mode func. Global routing reports
# its own in the hook after it, since its stored guides give no parasitics to a new session.
timing-cts: cts
	WQM_REPORT_ODB=$(RESULTS)/4_cts.odb WQM_REPORT_SDC=$(ROOT)/constraints/wqm_func.sdc WQM_REPORT_TREE=1 \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=4_cts_timing

# the tree's figures (leaf span and slew, insertion delay by clock and mode), a corner a session
TREE_ODB ?= $(RESULTS)/4_cts.odb
TREE_SPEF_DIR ?=
tree-report:
	for corner in slow fast; do for mode in func shift; do \
		WQM_REPORT_ODB=$(TREE_ODB) WQM_REPORT_MODE=$$mode \
		WQM_REPORT_SPEF=$(if $(TREE_SPEF_DIR),$(TREE_SPEF_DIR)/$$( [ $$corner = slow ] && echo ss_100C_1v60 || echo ff_n40C_1v95 ).spef) \
			$(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(ROOT)/flow/report_tree.tcl \
			RUN_LOG_NAME_STEM=tree_$${corner}_$$mode || exit 1; \
	done; done

# slew and setup and hold slack at the SRAM inputs, every corner and mode, on a routed layout
# with sign-off's extraction
SRAM_ODB ?= $(ECO2_RESULTS)/6_final.odb
SRAM_SPEF_DIR ?= $(FINAL_SPEF)
sram-report:
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do for mode in func shift; do \
		WQM_SRAM_CORNER=$$corner WQM_SRAM_MODE=$$mode WQM_SRAM_ODB=$(SRAM_ODB) \
			WQM_SRAM_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			WQM_SRAM_SPEF=$(SRAM_SPEF_DIR)/$$corner.spef WQM_SRAM_SDC=$(ROOT)/constraints/wqm_$$mode.sdc \
			openroad -no_splash -no_init -exit $(ROOT)/flow/report_sram.tcl || exit 1; \
	done; done
	WQM_SRAM_CLOCK=pclk WQM_SRAM_CORNER=ss_100C_1v60 WQM_SRAM_MODE=func WQM_SRAM_ODB=$(SRAM_ODB) \
		WQM_SRAM_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
		WQM_SRAM_SPEF=$(SRAM_SPEF_DIR)/ss_100C_1v60.spef WQM_SRAM_SDC=$(ROOT)/constraints/wqm_func.sdc \
		$(EXPECT_FAILURE) 'FAIL sram clocks: ss_100C_1v60 func' openroad -no_splash -no_init -exit \
		$(ROOT)/flow/report_sram.tcl

# antenna diodes by net class
DIODE_ODB ?= $(RESULTS)/5_route.odb
diode-report:
	WQM_REPORT_ODB=$(DIODE_ODB) openroad -no_init -exit $(ROOT)/flow/report_diodes.tcl

timing-final: final
	WQM_REPORT_ODB=$(RESULTS)/6_final.odb WQM_REPORT_SDC=$(ROOT)/constraints/wqm_func.sdc WQM_REPORT_TREE=1 \
		WQM_REPORT_SPEF=$(RESULTS)/6_final.spef \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=6_final_timing

picture-final: eco2
	WQM_PICTURE_ODB=$(ECO2_RESULTS)/6_final.odb WQM_PICTURE_PNG=$(BUILD)/wqm_final.png WQM_PICTURE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/picture.tcl

clean-flow:
	rm -rf $(STAMPS) $(RESULTS) $(REPORTS) $(PLAN) $(BUILD)/logs/sky130hd/wqm/$(FLOW_VARIANT) \
		$(BUILD)/objects/sky130hd/wqm/$(FLOW_VARIANT)

# simulation and the checks of a landing
.PHONY: bench cases model-test histogram-bench function ci

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
BENCH_RUNS := workload hits_hold reset_ch reset_p delay_max delay_min rules blank odd flush regs scores delay_parity \
	reg_bits restart

bench:
	mkdir -p $(ROOT)/build/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) --Mdir $(ROOT)/build/bench/obj \
		--top-module wqm_tb $(addprefix $(ROOT)/,$(RTL_FILES)) $(wildcard $(ROOT)/tb/models/*.v) $(ROOT)/tb/wqm_tb.sv \
		> $(ROOT)/build/bench/build.log
	cd $(ROOT) && for run in $(BENCH_RUNS); do \
		build/bench/obj/Vwqm_tb +test=$$run +period_ns=12.5 > build/bench/$$run.log 2>&1; \
		tail -n 8 build/bench/$$run.log | grep -q '^BENCH PASS' && echo "PASS $$run" || { echo "FAIL $$run"; exit 1; }; \
	done

cases:
	$(PYTHON) $(ROOT)/tests/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q $(ROOT)/tests/test_model.py

histogram-bench:
	bash $(ROOT)/tests/run_histogram_tb.sh

function:
	signoff run $(ROOT)/signoff/wqm.toml --only lock,design,bench,coverage,mutants,faults --out $(ROOT)/build/signoff/function

ci:
	bash $(ROOT)/scripts/ci.sh

# scan shift, four-state reset and layout metric checks
# Each also runs on its bad input from tests/cases or its --break copy, which must fail. The
# clock plan's bounds have a tree to judge only on a routed database with its parasitics.
.PHONY: scan-sim reset-xcheck check-metrics

CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_SPEF ?=
SCAN_CHAINS := $(REPORTS)/scan_chains.txt
CHECKS_WORK ?= $(ROOT)/build/checks
EXPECT_FAILURE := bash $(ROOT)/tests/scan/expect_failure.sh

scan-sim:
	$(PYTHON) $(ROOT)/scripts/scan_shift_sim.py --odb $(CHECK_ODB) --chains $(SCAN_CHAINS) --work $(CHECKS_WORK)/scan_sim
	$(EXPECT_FAILURE) 'FAIL chain 0:' $(PYTHON) $(ROOT)/scripts/scan_shift_sim.py --odb $(CHECK_ODB) \
		--chains $(SCAN_CHAINS) --work $(CHECKS_WORK)/scan_sim_break --break

reset-xcheck:
	$(PYTHON) $(ROOT)/scripts/reset_xcheck.py --work $(CHECKS_WORK)/reset_xcheck
	$(EXPECT_FAILURE) 'FAIL pause_sector:' $(PYTHON) $(ROOT)/scripts/reset_xcheck.py \
		--work $(CHECKS_WORK)/reset_xcheck_break --break

check-metrics:
	openroad -python -exit $(ROOT)/scripts/check_metrics.py --odb $(CHECK_ODB) --chains $(SCAN_CHAINS) \
		$(if $(CHECK_SPEF),--spef $(CHECK_SPEF))
	$(EXPECT_FAILURE) 'FAIL scan balance ($(ROOT)/tests/cases/scan_chains_short.txt)' \
		openroad -python -exit $(ROOT)/scripts/check_metrics.py --odb $(CHECK_ODB) \
		--chains $(ROOT)/tests/cases/scan_chains_short.txt
	$(if $(CHECK_SPEF),$(EXPECT_FAILURE) 'FAIL clock insertion' 'FAIL clock spread' 'FAIL SRAM clock windows' \
		'FAIL delay buffers' 'FAIL port registers slow clk_ch' 'FAIL SRAM signal input slew' \
		'FAIL SRAM clock input slew' -- openroad -python -exit $(ROOT)/scripts/check_metrics.py \
		--odb $(CHECK_ODB) --chains $(SCAN_CHAINS) --spef $(CHECK_SPEF) --break tree)

# hand-off views and the whole sign-off
.PHONY: final-parasitics views check-views signoff

# sign-off's extraction of the layout that it judges, which the views and check-metrics read
FINAL_SIGNOFF ?= $(ROOT)/build/signoff/final-parasitics
FINAL_SPEF := $(FINAL_SIGNOFF)/parasitics

final-parasitics: $(ECO_STAMPS)/final-parasitics.done

$(ECO_STAMPS)/final-parasitics.inputs: $(ECO_STAMPS)/eco2.done FORCE
	$(call hash_inputs,$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds $(ROOT)/signoff/wqm.toml \
		$(ROOT)/design.json $(ROOT)/constraints/wqm_func.sdc $(ROOT)/constraints/wqm_shift.sdc,)

$(ECO_STAMPS)/final-parasitics.done: $(ECO_STAMPS)/final-parasitics.inputs
	signoff run $(ROOT)/signoff/wqm.toml --only parasitics --out $(FINAL_SIGNOFF)
	touch $@

# The views are those of the layout that sign-off judges, the second ECO round's, with sign-off's
# extraction of each corner. Their first line names the commit that last changed the design or
# its flow, or the run given as VIEWS_SOURCE.
VIEWS ?= $(ROOT)/build/views
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_THREADS := 4
VIEW_INPUTS := rtl constraints flow scripts design.json Makefile
VIEWS_SOURCE ?= commit $(shell git -C $(ROOT) log -1 --format=%h -- $(VIEW_INPUTS))$(if \
	$(shell git -C $(ROOT) status --porcelain -- $(VIEW_INPUTS)), with local changes)
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS := $(addprefix $(MACROS)/lib/,sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib)

views: $(ECO_STAMPS)/views.done

$(ECO_STAMPS)/views.inputs: $(ECO_STAMPS)/final-parasitics.done FORCE
	$(call hash_inputs,$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds \
		$(foreach corner,$(VIEW_CORNERS),$(FINAL_SPEF)/$(corner).spef) $(SRAM_LIBS) $(ROOT)/flow/views.tcl \
		$(ROOT)/scripts/pin_table.py $(ROOT)/constraints/wqm_func.sdc $(ROOT)/constraints/wqm_shift.sdc,$(VIEWS) $(VIEWS_SOURCE))

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.inputs
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	for corner in $(VIEW_CORNERS); do for step in slews model; do \
		WQM_VIEWS=$(VIEWS) WQM_VIEW_CORNER=$$corner WQM_VIEW_STEP=$$step WQM_VIEW_ODB=$(ECO2_RESULTS)/6_final.odb \
			WQM_VIEW_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			WQM_VIEW_SPEF=$(FINAL_SPEF)/$$corner.spef WQM_VIEW_SDC=$(ROOT)/constraints/wqm_func.sdc \
			WQM_VIEW_SOURCE="$(VIEWS_SOURCE)" \
			openroad -no_splash -no_init -exit -threads $(VIEW_THREADS) $(ROOT)/flow/views.tcl \
			> $(VIEWS)/logs/views_$${step}_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/logs/views_$${step}_$$corner.log; exit 1; }; \
		done; \
		cp $(FINAL_SPEF)/$$corner.spef $(VIEWS)/wqm_$$corner.spef; \
	done
	cp $(ECO2_RESULTS)/6_final.gds $(VIEWS)/wqm.gds
	cp $(ROOT)/constraints/wqm_func.sdc $(ROOT)/constraints/wqm_shift.sdc $(VIEWS)/
	openroad -python -exit $(ROOT)/scripts/pin_table.py --odb $(ECO2_RESULTS)/6_final.odb \
		--source "$(VIEWS_SOURCE)" --rst $(VIEWS)/wqm_pins.rst > $(VIEWS)/logs/pin_table.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/pin_table.log; exit 1; }
	touch $@

# The timing models against flat timing of the views' netlist and SPEF, and the abstract against
# the pin table of the integration notes. A copy of a model with one arc dropped, one with one
# arc scaled, and an abstract with one pin moved must each fail.
CHECK_VIEWS := $(PYTHON) $(ROOT)/scripts/check_views.py --views $(VIEWS) --doc $(ROOT)/doc/integration.rst \
	--config $(ROOT)/signoff/wqm.toml --libs $(CELL_LIBS) --sram-libs "$(SRAM_LIBS)" \
	--threads $(VIEW_THREADS)

check-views: views
	$(CHECK_VIEWS) --work $(CHECKS_WORK)/views
	$(EXPECT_FAILURE) 'FAIL rec_valid setup at ss_100C_1v60' $(CHECK_VIEWS) --work $(CHECKS_WORK)/views_drop --break drop
	$(EXPECT_FAILURE) 'FAIL pause_req setup at ss_100C_1v60' $(CHECK_VIEWS) --work $(CHECKS_WORK)/views_scale --break scale
	$(EXPECT_FAILURE) 'FAIL abstract pin adc_sample0[0]' $(CHECK_VIEWS) --work $(CHECKS_WORK)/views_pin --break pin

# RECORD=1 renews runs/signoff.csv from this run's figures. Every check runs even when one
# before it fails, and the target fails if any did.
signoff: views picture-final
	status=0; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim CHECK_ODB=$(ECO2_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-metrics CHECK_ODB=$(ECO2_RESULTS)/6_final.odb \
		CHECK_SPEF="$(FINAL_SPEF)/ss_100C_1v60.spef $(FINAL_SPEF)/ff_n40C_1v95.spef" || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory sram-report || status=1; \
	signoff run $(ROOT)/signoff/wqm.toml --out $(ROOT)/build/signoff/wqm -j 8 $(if $(RECORD),--record) || status=1; \
	exit $$status
