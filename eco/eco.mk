# Release 1.1: the NR deadline change as an ECO on the routed layout of release 1.0.
# The patches in eco/ are applied to a copy of the sources, which is synthesized and
# simulated in a build folder of its own. Release 1.0 still builds from rtl/ and tb/.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL="$(ECO_RTL)" BENCH_LIST=$(ECO_SRC)/dssm_tb.f

.PHONY: eco-src eco-synth eco-sim eco-sim-run eco-bench-antennas eco-trickle-v1.0

# a fresh copy on every call; the stages that read it compare content, not dates
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	@sed 's|^|$(ECO_SRC)/|' $(ECO_SRC).new/tb/dssm_tb.f > $(ECO_SRC).new/dssm_tb.f
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@echo "$(ECO_SRC): $(ECO_PATCHES) applied"

eco-synth: eco-src
	+$(ECO_MAKE) synth

# one bench run on the patched RTL: make eco-sim TEST=nr_trickle. eco-sim-run takes the copy
# as it stands, which a planted fault can change.
eco-sim: eco-src
	+$(ECO_MAKE) sim

eco-sim-run:
	@test -f $(ECO_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(ECO_SRC)"; exit 1; }
	+$(ECO_MAKE) sim

# the patched bench at three and five antennas, with run nr_trickle added
eco-bench-antennas: eco-src
	+$(ECO_MAKE) bench-antennas BENCH_ANTENNA_COUNTS="$(BENCH_ANTENNA_COUNTS)" BENCH_ANTENNA_RUNS="$(BENCH_ANTENNA_RUNS) nr_trickle"

# Run nr_trickle on the RTL of release 1.0 with the patched bench, at three, four and five
# antennas. It must fail there in the way release 1.0 fails: at four and five antennas the
# later frames of the symbols whose NR REs trickle in are dropped, and at three, where the start
# rule leaves more room, the trickling frames are never cut (NR_LATE reads 0). Any other
# failure (an unknown run, a compile error) fails this target.
V10_DIR := $(BUILD)/eco-v1.0
V10_RTL := $(patsubst rtl/%,$(V10_DIR)/src/rtl/%,$(RTL))
eco-trickle-v1.0:
	+$(MAKE) --no-print-directory eco-src ECO_DIR=$(V10_DIR) ECO_PATCHES=eco/bench.patch
	@mkdir -p $(V10_DIR)/sim
	@status=0; for count in 3 4 5; do \
		log=$(V10_DIR)/sim/nr_trickle_$$count.log; \
		$(call rtl_sim_define,$(V10_DIR)/src/dssm_tb.f,dssm_tb,$(SEED),BENCH_ANTENNAS=$$count,+test=nr_trickle +period_ns=0.8888) \
			> $$log 2>&1; \
		case $$count in 3) expected='end of run NR_LATE: 0x050 reads 0x00000000';; *) expected='^FIGURE dropped_antenna_symbols [1-9]';; esac; \
		if grep -q '^BENCH PASS' $$log; then echo "FAIL: nr_trickle passed on release 1.0 at $$count antennas"; status=1; \
		elif grep -q "$$expected" $$log; then \
			echo "nr_trickle failed on release 1.0 at $$count antennas, as it must: $$(grep -m 1 "$$expected" $$log)"; \
		else echo "FAIL: nr_trickle failed on release 1.0 at $$count antennas, but not as release 1.0 fails"; \
			grep -m 3 -E 'ERROR|rror' $$log; status=1; fi; \
	done; exit $$status

# CI on the patched copy: the sign-off command's function checks under the configuration of
# release 1.1, the bench at the other antenna counts, and nr_trickle failing on release 1.0
.PHONY: eco-ci eco-bench
eco-bench: eco-src
	$(SIGNOFF) run signoff/$(TOP)_nr_trickle.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(ECO_DIR)/signoff-bench

eco-ci: eco-bench eco-bench-antennas eco-trickle-v1.0

