# Owner-flag lookups of release 1.3, checked by lp/flags_monitor.sv against the grid writes:
# one lookup for each grid word, five cycles before it, and none at other times. The bench cannot
# see a lookup in an idle cycle, because it repeats the last offset and changes no port or grid
# word, which is why control mutant 92 of the sign-off survives the bench.
FLAGS_DIR := $(BUILD)/lp-flags
FLAGS_MONITOR := lp/flags_monitor.sv
FLAGS_RUNS ?= workload nr_late contract_breach nr_trickle
FLAGS_THREADS ?= 2

.PHONY: lp-flags-check lp-flags-check-fault

# the runs of one copy (folder, log prefix), then their verdict
define flags_runs
	sed 's|^|$(1)/|' $(1)/tb/dssm_tb.f > $(1)/flags.f && echo $(FLAGS_MONITOR) >> $(1)/flags.f; \
	verdict=0; for run in $(FLAGS_RUNS); do \
		$(call rtl_sim,$(1)/flags.f,dssm_tb,$(SEED),+test=$$run +period_ns=0.8888) > $(2)_$$run.log 2>&1; status=$$?; \
		echo "$$run: exit $$status, $$(grep -E '^BENCH (PASS|FAIL)' $(2)_$$run.log | tail -1), $$(grep -E '^(PASS|FAIL): owner flags' $(2)_$$run.log | tail -1)"; \
		[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)_$$run.log || bench=1; \
		grep -q '^PASS: owner flags' $(2)_$$run.log || verdict=1; \
	done
endef

lp-flags-check: RTL = $(patsubst rtl/%,$(FLAGS_DIR)/src/rtl/%,$(ADVANCE_RTL_FILES))
lp-flags-check: SIM_THREADS = $(FLAGS_THREADS)
lp-flags-check: lp-advance-src
	@rm -rf $(FLAGS_DIR) && mkdir -p $(FLAGS_DIR) && cp -r $(ADVANCE_SRC) $(FLAGS_DIR)/src
	@bench=0; $(call flags_runs,$(FLAGS_DIR)/src,$(FLAGS_DIR)/clean); \
	[ $$bench -eq 0 ] || { echo "FAIL: a bench run failed"; exit 1; }; \
	[ $$verdict -eq 0 ] || { echo "FAIL: owner-flag lookups in $(FLAGS_DIR)"; exit 1; }; \
	echo "PASS: owner flags looked up once for each grid word in $(words $(FLAGS_RUNS)) runs"

# survivor 92 planted by hand: the lookup enable held by every cycle that is not inverse
lp-flags-check-fault: RTL = $(patsubst rtl/%,$(FLAGS_DIR)/fault/rtl/%,$(ADVANCE_RTL_FILES))
lp-flags-check-fault: SIM_THREADS = $(FLAGS_THREADS)
lp-flags-check-fault: lp-advance-src
	@rm -rf $(FLAGS_DIR)/fault && mkdir -p $(FLAGS_DIR) && cp -r $(ADVANCE_SRC) $(FLAGS_DIR)/fault
	@sed -i 's/assign flags_valid = stage_valid & ~inverse;/assign flags_valid = 1'"'"'b1 \& ~inverse;/' $(FLAGS_DIR)/fault/rtl/sequencer_output.sv
	@grep -q "assign flags_valid = 1'b1 & ~inverse;" $(FLAGS_DIR)/fault/rtl/sequencer_output.sv \
		|| { echo "FAIL: no lookup enable to plant the fault in"; exit 1; }
	@bench=0; $(call flags_runs,$(FLAGS_DIR)/fault,$(FLAGS_DIR)/fault); \
	[ $$bench -eq 0 ] || { echo "FAIL: the bench failed on the fault, so the check was not needed"; exit 1; }; \
	[ $$verdict -ne 0 ] || { echo "FAIL: the owner-flag check passed with survivor 92 planted"; exit 1; }; \
	echo "the owner-flag check failed with survivor 92 planted and the bench passing, as it must"
