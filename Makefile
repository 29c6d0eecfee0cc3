THREADS ?= 8
ANTENNAS ?= 4
TOP := dssm
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
RTL ?= rtl/dssm_pkg.sv $(filter-out rtl/dssm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

include tools/tools.mk

.PHONY: ci ci-flow synth floorplan place checks units bench check-faults image macro-inputs path-groups clean-flow cts route final views signoff signoff-1.0 signoff-level FORCE
.DELETE_ON_ERROR:

# Each stage keeps a digest of its inputs beside its output. The digest file is rewritten only
# when the content changes, so a stage is redone for a changed input and not for a new date.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a level's own settings, and files that they name
FLOW_INPUTS ?=
FLOW_SCRIPTS := flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) flow/open.tcl flow/drop_in.tcl flow/save.tcl constraints/func.sdc constraints/dssm.sdc

# run a layout stage from its script, step and input stage (none for the first)
define layout_stage
	@mkdir -p $(@D)
	FLOW_STEP=$(2) FLOW_IN=$(if $(3),$(FLOW_DIR)/$(3).odb) FLOW_OUT=$(basename $@) NETLIST=$(SYNTH_DIR)/$(TOP).v \
		$(PNR) flow/$(1) > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
endef

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).sum: $(RTL) constraints/func.sdc constraints/dssm.sdc tools/synth.tcl FORCE
	$(call digest,$(TOP) $(ANTENNAS) $(TOOL_VERSIONS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/$(TOP).sum
	THREADS=$(THREADS) TOP=$(TOP) ANTENNAS=$(ANTENNAS) SYNTH_DIR=$(SYNTH_DIR) SDC=constraints/func.sdc RTL_FILES="$(RTL)" \
		$(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

# floorplan, scan flops, power grid
floorplan: $(FLOW_DIR)/2_3_pdn.odb

$(FLOW_DIR)/2_1_floorplan.sum: $(SYNTH_DIR)/$(TOP).sum $(FLOW_SCRIPTS) flow/floorplan.tcl FORCE
	$(call digest,$(TOOL_VERSIONS))
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.sum | $(SYNTH_DIR)/$(TOP).v
	$(call layout_stage,floorplan.tcl,floorplan,)

$(FLOW_DIR)/2_2_scan.sum: $(FLOW_DIR)/2_1_floorplan.sum $(FLOW_SCRIPTS) flow/scan.tcl FORCE
	$(call digest,swap)
$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_2_scan.sum | $(FLOW_DIR)/2_1_floorplan.odb
	$(call layout_stage,scan.tcl,swap,2_1_floorplan)

$(FLOW_DIR)/2_3_pdn.sum: $(FLOW_DIR)/2_2_scan.sum $(FLOW_SCRIPTS) flow/pdn.tcl FORCE
	$(call digest,pdn)
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_3_pdn.sum | $(FLOW_DIR)/2_2_scan.odb
	$(call layout_stage,pdn.tcl,pdn,2_2_scan)

# placement, with the scan chains stitched after global placement
$(FLOW_DIR)/3_1_global.sum: $(FLOW_DIR)/2_3_pdn.sum $(FLOW_SCRIPTS) flow/place.tcl FORCE
	$(call digest,global)
$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/3_1_global.sum | $(FLOW_DIR)/2_3_pdn.odb
	$(call layout_stage,place.tcl,global,2_3_pdn)

$(FLOW_DIR)/3_2_stitch.sum: $(FLOW_DIR)/3_1_global.sum $(FLOW_SCRIPTS) flow/scan.tcl flow/spares.tcl FORCE
	$(call digest,stitch)
$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/3_2_stitch.sum | $(FLOW_DIR)/3_1_global.odb
	$(call layout_stage,scan.tcl,stitch,3_1_global)

$(FLOW_DIR)/3_3_place.sum: $(FLOW_DIR)/3_2_stitch.sum $(FLOW_SCRIPTS) flow/place.tcl FORCE
	$(call digest,detail)
$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.sum | $(FLOW_DIR)/3_2_stitch.odb
	$(call layout_stage,place.tcl,detail,3_2_stitch)

place: $(FLOW_DIR)/3_3_place.odb checks

# clock trees, then timing repair in both modes at both corners
cts: $(FLOW_DIR)/4_1_cts.odb

$(FLOW_DIR)/4_1_cts.sum: $(FLOW_DIR)/3_3_place.sum $(FLOW_SCRIPTS) constraints/shift.sdc flow/report.tcl flow/cts.tcl flow/scan_order.tcl $(PNR_HOOKS) FORCE
	$(call digest,cts)
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.sum | $(FLOW_DIR)/3_3_place.odb
	$(call layout_stage,cts.tcl,cts,3_3_place)
	$(call check,clock_report,$(FLOW_DIR)/4_1_cts.def,) > $(FLOW_DIR)/reports/4_1_cts.skew.rpt
	@sed -n '/^corner/,/^  *macro/p' $(FLOW_DIR)/reports/4_1_cts.skew.rpt | head -4

# global and detailed route, then one repair round on the extracted layout if slack is negative
route: $(FLOW_DIR)/5_2_eco.odb

$(FLOW_DIR)/5_1_route.sum: $(FLOW_DIR)/4_1_cts.sum $(FLOW_SCRIPTS) constraints/shift.sdc flow/report.tcl flow/route.tcl flow/clock_trim.tcl flow/port_registers.tcl FORCE
	$(call digest,route)
$(FLOW_DIR)/5_1_route.odb: $(FLOW_DIR)/5_1_route.sum | $(FLOW_DIR)/4_1_cts.odb
	$(call layout_stage,route.tcl,route,4_1_cts)

$(FLOW_DIR)/5_2_eco.sum: $(FLOW_DIR)/5_1_route.sum $(FLOW_SCRIPTS) constraints/shift.sdc flow/report.tcl flow/eco.tcl flow/clock_trim.tcl flow/port_registers.tcl flow/port_clock_taps.tcl flow/drop_in_sizing.tcl flow/drop_in_centering.tcl FORCE
	$(call digest,eco)
$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_2_eco.sum | $(FLOW_DIR)/5_1_route.odb
	$(call layout_stage,eco.tcl,eco,5_1_route)
	$(call check,clock_report,$(FLOW_DIR)/5_2_eco.def,SPEF=$(FLOW_DIR)/5_2_eco.spef) > $(FLOW_DIR)/reports/5_2_eco.skew.rpt
	$(call check,clock_report,$(FLOW_DIR)/5_2_eco.def,SPEF=$(FLOW_DIR)/5_2_eco.spef CORNER=FF) > $(FLOW_DIR)/reports/5_2_eco.skew_ff.rpt

# final DEF and netlist, the GDS with the kit's cells, and a picture
PYTHON_EXE ?= python3

final: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png

$(FLOW_DIR)/6_final.sum: $(FLOW_DIR)/5_2_eco.sum $(FLOW_SCRIPTS) flow/final.tcl scripts/stream_gds.py FORCE
	$(call digest,final)
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.sum | $(FLOW_DIR)/5_2_eco.odb
	$(call layout_stage,final.tcl,final,5_2_eco)
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def
	$(PYTHON_EXE) scripts/stream_gds.py $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/6_final.gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/6_final.gds.log
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def scripts/layout_image.tcl
	DEF=$(FLOW_DIR)/6_final.def IMAGE=$(realpath $(FLOW_DIR))/6_final.png IMAGE_WIDTH=740 QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl

# hand-off views of the final layout, each timing model and SPEF from a session with one corner
VIEWS_DIR := $(BUILD)/views
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _SS.lib _FF.lib _SS.spef _FF.spef .v _func.sdc _shift.sdc .scandef)
COMMITTED_VIEWS := $(addprefix $(TOP),.lef _SS.lib _FF.lib _func.sdc _shift.sdc .scandef)
STA := sta -no_splash -exit -threads $(THREADS)
drop_stamp = sed -i '1{/generated-by:/d}' $(1)

views: $(VIEW_FILES)
	VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) scripts/views_check.tcl
	DEF=$(FLOW_DIR)/6_final.def LEF_VIEW=$(VIEWS_DIR)/$(TOP).lef $(OPENROAD) scripts/lef_check.tcl
	@ls -l $(VIEW_FILES)

# the text views an integrator reads, copied from a fresh make views into views/
views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

.SECONDARY: $(VIEWS_DIR)/model/$(TOP)_SS.lib $(VIEWS_DIR)/model/$(TOP)_FF.lib
# The views' inputs by content: the final DEF and the scripts that write the views. A checkout
# newer than the build, or a copy of the project without the layout databases, then builds no
# view again while these are unchanged.
$(VIEWS_DIR)/views.sum: $(FLOW_DIR)/6_final.def flow/views.tcl flow/settings.tcl scripts/port_timing.tcl \
		scripts/model_calibrate.tcl scripts/handoff_sdc.tcl FORCE
	$(call digest,views)

$(VIEWS_DIR)/model/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/views.sum
	@mkdir -p $(VIEWS_DIR)/model
	FLOW_STEP=$* FLOW_IN=$(FLOW_DIR)/6_final.odb FLOW_OUT=$(VIEWS_DIR)/$(TOP)_$* MODEL_OUT=$(VIEWS_DIR)/model/$(TOP)_$*.lib \
		$(PNR) flow/views.tcl > $(VIEWS_DIR)/$(TOP)_$*.log 2>&1 || { tail -30 $(VIEWS_DIR)/$(TOP)_$*.log; exit 1; }
	$(call drop_stamp,$(VIEWS_DIR)/model/$(TOP)_$*.lib)
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/views.sum
	$(call layout_stage,views.tcl,lef,6_final)
	$(call drop_stamp,$@)

# Each model's port arcs are set to the flat netlist's port timing under the hand-off SDC, where the
# two differ by more than 0.5 ps, because the model leaves out the SDC's exceptions and pairs the
# latest clock with the latest data of different registers. A second round takes up what the
# first leaves where several arcs meet at one pin.
port_timing = mkdir -p $(VIEW_CHECK_DIR) && VIEWS_DIR=$(VIEWS_DIR) CORNER=$(1) $(2) PORT_TIMING=$(VIEW_CHECK_DIR)/$(3) $(STA) scripts/port_timing.tcl \
	> $(VIEW_CHECK_DIR)/$(basename $(3)).log 2>&1 || { tail -20 $(VIEW_CHECK_DIR)/$(basename $(3)).log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/model/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call port_timing,$*,,ports_flat_$*.txt)
	$(call port_timing,$*,MODEL=$<,ports_written_$*.txt)
	tclsh scripts/model_calibrate.tcl $< $(VIEW_CHECK_DIR)/ports_flat_$*.txt $(VIEW_CHECK_DIR)/ports_written_$*.txt $(VIEWS_DIR)/model/$(TOP)_$*_set.lib
	$(call port_timing,$*,MODEL=$(VIEWS_DIR)/model/$(TOP)_$*_set.lib,ports_set_$*.txt)
	tclsh scripts/model_calibrate.tcl $(VIEWS_DIR)/model/$(TOP)_$*_set.lib $(VIEW_CHECK_DIR)/ports_flat_$*.txt $(VIEW_CHECK_DIR)/ports_set_$*.txt $@

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/views.sum
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/views.sum
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl $(FLOW_DIR)/6_final.$*.sdc $@
$(VIEWS_DIR)/$(TOP).scandef: $(VIEWS_DIR)/views.sum
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scandef
	cp $(SCAN_DIR)/$(TOP).scandef $@

.PHONY: views-commit sdc-check arc-check domain-check lef-check

# the hand-off SDC in the static timer with the kit's Liberty alone, against the flow's own report
FLOW_TIMING ?= $(FLOW_DIR)/reports/5_2_eco.summary.rpt
# It reads the SDC in the static timer, which must take it cleanly, and compares the figures
# with the flow's report in the router's timer, where both come from one timing engine.
sdc-check: | $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
		VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode CORNER=$$corner FLOW_TIMING=$(FLOW_TIMING) SDC_TIMER=static $(STA) scripts/sdc_check.tcl \
			> $(VIEW_CHECK_DIR)/sdc_$${mode}_$${corner}_static.log 2>&1 || status=1; \
		grep -E '^(static timer|FAIL)' $(VIEW_CHECK_DIR)/sdc_$${mode}_$${corner}_static.log || { tail -5 $(VIEW_CHECK_DIR)/sdc_$${mode}_$${corner}_static.log; status=1; }; \
		VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode CORNER=$$corner FLOW_TIMING=$(FLOW_TIMING) SDC_TIMER=router $(PNR) scripts/sdc_check.tcl \
			> $(VIEW_CHECK_DIR)/sdc_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $(VIEW_CHECK_DIR)/sdc_$${mode}_$$corner.log || { tail -5 $(VIEW_CHECK_DIR)/sdc_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# each port of the final models against the flat netlist, at both corners
arc-check: | $(VIEW_FILES)
	@status=0; for corner in SS FF; do \
		$(call port_timing,$$corner,MODEL=$(VIEWS_DIR)/$(TOP)_$$corner.lib,ports_model_$$corner.txt); \
		echo "corner $$corner"; tclsh scripts/arc_compare.tcl $(VIEW_CHECK_DIR)/ports_flat_$$corner.txt $(VIEW_CHECK_DIR)/ports_model_$$corner.txt || status=1; \
	done; exit $$status

# the clock domains of the registers behind each port, from the flat netlist
domain-check: | $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(STA) scripts/port_domains.tcl > $(VIEW_CHECK_DIR)/port_domains.log 2>&1; status=$$?; \
		sed -n '/^port/,$$p' $(VIEW_CHECK_DIR)/port_domains.log; exit $$status

# the built LEF read back against the final DEF
lef-check:
	DEF=$(FLOW_DIR)/6_final.def LEF_VIEW=$(VIEWS_DIR)/$(TOP).lef $(OPENROAD) scripts/lef_check.tcl

# Two figures of the integration notes: the shift mode with scan_en held by a case value, and the
# openings of the abstract as written by default, with grown shapes. Neither builds the views or
# the final layout, and each fails without them.
FIGURES_DIR := $(BUILD)/figures
.PHONY: integration-figures
integration-figures:
	@mkdir -p $(FIGURES_DIR)
	VIEWS_DIR=$(VIEWS_DIR) FIGURES_DIR=$(FIGURES_DIR) $(STA) scripts/shift_case.tcl > $(FIGURES_DIR)/shift_case.log 2>&1 \
		|| { tail -5 $(FIGURES_DIR)/shift_case.log; exit 1; }
	@grep '^shift' $(FIGURES_DIR)/shift_case.log
	rm -f $(FIGURES_DIR)/$(TOP)_grown.lef
	FLOW_IN=$(FLOW_DIR)/6_final.odb FLOW_OUT=$(FIGURES_DIR)/$(TOP)_grown $(PNR) flow/grown_abstract.tcl > $(FIGURES_DIR)/$(TOP)_grown.log 2>&1 \
		|| { tail -5 $(FIGURES_DIR)/$(TOP)_grown.log; exit 1; }
	DEF=$(FLOW_DIR)/6_final.def LEF_VIEW=$(FIGURES_DIR)/$(TOP)_grown.lef $(OPENROAD) scripts/abstract_openings.tcl > $(FIGURES_DIR)/openings.log 2>&1 \
		|| { tail -5 $(FIGURES_DIR)/openings.log; exit 1; }
	@grep -E '^(open|$(TOP)_grown)' $(FIGURES_DIR)/openings.log

# every stage up to the GDS and the hand-off views as far as their inputs changed, the whole sign-off,
# then the project's own checks on the final layout and views; these run even when sign-off fails,
# and the target fails if either does
final_checks = $(call check,slvt_share,$(FLOW_DIR)/6_final.def,) \
	&& $(call check,clock_gate_share,$(FLOW_DIR)/6_final.def,) \
	&& $(call check,fanout_check,$(FLOW_DIR)/6_final.def,) \
	&& $(call check,floorplan_check,$(FLOW_DIR)/6_final.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def) \
	&& $(call check,clock_report,$(FLOW_DIR)/6_final.def,SPEF=$(FLOW_DIR)/5_2_eco.spef) \
	&& $(call check,clock_report,$(FLOW_DIR)/6_final.def,SPEF=$(FLOW_DIR)/5_2_eco.spef CORNER=FF) \
	&& $(call check,hold_buffers,$(FLOW_DIR)/6_final.def,)

# every level: release 1.0 from the sources, the ECO of release 1.1 on its routed layout, release
# 1.4 from the sources, the five-antenna derivative, and release 1.3, whose drop-in checks read
# release 1.1's layout
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-1.0 || status=1; \
		$(MAKE) --no-print-directory eco-signoff || status=1; \
		$(MAKE) --no-print-directory r14-signoff || status=1; \
		$(MAKE) --no-print-directory a5-signoff || status=1; \
		$(MAKE) --no-print-directory lp-signoff || status=1; exit $$status

signoff-1.0: signoff-level

# one level's sign-off and the project's own checks on its layout and views
signoff-level: final views
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff-full; status=$$?; \
	{ $(call check,utilization,$(FLOW_DIR)/2_1_floorplan.def,) && $(final_checks); } > $(BUILD)/signoff-full-checks.log 2>&1 \
		|| { grep -E 'FAIL|fault' $(BUILD)/signoff-full-checks.log; status=1; }; \
	grep -E '^(PASS|FAIL)' $(BUILD)/signoff-full-checks.log; \
	$(MAKE) --no-print-directory scan-check reset-x-check idle-power sdc-check arc-check domain-check || status=1; \
	exit $$status

# the project's own checks, in OpenROAD on the saved DEF
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
check = DEF=$(2) $(3) $(OPENROAD) scripts/$(1).tcl

checks: $(FLOW_DIR)/3_3_place.odb
	$(call check,utilization,$(FLOW_DIR)/2_1_floorplan.def,)
	$(call check,slvt_share,$(FLOW_DIR)/3_3_place.def,)
	$(call check,clock_gate_share,$(FLOW_DIR)/3_3_place.def,)
	$(call check,fanout_check,$(FLOW_DIR)/3_3_place.def,)
	$(call check,floorplan_check,$(FLOW_DIR)/3_3_place.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def)

# CI runs the flow through global placement and stitching, then its checks, equivalence and early sign-off
ci-flow: $(FLOW_DIR)/3_2_stitch.odb
	$(call check,flow_check,$(FLOW_DIR)/3_2_stitch.def,SDC=constraints/func.sdc)
	$(call check,slvt_share,$(FLOW_DIR)/3_2_stitch.def,)
	$(call check,clock_gate_share,$(FLOW_DIR)/3_2_stitch.def,)
	$(call equivalence,$(FLOW_DIR)/3_2_stitch.v)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/3_2_stitch.def
	$(call check,floorplan_check,$(FLOW_DIR)/3_2_stitch.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def)

# the final netlist against the RTL, as CI takes the placed one
final-equivalence:
	$(call equivalence,$(FLOW_DIR)/6_final.v)

bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench

ci: BENCH_ANTENNA_COUNTS = 3
ci: bench bench-antennas ci-flow eco-ci r14-ci a5-ci lp-ci

# each check must fail on a deliberately wrong input or bar
expect_failure = if $(1) > $(BUILD)/check-faults.log 2>&1; then echo "$(2) passed a bad input"; exit 1; else echo "$(2) failed as expected: $$(grep FAIL: $(BUILD)/check-faults.log | head -1)"; fi

check-faults: $(FLOW_DIR)/3_3_place.odb
	@$(call expect_failure,$(call check,utilization,$(FLOW_DIR)/2_1_floorplan.def,UTILIZATION_PCT=60),utilization)
	@$(call expect_failure,$(call check,slvt_share,$(FLOW_DIR)/3_3_place.def,SLVT_MAX_PCT=0),slvt_share)
	@$(call expect_failure,$(call check,clock_gate_share,$(FLOW_DIR)/3_3_place.def,CLOCK_GATE_MIN_PCT=100),clock_gate_share)
	@$(call expect_failure,$(call check,fanout_check,$(FLOW_DIR)/3_3_place.def,FANOUT_MAX=1),fanout_check)
	@$(call expect_failure,$(call check,flow_check,$(FLOW_DIR)/3_2_stitch.def,SDC=tests/cases/flow_check_unmatched.sdc),flow_check)
	@$(call expect_failure,$(call check,flow_check,$(FLOW_DIR)/3_2_stitch.def,SDC=tests/cases/flow_check_unclocked.sdc),flow_check)
	@$(call expect_failure,$(call check,floorplan_check,$(FLOW_DIR)/3_3_place.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def SCAN_CHAINS=7),floorplan_check)
	@$(call expect_failure,$(call check,floorplan_check,$(FLOW_DIR)/3_3_place.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def INPUT_WIDTH=60),floorplan_check)

# worst placed slack under each unit of the top
units: $(FLOW_DIR)/3_3_place.odb
	FLOW_IN=$(FLOW_DIR)/3_3_place.odb $(PNR) scripts/unit_slack.tcl | sed -n '/^unit/,$$p'

image: $(FLOW_DIR)/3_3_place.odb
	DEF=$(FLOW_DIR)/3_3_place.def IMAGE=$(realpath $(FLOW_DIR))/3_3_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl

# hold at FF on each macro's inputs, with the hold cells and pin registers in front of them, and
# the worst setup at SS between the units around the memories
macro-inputs: $(FLOW_DIR)/5_2_eco.odb
	$(call check,macro_inputs,$(FLOW_DIR)/5_2_eco.def,SPEF=$(FLOW_DIR)/5_2_eco.spef) | sed -n '/^macro/,$$p'
path-groups: $(FLOW_DIR)/5_2_eco.odb
	$(call check,path_groups,$(FLOW_DIR)/5_2_eco.def,SPEF=$(FLOW_DIR)/5_2_eco.spef) | sed -n '/^paths/,$$p'

# the README's picture: the routed layout at 480 pixels wide in 64 colours
README_IMAGE ?= doc/images/layout.png
readme-image: $(FLOW_DIR)/6_final.png
	convert $< -resize 480x -colors 64 PNG8:$(README_IMAGE)

# netlist checks: scan definitions, scan shift, reset from an unknown state, idle power.
# They take the routed netlist once it exists, else the placed one, and never rebuild either.
NV_DIR := $(BUILD)/nv
NV_STAGE = $(if $(wildcard $(FLOW_DIR)/6_final.v),6_final,3_3_place)
NV_NETLIST = $(FLOW_DIR)/$(NV_STAGE).v
NV_DEF = $(FLOW_DIR)/$(NV_STAGE).def
NV_SPEF = $(if $(filter 6_final,$(NV_STAGE)),$(firstword $(wildcard $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/5_2_eco.spef)))
SCAN_DIR ?= $(FLOW_DIR)
CELL_MODEL_DIR := /opt/orfs/flow/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
TB_DIR ?= tb
MODEL_DIR ?= model
MACRO_MODELS := $(sort $(wildcard $(TB_DIR)/macros/*.sv))
BENCH_LIST ?= tb/dssm_tb.f
BENCH_FILES := $(MODEL_DIR)/dssm_model_pkg.sv $(TB_DIR)/dssm_bench_pkg.sv $(TB_DIR)/dssm_plan_pkg.sv $(TB_DIR)/dssm_tb.sv

.PHONY: scandef scan-check scan-check-fault reset-x-check reset-x-check-fault idle-power idle-power-fault nv-inputs floorplan-check fault-netlist

scandef: nv-inputs
	$(call check,scan_def,$(NV_DEF),SCAN_DIR=$(SCAN_DIR))

nv-inputs:
	@test -f $(NV_NETLIST) -a -f $(NV_DEF) || { echo "FAIL: no netlist and DEF of $(NV_STAGE)"; exit 1; }
	@mkdir -p $(NV_DIR)
	@echo "netlist: $(NV_NETLIST)"

$(NV_DIR)/cell_shim.v: scripts/cell_shim.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_shim.tcl $(CELL_MODEL_DIR) $@

scan_table = $(call check,scan_def,$(NV_DEF),SCAN_DIR=$(NV_DIR)) > $(NV_DIR)/scan_def.log 2>&1 || { tail -5 $(NV_DIR)/scan_def.log; exit 1; }

# a netlist bench: name, netlist, top, plusargs; it passes on a clean exit with its PASS line
gate_run = start=$$(date +%s); $(call gate_sim,$(NV_DIR)/$(1).f,$(3),1,$(4)) > $(NV_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(chain |window |read |t=|PASS|FAIL)' $(NV_DIR)/$(1).log | tail -24; echo "$(1) on $(2): $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(NV_DIR)/$(1).log
define gate_check
	@$(call gate_file_list,$(NV_DIR)/cell_shim.v $(MACRO_MODELS) $(2) $(TB_DIR)/$(3).sv,$(NV_DIR)/$(1).f)
	@$(call gate_run,$(1),$(2),$(3),$(4))
endef
# the same on a bad input, which must fail
define gate_check_fails
	@$(call gate_file_list,$(NV_DIR)/cell_shim.v $(MACRO_MODELS) $(2) $(TB_DIR)/$(3).sv,$(NV_DIR)/$(1).f)
	@if ( $(call gate_run,$(1),$(2),$(3),$(4)) ); then echo "FAIL: $(3) passed $(2)"; exit 1; \
		else echo "$(3) failed on $(2), as it must"; fi
endef

scan-check: nv-inputs $(NV_DIR)/cell_shim.v
	@$(scan_table)
	@grep -E '^(chain|PASS)' $(NV_DIR)/scan_def.log
	$(call gate_check,scan_shift,$(NV_NETLIST),scan_shift_tb,+chains=$(NV_DIR)/$(TOP).scanchains)

scan-check-fault: nv-inputs $(NV_DIR)/cell_shim.v
	@$(scan_table)
	@$(call check,netlist_fault,$(NV_DEF),FAULT=scan SCAN_TABLE=$(NV_DIR)/$(TOP).scanchains NETLIST_OUT=$(NV_DIR)/scan_fault.v) \
		> $(NV_DIR)/scan_fault.log 2>&1 || { tail -5 $(NV_DIR)/scan_fault.log; exit 1; }
	@grep '^fault:' $(NV_DIR)/scan_fault.log
	$(call gate_check_fails,scan_shift_fault,$(NV_DIR)/scan_fault.v,scan_shift_tb,+chains=$(NV_DIR)/$(TOP).scanchains)

reset-x-check: nv-inputs $(NV_DIR)/cell_shim.v
	$(call gate_check,reset_x,$(NV_NETLIST),reset_x_tb,)

RESET_FAULT_PORT ?= ahb_hresetn
reset-x-check-fault: nv-inputs $(NV_DIR)/cell_shim.v
	@$(call check,netlist_fault,$(NV_DEF),FAULT=reset RESET_PORT=$(RESET_FAULT_PORT) NETLIST_OUT=$(NV_DIR)/reset_fault.v) \
		> $(NV_DIR)/reset_fault.log 2>&1 || { tail -5 $(NV_DIR)/reset_fault.log; exit 1; }
	@grep '^fault:' $(NV_DIR)/reset_fault.log
	$(call gate_check_fails,reset_x_fault,$(NV_DIR)/reset_fault.v,reset_x_tb,)

# Activity comes from two windows of the workload run on the netlist, each dumped by a run of
# its own. Idle is the capture of symbol 0, before the pipeline first starts (cycle 4997 in RTL).
# Burst is taken while the pipeline runs the inverse frames of symbol 1 and egress sends them.
POWER_WINDOW_CYCLES ?= 2000
idle_START ?= 2000
burst_START ?= 22500

define power_window
	@$(call gate_file_list,$(NV_DIR)/cell_shim.v $(BENCH_FILES) $(MACRO_MODELS) $(NV_NETLIST) $(TB_DIR)/power_tb.sv,$(NV_DIR)/power_$(1).f)
	@start=$$(date +%s); $(call gate_sim,$(NV_DIR)/power_$(1).f,power_tb,1,+test=workload +window=$(1) +window_start=$($(1)_START) \
		+window_cycles=$(POWER_WINDOW_CYCLES) +vcd=$(NV_DIR)/power_$(1).vcd) > $(NV_DIR)/power_$(1).log 2>&1 \
		|| { rm -f $(NV_DIR)/power_$(1).vcd; tail -5 $(NV_DIR)/power_$(1).log; exit 1; }; \
		grep '^window' $(NV_DIR)/power_$(1).log; echo "$(1) window: $$(( $$(date +%s) - start )) s"
endef

power_check = $(call check,idle_power,$(NV_DEF),IDLE_VCD=$(NV_DIR)/power_$(1).vcd BURST_VCD=$(NV_DIR)/power_$(2).vcd SPEF=$(NV_SPEF))

idle-power: nv-inputs $(NV_DIR)/cell_shim.v
	$(call power_window,idle)
	$(call power_window,burst)
	$(call check,clock_gate_share,$(NV_DEF),)
	@start=$$(date +%s); $(call power_check,idle,burst) > $(NV_DIR)/idle_power.log 2>&1; status=$$?; \
		grep -E '^(parasitics|idle|burst|PASS|FAIL)' $(NV_DIR)/idle_power.log; echo "idle_power: $$(( $$(date +%s) - start )) s"; exit $$status

# floorplan and scan rules on the final layout
floorplan-check:
	$(call check,floorplan_check,$(FLOW_DIR)/6_final.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def)

# For the sign-off's fault runs, which plant it in a copy of the project: a scan or reset fault
# (FAULT=scan or reset) written over the netlist that the netlist checks read.
fault-netlist: nv-inputs
	@$(scan_table)
	@$(call check,netlist_fault,$(NV_DEF),FAULT=$(FAULT) SCAN_TABLE=$(NV_DIR)/$(TOP).scanchains RESET_PORT=$(RESET_FAULT_PORT) \
		NETLIST_OUT=$(NV_DIR)/planted.v) > $(NV_DIR)/planted.log 2>&1 || { tail -5 $(NV_DIR)/planted.log; exit 1; }
	@grep '^fault:' $(NV_DIR)/planted.log
	cp $(NV_DIR)/planted.v $(NV_NETLIST)

# on the windows of the last idle-power run, swapped
idle-power-fault: nv-inputs
	@if $(call power_check,burst,idle) > $(NV_DIR)/idle_power_fault.log 2>&1; then \
		echo "FAIL: idle_power passed with the windows swapped"; exit 1; \
		else echo "idle_power failed with the windows swapped, as it must: $$(grep FAIL: $(NV_DIR)/idle_power_fault.log)"; fi

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/equiv

# model against a double-precision transform
.PHONY: model-check sim lint-antennas
model-check:
	@mkdir -p $(BUILD)/model
	$(model_sim) > $(BUILD)/model/model_check.log 2>&1; status=$$?; grep -E "^SQNR|BENCH" $(BUILD)/model/model_check.log; exit $$status

# one bench run on the RTL: make sim TEST=workload
TEST ?= workload
SEED ?= 1
sim:
	@mkdir -p $(BUILD)/sim
	$(call rtl_sim,$(BENCH_LIST),dssm_tb,$(SEED),+test=$(TEST) +period_ns=0.8888) > $(BUILD)/sim/$(TEST).log 2>&1; status=$$?; \
		grep -E "^FIGURE|BENCH" $(BUILD)/sim/$(TEST).log; [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BUILD)/sim/$(TEST).log

# The bench at three and five antennas, outside the sign-off runs. Every run must pass, and the runs
# of one count must give one latency. Run contract_breach is timed for four and five antennas and
# stays out. CI runs three only, because the derivative's bench check runs every run at five.
BENCH_ANTENNA_COUNTS ?= 3 5
BENCH_ANTENNA_RUNS ?= workload config_change collisions compressed backpressure core_reset bus_reset strobe_errors \
	full_scale nr_late random
.PHONY: bench-antennas
bench-antennas:
	@rm -rf $(BUILD)/antennas && mkdir -p $(BUILD)/antennas
	@status=0; for count in $(BENCH_ANTENNA_COUNTS); do \
		for run in $(BENCH_ANTENNA_RUNS); do \
			log=$(BUILD)/antennas/$$count-$$run.log; \
			$(call rtl_sim_define,$(BENCH_LIST),dssm_tb,$(SEED),BENCH_ANTENNAS=$$count,+test=$$run +period_ns=0.8888) > $$log 2>&1 \
				&& grep -q '^BENCH PASS' $$log || { status=1; echo "FAIL: $$run at $$count antennas"; grep -m 3 -i 'error' $$log; }; \
			echo "$$count antennas, $$run: $$(grep '^FIGURE' $$log | grep -v ' cycles ' | cut -d' ' -f2- | paste -sd' ' -)"; \
		done; \
		latencies=$$(grep -h '^FIGURE latency_cycles' $(BUILD)/antennas/$$count-*.log | sort -u | wc -l); \
		[ $$latencies -le 1 ] || { status=1; echo "FAIL: $$latencies different latencies at $$count antennas"; }; \
	done; exit $$status

# antenna count: 3, 4 and 5 elaborate, 6 must be refused
lint-antennas:
	@mkdir -p $(BUILD)/lint
	$(call rtl_elaborate,3) > $(BUILD)/lint/antennas_3.log 2>&1
	$(call rtl_elaborate,4) > $(BUILD)/lint/antennas_4.log 2>&1
	$(call rtl_elaborate,5) > $(BUILD)/lint/antennas_5.log 2>&1
	@if $(call rtl_elaborate,6) > $(BUILD)/lint/antennas_6.log 2>&1; then echo "ANTENNAS=6 elaborated"; exit 1; fi
	@grep -h "ANTENNAS must be" $(BUILD)/lint/antennas_6.log
	@echo "ANTENNAS=3, 4 and 5 accepted, ANTENNAS=6 refused"

include eco/eco.mk
include a5/a5.mk
include r14/r14.mk
include lp/lp.mk
include lp/power.mk
include lp/rtl.mk
include lp/advance.mk
include lp/flags.mk
