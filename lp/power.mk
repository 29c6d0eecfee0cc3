# workload power by group, for release 1.1 and release 1.3

# The project's estimate of the workload power of one layout stage, to judge a change before the
# power check sees it: make power-estimate ESTIMATE_FLOW=build/lp/flow ESTIMATE_STAGE=4_1_cts
ESTIMATE_FLOW ?= $(FLOW_DIR)
ESTIMATE_STAGE ?= 6_final
# placement or global_route, unless a SPEF is given
ESTIMATE_PARASITICS ?= placement
ESTIMATE_SPEF ?=
ESTIMATE_LIMITS ?= signoff/$(TOP)_lp.limits.toml
# the bench and model of the layout's release
ESTIMATE_SRC ?= $(or $(if $(filter $(LP_DIR)/%,$(ESTIMATE_FLOW)),$(LP_SRC)),$(if $(filter $(ECO_DIR)/%,$(ESTIMATE_FLOW)),$(ECO_SRC)),.)
ESTIMATE_DIR ?= $(BUILD)/power-est/$(subst /,_,$(ESTIMATE_FLOW))
ESTIMATE_RUN = $(ESTIMATE_DIR)/$(ESTIMATE_STAGE)-$(if $(ESTIMATE_SPEF),spef,$(ESTIMATE_PARASITICS))
ESTIMATE_NETLIST = $(ESTIMATE_FLOW)/$(ESTIMATE_STAGE).v
ESTIMATE_DEF = $(ESTIMATE_FLOW)/$(ESTIMATE_STAGE).def
ESTIMATE_SAIF = $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).saif
ESTIMATE_BENCH = $(ESTIMATE_SRC)/model/dssm_model_pkg.sv $(ESTIMATE_SRC)/tb/dssm_bench_pkg.sv $(ESTIMATE_SRC)/tb/dssm_plan_pkg.sv \
	$(sort $(wildcard $(ESTIMATE_SRC)/tb/macros/*.sv))

.PHONY: power-activity power-estimate power-estimate-fault power-groups power-groups-fault

$(ESTIMATE_DIR)/cell_shim.v: scripts/cell_shim.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_shim.tcl $(CELL_MODEL_DIR) $@

# The flow folder's files are never prerequisites, since a rule of another folder can rebuild
# them (the ECO's final DEF). They are checked for here, and the workload runs again only when
# the netlist or the bench changed. The routed stages list fill and decap cells, which have no
# simulation model, so the simulator reads a copy without them.
power-activity: $(ESTIMATE_DIR)/cell_shim.v
	$(if $(value gate_sim_activity),,$(error tools/tools.mk has no gate_sim_activity, the netlist run that writes SAIF))
	@test -f $(ESTIMATE_NETLIST) -a -f $(ESTIMATE_DEF) || { echo "FAIL: no netlist and DEF of $(ESTIMATE_STAGE) in $(ESTIMATE_FLOW)"; exit 1; }
	@sha256sum $(ESTIMATE_NETLIST) $(ESTIMATE_DIR)/cell_shim.v $(ESTIMATE_BENCH) $(ESTIMATE_SRC)/tb/dssm_tb.sv > $(ESTIMATE_SAIF).sum.new
	@if [ -s $(ESTIMATE_SAIF) ] && cmp -s $(ESTIMATE_SAIF).sum.new $(ESTIMATE_SAIF).sum; then \
		rm $(ESTIMATE_SAIF).sum.new; echo "workload on $(ESTIMATE_NETLIST): unchanged, $(ESTIMATE_SAIF) kept"; exit 0; fi; \
	grep -vE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(ESTIMATE_NETLIST) > $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v; \
	$(call gate_file_list,$(ESTIMATE_DIR)/cell_shim.v $(ESTIMATE_BENCH) $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).v $(ESTIMATE_SRC)/tb/dssm_tb.sv,$(ESTIMATE_DIR)/$(ESTIMATE_STAGE).f); \
	start=$$(date +%s); $(call gate_sim_activity,$(ESTIMATE_DIR)/$(ESTIMATE_STAGE).f,dssm_tb,1,$(ESTIMATE_SAIF).new,dssm_tb.dut,+test=workload +period_ns=0.8888) \
		> $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log 2>&1; status=$$?; \
	grep -E '^(FIGURE cycles|BENCH)' $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log; \
	echo "workload on $(ESTIMATE_NETLIST): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log || [ ! -s $(ESTIMATE_SAIF).new ]; then \
		echo "FAIL: the workload did not pass on $(ESTIMATE_NETLIST)"; rm -f $(ESTIMATE_SAIF).new $(ESTIMATE_SAIF).sum.new; exit 1; fi; \
	mv $(ESTIMATE_SAIF).new $(ESTIMATE_SAIF); mv $(ESTIMATE_SAIF).sum.new $(ESTIMATE_SAIF).sum

power-estimate: power-activity
	@mkdir -p $(ESTIMATE_RUN)
	@start=$$(date +%s); DEF=$(ESTIMATE_DEF) SAIF=$(ESTIMATE_SAIF) SPEF=$(ESTIMATE_SPEF) PARASITICS=$(ESTIMATE_PARASITICS) \
		TABLE=$(ESTIMATE_RUN)/instances.tsv $(OPENROAD) scripts/power_estimate.tcl > $(ESTIMATE_RUN)/estimate.log 2>&1; status=$$?; \
		grep -E '^(clock tree|global route|parasitics|activity|estimate|FAIL)' $(ESTIMATE_RUN)/estimate.log; \
		echo "power of $(ESTIMATE_STAGE): $$(( $$(date +%s) - start )) s"; exit $$status
	python3 scripts/power_groups.py $(ESTIMATE_RUN)/instances.tsv $(ESTIMATE_NETLIST) --limits $(ESTIMATE_LIMITS) \
		--rst $(ESTIMATE_RUN)/groups.rst > $(ESTIMATE_RUN)/groups.txt
	@sed -n '/^total/p; /^by kind/,/^all /p' $(ESTIMATE_RUN)/groups.txt

# the same activity read under a scope that the simulation does not have, which must fail
power-estimate-fault: power-activity
	@mkdir -p $(ESTIMATE_RUN)-fault
	@if DEF=$(ESTIMATE_DEF) SAIF=$(ESTIMATE_SAIF) PARASITICS=placement SAIF_SCOPE=dssm_tb/missing \
		TABLE=$(ESTIMATE_RUN)-fault/instances.tsv $(OPENROAD) scripts/power_estimate.tcl > $(ESTIMATE_RUN)-fault/estimate.log 2>&1; then \
		echo "FAIL: power_estimate passed without activity"; exit 1; \
		else echo "power_estimate failed without activity, as it must: $$(grep FAIL: $(ESTIMATE_RUN)-fault/estimate.log)"; fi

# the groups of a power check's table: make power-groups GROUPS_TABLE=build/eco/release-1.1/power/instances.tsv
GROUPS_TABLE ?= $(BUILD)/eco/release-1.1/power/instances.tsv
GROUPS_NETLIST ?= $(BUILD)/eco/flow/6_final.v
GROUPS_DIR ?= $(BUILD)/power-01
GROUPS_UNITS ?= 12

power-groups:
	@mkdir -p $(GROUPS_DIR)
	python3 scripts/power_groups.py $(GROUPS_TABLE) $(GROUPS_NETLIST) --limits $(ESTIMATE_LIMITS) --units $(GROUPS_UNITS) \
		--rst $(GROUPS_DIR)/groups.rst > $(GROUPS_DIR)/groups.txt
	@sed -n '/^total/p; /^by kind/,/^all /p' $(GROUPS_DIR)/groups.txt

# a copy of the table with one instance renamed, which must fail
power-groups-fault:
	@mkdir -p $(GROUPS_DIR)
	@awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$2 ~ /^SDF/ { $$1 = $$1 "_renamed"; done = 1 } { print }' $(GROUPS_TABLE) \
		> $(GROUPS_DIR)/renamed.tsv
	@if python3 scripts/power_groups.py $(GROUPS_DIR)/renamed.tsv $(GROUPS_NETLIST) > /dev/null 2> $(GROUPS_DIR)/fault.log; then \
		echo "FAIL: power_groups passed a table that the netlist does not match"; exit 1; \
		else echo "power_groups failed on a renamed instance, as it must: $$(cat $(GROUPS_DIR)/fault.log)"; fi