# The layout of release 1.1, patched into the routed layout of release 1.0: the logic of the
# registers whose next state changed is copied from the new netlist, placed with every other
# cell locked, routed, repaired and filled. Each stage keeps a digest of its inputs.
ECO_FLOW := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_LEFS := $(addprefix /opt/orfs/flow/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_2048x39.lef fakeram7_64x256.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
ECO_SCRIPTS := $(FLOW_SCRIPTS) flow/report.tcl constraints/shift.sdc

define eco_stage
	@mkdir -p $(@D)
	FLOW_STEP=$(2) FLOW_IN=$(3) FLOW_OUT=$(basename $@) ECO_PATCH=$(ECO_FLOW)/eco.patch \
		$(PNR) flow/$(1) > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
endef

.PHONY: eco-final eco-layout eco-views eco-checks final-checks

# from the patched sources to the signed-off files, in one call
eco-final: eco-synth
	+$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/2_1_floorplan.def $(ECO_FLOW)/5_2_eco.spef

# registers of the new netlist whose next state differs from release 1.0
$(ECO_FLOW)/changes.sum: $(SYNTH_DIR)/$(TOP).v $(ECO_NETLIST) tools/tools.mk tools/register_changes.yaml tools/register_changes.py FORCE
	$(call digest,changes $(TOOL_VERSIONS))
$(ECO_FLOW)/registers.txt: $(ECO_FLOW)/changes.sum
	$(call changed_registers,$(SYNTH_DIR)/$(TOP).v,$(ECO_NETLIST),$(ECO_FLOW)/changes,$@)

# their cones, the cells to sweep and the figures of the plan
$(ECO_FLOW)/eco.sum: $(ECO_FLOW)/registers.txt $(ECO_NETLIST) $(FLOW_DIR)/6_final.sum scripts/eco_cones.py FORCE
	$(call digest,plan)
$(ECO_FLOW)/eco.patch: $(ECO_FLOW)/eco.sum | $(FLOW_DIR)/6_final.def
	python3 scripts/eco_cones.py $(ECO_NETLIST) $(FLOW_DIR)/6_final.v $(ECO_FLOW)/registers.txt $(ECO_LEFS) > $@.new
	mv $@.new $@
	@grep '^figure' $@

$(ECO_FLOW)/7_1_patch.sum: $(ECO_FLOW)/eco.patch $(ECO_SCRIPTS) flow/eco_patch.tcl flow/eco_fill.tcl FORCE
	$(call digest,patch $(TOOL_VERSIONS))
$(ECO_FLOW)/7_1_patch.odb: $(ECO_FLOW)/7_1_patch.sum | $(FLOW_DIR)/6_final.def
	$(call eco_stage,eco_patch.tcl,eco,$(FLOW_DIR)/6_final.odb)
	@grep -h '^patch:\|^fill:' $(ECO_FLOW)/7_1_patch.log

$(ECO_FLOW)/7_2_route.sum: $(ECO_FLOW)/7_1_patch.sum $(ECO_SCRIPTS) flow/eco_route.tcl FORCE
	$(call digest,route)
$(ECO_FLOW)/7_2_route.odb: $(ECO_FLOW)/7_2_route.sum | $(ECO_FLOW)/7_1_patch.odb
	$(call eco_stage,eco_route.tcl,eco,$(ECO_FLOW)/7_1_patch.odb)

$(ECO_FLOW)/7_3_repair.sum: $(ECO_FLOW)/7_2_route.sum $(ECO_SCRIPTS) flow/eco_repair.tcl flow/eco_fill.tcl FORCE
	$(call digest,repair)
$(ECO_FLOW)/7_3_repair.odb: $(ECO_FLOW)/7_3_repair.sum | $(ECO_FLOW)/7_2_route.odb
	$(call eco_stage,eco_repair.tcl,eco,$(ECO_FLOW)/7_2_route.odb)
	@grep -h '^repair:' $(ECO_FLOW)/7_3_repair.log
	@cat $(ECO_FLOW)/reports/7_3_repair.summary.rpt

# the final files under the names of release 1.0, so that sign-off and the checks read them alike
$(ECO_FLOW)/6_final.sum: $(ECO_FLOW)/7_3_repair.sum $(FLOW_SCRIPTS) flow/eco_final.tcl scripts/stream_gds.py FORCE
	$(call digest,final)
$(ECO_FLOW)/6_final.def: $(ECO_FLOW)/6_final.sum | $(ECO_FLOW)/7_3_repair.odb
	$(call eco_stage,eco_final.tcl,final,$(ECO_FLOW)/7_3_repair.odb)
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def
	$(PYTHON_EXE) scripts/stream_gds.py $< $@ > $(ECO_FLOW)/6_final.gds.log 2>&1 || { tail -20 $(ECO_FLOW)/6_final.gds.log; exit 1; }
	@tail -3 $(ECO_FLOW)/6_final.gds.log

# the floorplan is that of release 1.0, and the parasitics those extracted after the repair
$(ECO_FLOW)/2_1_floorplan.def: $(FLOW_DIR)/2_1_floorplan.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/2_1_floorplan.def $@
$(ECO_FLOW)/5_2_eco.spef: $(ECO_FLOW)/7_3_repair.odb
	cp $(ECO_FLOW)/7_3_repair.spef $@

# The project's checks and hand-off views of release 1.0, run on the ECO's folder. The -o options
# keep make from building the final files there with the stages of release 1.0.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) FLOW_TIMING=$(ECO_FLOW)/reports/7_3_repair.summary.rpt \
	-o $(ECO_FLOW)/6_final.def -o $(ECO_FLOW)/6_final.gds

eco-views: eco-final
	+$(ECO_CHECK_MAKE) views

eco-checks: eco-views
	+$(ECO_CHECK_MAKE) final-checks scan-check reset-x-check idle-power sdc-check arc-check domain-check

# the checks that make signoff runs on the final layout after the sign-off itself
final-checks:
	$(call check,utilization,$(FLOW_DIR)/2_1_floorplan.def,) && $(final_checks)

# the figures of the integration notes, on the layout and views of release 1.1 as they stand
.PHONY: eco-integration-figures
eco-integration-figures:
	+$(ECO_CHECK_MAKE) integration-figures

# the whole sign-off of release 1.1 and the project's own checks on its layout and views
.PHONY: eco-signoff eco-views-commit
eco-signoff: eco-views
	$(SIGNOFF) run signoff/$(TOP)_nr_trickle.toml -j $(THREADS) --out $(ECO_DIR)/signoff-full; status=$$?; \
	$(ECO_CHECK_MAKE) final-checks scan-check reset-x-check idle-power sdc-check arc-check domain-check || status=1; \
	exit $$status

# the text views of release 1.1, beside those of release 1.0 in views/
eco-views-commit: eco-views
	@mkdir -p views/1.1
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/1.1/

# worst setup at SS and hold at FF through the cells that the patch added, on the views of
# release 1.1, each corner in a session of its own
.PHONY: eco-path-slack
eco-path-slack:
	@mkdir -p $(ECO_DIR)/views/check
	@status=0; for corner in SS FF; do \
		VIEWS_DIR=$(ECO_DIR)/views CORNER=$$corner $(STA) scripts/eco_path_slack.tcl > $(ECO_DIR)/views/check/eco_paths_$$corner.log 2>&1 || status=1; \
		grep -E '^(patch|FAIL)' $(ECO_DIR)/views/check/eco_paths_$$corner.log || { tail -3 $(ECO_DIR)/views/check/eco_paths_$$corner.log; status=1; }; \
	done; exit $$status
