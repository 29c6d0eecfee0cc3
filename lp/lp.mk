# Release 1.3 (dssm_lp): a new layout of the four-antenna block with release 1.1's function and
# less power in the workload, a drop-in for release 1.1. The power changes to the RTL are patches
# in lp/ applied over release 1.1's patches to a copy of the sources, built in a folder of its own.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES ?= $(sort $(wildcard lp/rtl*.patch)) $(wildcard lp/bench.patch)
LP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))
# port slacks of release 1.1's timing models, which lp/settings.tcl names for the layout
LP_BUDGET_DIR := $(LP_DIR)/flow/drop_in
LP_BUDGETS := $(LP_BUDGET_DIR)/release_1.1_SS.txt $(LP_BUDGET_DIR)/release_1.1_FF.txt
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL="$(LP_RTL)" BENCH_LIST=$(LP_SRC)/dssm_tb.f \
	TB_DIR=$(LP_SRC)/tb MODEL_DIR=$(LP_SRC)/model FLOW_SETTINGS=lp/settings.tcl FLOW_INPUTS="$(LP_BUDGETS) lp/port_cells.txt lp/port_arrivals.txt"

.PHONY: lp-src lp-synth lp-sim lp-sim-run lp-bench

# release 1.1's patches, then the release's own; a fresh copy on every call, since the stages
# that read it compare content, not dates
lp-src:
	@rm -rf $(LP_SRC).new && mkdir -p $(LP_SRC).new
	@cp -r rtl tb model $(LP_SRC).new/
	@for patch in eco/rtl.patch eco/bench.patch $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC).new < $$patch || exit 1; done
	@sed 's|^|$(LP_SRC)/|' $(LP_SRC).new/tb/dssm_tb.f > $(LP_SRC).new/dssm_tb.f
	@rm -rf $(LP_SRC) && mv $(LP_SRC).new $(LP_SRC)
	@echo "$(LP_SRC): release 1.1 and $(LP_PATCHES) applied"

lp-synth: lp-src
	+$(LP_MAKE) synth

# one bench run: make lp-sim TEST=workload. lp-sim-run takes the copy as it stands.
lp-sim: lp-src
	+$(LP_MAKE) sim

