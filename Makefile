FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3

WORK := $(abspath $(BUILD))/cbr_demap
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
LOGS := $(WORK)/logs
FLOORPLAN := $(WORK)/floorplan
STAMPS := $(WORK)/stamps

RTL ?= $(sort $(wildcard rtl/*.sv))
MACROS := fakeregfile_32x46 fakeram7_256x32 fakeram_256x64
SDC := constraints/cbr_demap_flow.sdc constraints/cbr_demap_func.sdc constraints/cbr_demap_shift.sdc

# The platform sets its own list, so the flop without a scan twin is barred here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK) \
	RESULTS_DIR=$(RESULTS) \
	REPORTS_DIR=$(REPORTS) \
	LOG_DIR=$(LOGS) \
	OBJECTS_DIR=$(WORK)/objects \
	FLOORPLAN_DIR=$(FLOORPLAN) \
	VERILOG_FILES="$(abspath $(RTL))" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

STAGE := $(PYTHON) flow/stage.py

# The fast corner reads the typical SRAM views again under a library name of their own.
FAST_MACRO_LIBS := mkdir -p $(WORK)/lib && for name in $(MACROS); do \
	sed "1s/^library(\(.*\))/library(\1_fast)/" $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$name.lib > $(WORK)/lib/$${name}_fast.lib || exit 1; done
FLOW_FILES := flow/config.mk flow/stage.py $(SDC)

.PHONY: synth floorplan global-place place cts route eco final ci-flow check-flow check-floorplan check-placed picture clean \
	model-check bench early ci scan-check clock-report

# SYNTHESIS

synth:
	$(STAGE) synth --stamp $(STAMPS)/synth \
		--inputs $(RTL) $(FLOW_FILES) --settings VERILOG_TOP_PARAMS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
		--outputs $(RESULTS)/1_synth.odb \
		-- sh -c '$(FAST_MACRO_LIBS) && $(ORFS) clean_synth && $(ORFS) synth && cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v'
	$(PYTHON) flow/count_cells.py $(RESULTS)/1_2_yosys.v --liberty-stat $(REPORTS)/synth_stat.txt

# FLOORPLAN

floorplan: synth
	$(STAGE) floorplan --stamp $(STAMPS)/floorplan \
		--inputs $(STAMPS)/synth $(FLOW_FILES) flow/floorplan.py flow/scan_replace.tcl flow/tapcell.tcl flow/pdn.tcl \
		--outputs $(RESULTS)/2_floorplan.odb \
		-- sh -c 'openroad -no_splash -exit -threads $(NUM_CORES) -python flow/floorplan.py \
			--odb $(RESULTS)/1_synth.odb --out $(FLOORPLAN) && $(ORFS) do-floorplan'

# PLACEMENT

global-place: floorplan
	$(STAGE) global-place --stamp $(STAMPS)/global-place \
		--inputs $(STAMPS)/floorplan $(FLOW_FILES) flow/place_report.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
		--outputs $(RESULTS)/3_3_place_gp.odb \
		-- $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	$(STAGE) place --stamp $(STAMPS)/place \
		--inputs $(STAMPS)/global-place $(FLOW_FILES) flow/place_report.tcl flow/detail_place_post.tcl \
		--outputs $(RESULTS)/3_place.odb \
		-- $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# LATER STAGES

cts: place
	$(STAGE) cts --stamp $(STAMPS)/cts --inputs $(STAMPS)/place $(FLOW_FILES) flow/cts_pre.tcl flow/cts_post.tcl \
		--outputs $(RESULTS)/4_cts.odb -- $(ORFS) do-cts

route: cts
	$(STAGE) route --stamp $(STAMPS)/route --inputs $(STAMPS)/cts $(FLOW_FILES) flow/global_route_pre.tcl \
		--outputs $(RESULTS)/5_3_fillcell.odb -- $(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell

# The last setup and hold misses are repaired on the routed database, with extracted parasitics.
# Extraction runs in sessions of its own, before and after the repair, and never writes the database.
eco: route
	$(STAGE) eco --stamp $(STAMPS)/eco --inputs $(STAMPS)/route $(FLOW_FILES) flow/eco.tcl flow/eco_extract.tcl \
		flow/eco_timing.tcl flow/vt_swap.tcl flow/port_buffers.tcl --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc \
		--settings ECO_ROUTE ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SWAP_GUARD \
		-- sh -c '$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract \
		ECO_ODB=$(RESULTS)/5_3_fillcell.odb ECO_SPEF=$(RESULTS)/eco_before.spef && \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_check \
		ECO_ODB=$(RESULTS)/5_route.odb ECO_SPEF=$(RESULTS)/eco_after.spef ECO_LABEL="After the ECO"'

# The GDS is streamed from the final DEF once the router's short end stubs are dropped from it (flow/def_stub_ends.py).
final: eco
	$(STAGE) final --stamp $(STAMPS)/final --inputs $(STAMPS)/eco $(FLOW_FILES) flow/final_report_pre.tcl flow/def_stub_ends.py \
		--outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- sh -c '$(ORFS) do-finish && \
		$(PYTHON) flow/def_stub_ends.py $(RESULTS)/6_final.def && $(ORFS) do-gds'

# CHECKS

check-flow: global-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow_func \
		CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(abspath constraints/cbr_demap_func.sdc)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow_shift \
		CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(abspath constraints/cbr_demap_shift.sdc)

check-floorplan: global-place
	openroad -no_splash -exit -threads 1 -python flow/check_floorplan.py \
		--floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

ci-flow: check-flow check-floorplan

PICTURE_STAGE ?= 3_place
picture: place
	openroad -no_splash -exit -threads 1 -python flow/layout_boxes.py --odb $(RESULTS)/$(PICTURE_STAGE).odb \
		--json $(REPORTS)/$(PICTURE_STAGE)_boxes.json
	$(PYTHON_EXE) flow/picture.py --json $(REPORTS)/$(PICTURE_STAGE)_boxes.json --png $(REPORTS)/$(PICTURE_STAGE).png

check-placed: place
	openroad -no_splash -exit -threads 1 -python flow/check_floorplan.py --legal \
		--floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_place.odb --config flow/config.mk

# CLOCK TREE

# One session a corner, so that no figure mixes the slow and fast views. To report the global route, set CLOCK_STAGE to
# 5_1_grt and CLOCK_PARASITICS to global_routing.
CLOCK_STAGE ?= 4_cts
CLOCK_PARASITICS ?= placement

clock-report: cts
	status=0; for mode in func shift; do for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_$${mode}_$$corner \
			CORNERS=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(RESULTS)/$(CLOCK_STAGE).odb CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
			CLOCK_SDC=$(abspath constraints/cbr_demap_$$mode.sdc) || status=1; \
	done; done; exit $$status

# SCAN

# Shifts through every chain of the placed netlist. Set SCAN_STAGE to check a later database.
SCAN_STAGE ?= 3_place

scan-check: place
	$(PYTHON) flow/scan_shift.py --odb $(RESULTS)/$(SCAN_STAGE).odb --chains $(RESULTS)/scan_chains.txt \
		--work $(WORK)/scan --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(wildcard tests/models/*.v)

# FUNCTION

SIGNOFF_OUT := $(abspath $(BUILD))/signoff

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.make_cases --check

bench:
	signoff run signoff/cbr_demap.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

.PHONY: coverage four-state bench-extra

SEQ_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

coverage:
	signoff run signoff/cbr_demap.toml --only lock,design,coverage --out $(SIGNOFF_OUT)/coverage

# Icarus keeps four states, so a register that reset leaves unknown shows at a port.
FOUR_STATE := $(abspath $(BUILD))/four_state

four-state:
	mkdir -p $(FOUR_STATE)
	iverilog -g2012 -o $(FOUR_STATE)/sim.vvp -s four_state_tb tb/four_state_tb.sv $(RTL) $(wildcard tests/models/*.v) $(SEQ_CELLS)
	vvp -n $(FOUR_STATE)/sim.vvp > $(FOUR_STATE)/sim.log 2>&1; status=$$?; cat $(FOUR_STATE)/sim.log; \
		test $$status -eq 0 && grep -q "^FOUR-STATE PASS" $(FOUR_STATE)/sim.log

# Checks that sign-off cannot hold: a force inside the design, runs longer than its time budget,
# and CHANNEL_WIDTH = 16, at which its lanes at 1 ns overflow the FC-1200 FIFO.
BENCH_EXTRA := $(abspath $(BUILD))/bench_extra
BENCH_FILES := tb/cbr_demap_tb.sv tb/channel_checker.sv tb/lane_source.sv tb/ring_master.sv
BENCH_EXTRA_RUNS := "obj/bench +test=bonded_c" "obj/bench +test=framing +lof_noise=1" \
	"obj/bench +test=framing +lof_noise=2" "obj/bench +test=workload +cut" \
	"obj16/bench +test=workload +cut" "obj16/bench +test=resets_alone"
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 -o bench $(wildcard tests/models/*.v) $(SEQ_CELLS) $(RTL)

bench-extra:
	mkdir -p $(BENCH_EXTRA)
	$(VERILATOR_BENCH) --Mdir $(BENCH_EXTRA)/obj --top-module bonded_enable_tb tb/bonded_enable_tb.sv $(BENCH_FILES) \
		> $(BENCH_EXTRA)/build.log 2>&1
	$(VERILATOR_BENCH) --Mdir $(BENCH_EXTRA)/obj16 --top-module cut_word_tb +define+BENCH_CHANNEL_WIDTH=16 \
		tb/cut_word_tb.sv $(BENCH_FILES) > $(BENCH_EXTRA)/build16.log 2>&1
	status=0; for run in $(BENCH_EXTRA_RUNS); do \
		$(BENCH_EXTRA)/$$run +period_ns=0.88888 > $(BENCH_EXTRA)/run.log 2>&1; \
		line=$$(grep "BENCH" $(BENCH_EXTRA)/run.log | tail -1); echo "$$run: $$line"; \
		case "$$line" in "BENCH PASS") ;; *) status=1 ;; esac; \
		cp $(BENCH_EXTRA)/run.log "$(BENCH_EXTRA)/$$(echo $$run | tr ' +=/' '_  _' | tr -d ' ').log"; \
	done; exit $$status

early: global-place
	signoff run signoff/cbr_demap.toml --early $(RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# CI runs these in turn and reports each.
ci: model-check bench bench-extra four-state ci-flow early

clean:
	rm -rf $(WORK)

# SIGN-OFF REPORTS

# Each report reads the final database, with parasitics extracted from its routes. For a trial on an earlier
# database, set REPORT_STAGE (4_cts is read with placement parasitics, 5_1_grt with its global routes).
REPORT_STAGE ?= 6_final
REPORT_PARASITICS ?= $(if $(filter 5_2_route 5_3_fillcell 5_route 6_final,$(REPORT_STAGE)),extracted,$(if $(filter 5_1_grt,$(REPORT_STAGE)),global_routing,placement))
REPORT_BUILT_BY := $(if $(filter 6_%,$(REPORT_STAGE)),final,$(if $(filter 5_route,$(REPORT_STAGE)),eco,$(if $(filter 5_%,$(REPORT_STAGE)),route,$(if $(filter 4_%,$(REPORT_STAGE)),cts,place))))

.PHONY: gray-report slvt-share utilization

# One session a corner, as for the clock report. Both corners run before the verdict.
gray-report: $(REPORT_BUILT_BY)
	status=0; for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/gray_report.tcl) RUN_LOG_NAME_STEM=gray_report_$$corner CORNERS=$$corner \
			GRAY_ODB=$(RESULTS)/$(REPORT_STAGE).odb GRAY_PARASITICS=$(REPORT_PARASITICS) \
			GRAY_SDC=$(abspath constraints/cbr_demap_func.sdc) || status=1; \
	done; exit $$status

slvt-share: $(REPORT_BUILT_BY)
	openroad -no_splash -exit -threads 1 -python flow/slvt_share.py --odb $(RESULTS)/$(REPORT_STAGE).odb

utilization: $(REPORT_BUILT_BY)
	openroad -no_splash -exit -threads 1 -python flow/utilization.py --start --odb $(RESULTS)/3_place.odb
	openroad -no_splash -exit -threads 1 -python flow/utilization.py --odb $(RESULTS)/$(REPORT_STAGE).odb

# HOLD AND POWER CLASSES

.PHONY: hold-classes power-classes

# The hold endpoints are timed on the clock tree database with its hold buffers taken out, in the flow constraints and
# in each mode, one corner a session, and each hold buffer of REPORT_STAGE is traced to the endpoints that it serves.
HOLD_BEFORE ?= 4_1_cts

hold-classes: $(REPORT_BUILT_BY)
	status=0; for mode in flow func shift; do for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/hold_classes.tcl) RUN_LOG_NAME_STEM=hold_classes_$${mode}_$$corner \
			CORNERS=$$corner HOLD_MODE=$$mode HOLD_ODB=$(RESULTS)/$(HOLD_BEFORE).odb HOLD_TRACE_ODB=$(RESULTS)/$(REPORT_STAGE).odb \
			HOLD_PARASITICS=placement HOLD_SDC=$(abspath constraints/cbr_demap_$$mode.sdc) || status=1; \
	done; done; test $$status -eq 0 && $(PYTHON) flow/hold_classes.py --reports $(REPORTS)

# The workload power of REPORT_STAGE at the typical corner, with the activity file and figure of the whole sign-off
# run, split by kind of cell. The SRAMs get their stated power on top of their Liberty views, as in sign-off.
POWER_RUN ?= $(SIGNOFF_OUT)/full

# The typical views are named here, not in flow/config.mk, whose content the stage stamps follow.
power-classes: $(REPORT_BUILT_BY)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/power_classes.tcl) RUN_LOG_NAME_STEM=power_classes CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		POWER_ODB=$(RESULTS)/$(REPORT_STAGE).odb POWER_SPEF=$(RESULTS)/$(REPORT_STAGE).spef \
		POWER_PARASITICS=$(REPORT_PARASITICS) POWER_SDC=$(abspath constraints/cbr_demap_func.sdc) \
		POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_SIGNOFF=$(POWER_RUN)/report.json \
		POWER_LIMITS=$(abspath signoff/cbr_demap.limits.toml)

# POWER SOURCES

.PHONY: bump-sources

# The IR check feeds each rail at the bumps over the block. Rerun after the outline or the M9 straps change, and
# commit the result.
bump-sources: floorplan
	openroad -no_splash -exit -threads 1 -python flow/bump_sources.py --odb $(RESULTS)/2_floorplan.odb \
		--toml signoff/cbr_demap.bumps.toml

# SIGN-OFF

# Builds the design to GDS from the sources, runs the whole sign-off with the release bars and then each project report
# on the final database.
# Every step runs to its end, and the target fails if any failed.
.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/cbr_demap.toml -D build=$(BUILD) --release --out $(SIGNOFF_OUT)/full || status=1; \
	for target in gray-report slvt-share utilization clock-report scan-check four-state; do \
		$(MAKE) --no-print-directory $$target REPORT_STAGE=6_final CLOCK_STAGE=6_final CLOCK_PARASITICS=extracted \
			SCAN_STAGE=6_final || status=1; \
	done; \
	exit $$status

# HAND-OFF

# Views of the database that REPORT_STAGE names, the final one by default. Each timing model is written in a session
# that loads its own corner alone. The Gray pointer and clock reports are written beside the views from the same
# database and the published SPEF, one corner a session, and all of them run before the verdict.
HANDOFF := $(WORK)/handoff
HANDOFF_REPORTS := cbr_demap_gray_slow.txt cbr_demap_gray_fast.txt cbr_demap_clock_func_slow.txt \
	cbr_demap_clock_func_fast.txt cbr_demap_clock_shift_slow.txt cbr_demap_clock_shift_fast.txt
HANDOFF_VIEWS := cbr_demap.gds cbr_demap.lef cbr_demap.v cbr_demap.spef cbr_demap_slow.lib cbr_demap_fast.lib \
	cbr_demap_func.sdc cbr_demap_shift.sdc $(HANDOFF_REPORTS)
HANDOFF_SPEF := $(if $(filter extracted,$(REPORT_PARASITICS)),$(HANDOFF)/cbr_demap.spef)

.PHONY: handoff
handoff: $(REPORT_BUILT_BY)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$corner CORNERS=$$corner \
			HANDOFF_ODB=$(RESULTS)/$(REPORT_STAGE).odb HANDOFF_PARASITICS=$(REPORT_PARASITICS) \
			HANDOFF_SDC=$(abspath constraints/cbr_demap_func.sdc) HANDOFF_DIR=$(HANDOFF) || exit 1; \
	done
	cp constraints/cbr_demap_func.sdc constraints/cbr_demap_shift.sdc $(HANDOFF)
	-cp $(RESULTS)/$(REPORT_STAGE).gds $(HANDOFF)/cbr_demap.gds
	status=0; for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/gray_report.tcl) RUN_LOG_NAME_STEM=handoff_gray_$$corner CORNERS=$$corner \
			GRAY_ODB=$(RESULTS)/$(REPORT_STAGE).odb GRAY_PARASITICS=$(REPORT_PARASITICS) \
			$(if $(HANDOFF_SPEF),GRAY_SPEF=$(HANDOFF_SPEF)) GRAY_SDC=$(abspath constraints/cbr_demap_func.sdc) \
			GRAY_REPORT=$(HANDOFF)/cbr_demap_gray_$$corner.txt || status=1; \
		for mode in func shift; do \
			$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=handoff_clock_$${mode}_$$corner \
				CORNERS=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(RESULTS)/$(REPORT_STAGE).odb \
				CLOCK_PARASITICS=$(REPORT_PARASITICS) $(if $(HANDOFF_SPEF),CLOCK_SPEF=$(HANDOFF_SPEF)) \
				CLOCK_SDC=$(abspath constraints/cbr_demap_$$mode.sdc) \
				CLOCK_REPORT=$(HANDOFF)/cbr_demap_clock_$${mode}_$$corner.txt || status=1; \
		done; \
	done; \
	for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF)/$$view || { echo "handoff: $(HANDOFF)/$$view is missing or empty"; status=1; }; \
	done; exit $$status

# The timing models of a finished hand-off, each loaded with the abstract into a wrapper, against the flat block with
# the published SPEF. The flat session of a corner runs first and the model session prints the table.
.PHONY: model-compare
model-compare: $(REPORT_BUILT_BY)
	status=0; for corner in slow fast; do \
		for side in flat model; do \
			$(ORFS) run RUN_SCRIPT=$(abspath flow/model_compare.tcl) RUN_LOG_NAME_STEM=model_compare_$${side}_$$corner \
				CORNERS=$$corner COMPARE_SIDE=$$side COMPARE_ODB=$(RESULTS)/$(REPORT_STAGE).odb COMPARE_DIR=$(HANDOFF) \
				COMPARE_SDC=$(abspath constraints/cbr_demap_func.sdc) || { status=1; break; }; \
		done; \
	done; exit $$status