lp-sim-run:
	@test -f $(LP_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(LP_SRC)"; exit 1; }
	+$(LP_MAKE) sim

lp-bench: lp-src
	$(SIGNOFF) run signoff/$(TOP)_lp.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(LP_DIR)/signoff-bench

# any target of the project on the release's folder, such as make lp-make-scan-check; it takes
# the copy of the sources as it stands
lp-make-%:
	@test -f $(LP_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(LP_SRC)"; exit 1; }
	+$(LP_MAKE) $*

.PHONY: lp-layout lp-views lp-views-commit lp-spares lp-drop-in lp-drop-in-self lp-spare-timing lp-spare-timing-fault lp-signoff lp-ci-flow lp-ci lp-port-tables

# Release 1.1's port cells and the clock arrival at each of its port registers at SS and FF, read
# off its final layout. They are committed, so that release 1.3 builds without that layout.
LP_TABLES_DIR := $(LP_DIR)/port_tables
lp-port-tables:
	@mkdir -p $(LP_TABLES_DIR)
	NETLIST=$(ECO_FLOW)/6_final.v PORT_CELLS=lp/port_cells.txt $(STA) scripts/port_cells.tcl > $(LP_TABLES_DIR)/cells.log 2>&1 \
		|| { tail -5 $(LP_TABLES_DIR)/cells.log; exit 1; }
	@for corner in SS FF; do \
		NETLIST=$(ECO_FLOW)/6_final.v SPEF=$(ECO_FLOW)/5_2_eco.spef CORNER=$$corner PORT_INSERTION=$(LP_TABLES_DIR)/$$corner.txt \
			$(STA) scripts/port_insertion.tcl > $(LP_TABLES_DIR)/$$corner.log 2>&1 || { tail -5 $(LP_TABLES_DIR)/$$corner.log; exit 1; }; \
	done
	@{ echo "# clock arrival at release 1.1's port registers in ps, SS then FF, written by make lp-port-tables"; \
		awk '$$1 == "register" { if (FNR == NR) { ss[$$3] = $$4; clock[$$3] = $$2 } else if ($$3 in ss) print $$3, clock[$$3], ss[$$3], $$4 }' \
			$(LP_TABLES_DIR)/SS.txt $(LP_TABLES_DIR)/FF.txt | sort; } > lp/port_arrivals.txt
	@echo "lp/port_cells.txt: $$(grep -vc '^#' lp/port_cells.txt) ports, lp/port_arrivals.txt: $$(grep -vc '^#' lp/port_arrivals.txt) registers"

# from the sources to the GDS, and the list of spares on the final layout
lp-layout: lp-src
	+$(LP_MAKE) synth
	+$(MAKE) --no-print-directory $(LP_BUDGETS)
	+$(LP_MAKE) final
	+$(MAKE) --no-print-directory lp-spares

# Release 1.1's models read as port_timing's check reads a model, with the port list of the
# synthesized netlist, which the drop-in keeps.
$(LP_BUDGET_DIR)/release_1.1_%.txt: views/1.1/$(TOP)_%.lib views/1.1/$(TOP)_func.sdc $(LP_DIR)/synth/$(TOP).v scripts/port_timing.tcl
	@mkdir -p $(LP_BUDGET_DIR)/release_1.1_$*
	cp $(LP_DIR)/synth/$(TOP).v views/1.1/$(TOP)_func.sdc $(LP_BUDGET_DIR)/release_1.1_$*/
	VIEWS_DIR=$(LP_BUDGET_DIR)/release_1.1_$* CORNER=$* MODEL=views/1.1/$(TOP)_$*.lib PORT_TIMING=$(LP_BUDGET_DIR)/release_1.1_$*/ports.txt \
		$(STA) scripts/port_timing.tcl > $(LP_BUDGET_DIR)/release_1.1_$*.log 2>&1 || { tail -5 $(LP_BUDGET_DIR)/release_1.1_$*.log; exit 1; }
	cp $(LP_BUDGET_DIR)/release_1.1_$*/ports.txt $@

lp-spares:
	DEF=$(LP_DIR)/flow/6_final.def SPARE_LIST=$(LP_DIR)/spares.txt $(OPENROAD) scripts/spare_list.tcl \
		> $(LP_DIR)/spares.log 2>&1 || { tail -5 $(LP_DIR)/spares.log; exit 1; }
	@grep -E '^(spares|PASS)' $(LP_DIR)/spares.log

lp-views: lp-layout
	+$(LP_MAKE) views

lp-views-commit: lp-views
	@mkdir -p views/1.3
	cp $(addprefix $(LP_DIR)/views/,$(COMMITTED_VIEWS)) views/1.3/

# The drop-in rule against release 1.1, on both final layouts with their extracted parasitics and
# on both releases' timing models, at SS and FF. It builds neither layout.
DROP_IN_DIR := $(LP_DIR)/views/drop_in
drop_in_side = NETLIST=$(1)/6_final.v SPEF=$(1)/5_2_eco.spef CORNER=$(2) PORT_INSERTION=$(DROP_IN_DIR)/$(3)_$(2).txt \
	$(STA) scripts/port_insertion.tcl > $(DROP_IN_DIR)/$(3)_$(2).log 2>&1 || { tail -5 $(DROP_IN_DIR)/$(3)_$(2).log; exit 1; }
lp-drop-in:
	@mkdir -p $(DROP_IN_DIR)
	@status=0; for corner in SS FF; do \
		$(call drop_in_side,$(ECO_FLOW),$$corner,release_1.1); \
		$(call drop_in_side,$(LP_DIR)/flow,$$corner,release_1.3); \
		tclsh scripts/drop_in_compare.tcl $$corner views/1.1/$(TOP)_$$corner.lib $(LP_DIR)/views/$(TOP)_$$corner.lib \
			$(DROP_IN_DIR)/release_1.1_$$corner.txt $(DROP_IN_DIR)/release_1.3_$$corner.txt > $(DROP_IN_DIR)/compare_$$corner.log 2>&1 || status=1; \
		cat $(DROP_IN_DIR)/compare_$$corner.log; \
	done; exit $$status

# The same comparison of release 1.1's committed models with those built from its layout, which
# must pass, so that a fault planted in the built ones shows the comparison failing.
lp-drop-in-self:
	@mkdir -p $(DROP_IN_DIR)
	@status=0; for corner in SS FF; do \
		$(call drop_in_side,$(ECO_FLOW),$$corner,release_1.1); \
		tclsh scripts/drop_in_compare.tcl $$corner views/1.1/$(TOP)_$$corner.lib $(ECO_DIR)/views/$(TOP)_$$corner.lib \
			$(DROP_IN_DIR)/release_1.1_$$corner.txt $(DROP_IN_DIR)/release_1.1_$$corner.txt > $(DROP_IN_DIR)/self_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $(DROP_IN_DIR)/self_$$corner.log; \
	done; exit $$status

# Scan shift timing into and out of the spare flip-flops, with their clock gates' tied enables
# lifted, which the timer otherwise takes as a stopped clock in every mode. The fault keeps the
# ties and must fail.
SPARE_TIMING = DEF=$(LP_DIR)/flow/6_final.def SPEF=$(LP_DIR)/flow/5_2_eco.spef SDC=$(LP_DIR)/views/$(TOP)_shift.sdc
lp-spare-timing:
	@status=0; for corner in SS FF; do \
		$(SPARE_TIMING) CORNER=$$corner $(OPENROAD) scripts/spare_timing.tcl > $(LP_DIR)/spare_timing_$$corner.log 2>&1 || status=1; \
		grep -E '^(spare timing|PASS|FAIL)' $(LP_DIR)/spare_timing_$$corner.log | grep -v 'no timed path'; \
	done; exit $$status

lp-spare-timing-fault:
	@if $(SPARE_TIMING) CORNER=FF SPARE_KEEP_TIE=1 $(OPENROAD) scripts/spare_timing.tcl > $(LP_DIR)/spare_timing_fault.log 2>&1; then \
		echo "FAIL: spare_timing passed with the spare clock gates' enables tied"; exit 1; \
	else echo "spare_timing failed with the ties kept, as it must: $$(grep -m1 'have no clock' $(LP_DIR)/spare_timing_fault.log)"; fi

# The whole sign-off of the release and the project's own checks on its layout and views, the
# drop-in comparison included. The sign-off runs from this make, because its fault runs call make
# in a copy of the project and would inherit the release's variables.
lp-signoff: lp-views
	$(SIGNOFF) run signoff/$(TOP)_lp.toml -j $(THREADS) --out $(LP_DIR)/signoff-full; status=$$?; \
	$(LP_MAKE) final-checks scan-check reset-x-check idle-power sdc-check arc-check domain-check || status=1; \
	$(MAKE) --no-print-directory lp-drop-in || status=1; \
	$(MAKE) --no-print-directory lp-advance-check lp-flags-check lp-register-changes-run lp-spare-timing lp-spare-timing-fault || status=1; \
	$(LP_MAKE) final-equivalence || status=1; \
	exit $$status

# CI: the function checks, then the flow through global placement, spares and stitching with its
# checks, equivalence and early sign-off, the count of delay-line advances and the owner-flag
# lookups
lp-ci-flow: lp-src
	+$(LP_MAKE) synth
	+$(MAKE) --no-print-directory $(LP_BUDGETS)
	+$(LP_MAKE) ci-flow SIGNOFF_CONFIG=signoff/$(TOP)_lp.toml

lp-ci: lp-bench lp-ci-flow
	+$(MAKE) --no-print-directory lp-advance-check lp-flags-check
