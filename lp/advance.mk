# Delay-line advances of release 1.3 in the workload, counted by lp/advance_monitor.sv against
# the frame window's table. The bench cannot see a window that stays open, because the outputs
# stay right and only the power changes.
ADVANCE_DIR := $(BUILD)/lp-advance
ADVANCE_SRC := $(ADVANCE_DIR)/src
ADVANCE_FAULT_SRC := $(ADVANCE_DIR)/fault
ADVANCE_MONITOR := lp/advance_monitor.sv
ADVANCE_THREADS ?= 2
ADVANCE_RTL_FILES := $(RTL)

# stage whose window the fault run holds open, 1 to 8
ADVANCE_FAULT_STAGE ?= 4
ADVANCE_FAULT_DELAY := $(word $(ADVANCE_FAULT_STAGE),512 256 128 64 32 16 8 4)
ADVANCE_FAULT_FILE := $(ADVANCE_FAULT_SRC)/rtl/fft_stage_$(if $(filter 1 3 5 7,$(ADVANCE_FAULT_STAGE)),odd,even).sv

.PHONY: lp-advance-src lp-advance-check lp-advance-check-fault

# The copy of build/lp/src is compared with a fresh application of the patches, so that a
# stale copy fails instead of checking old RTL.
lp-advance-src:
	@test -f $(LP_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(LP_SRC), run make lp-src"; exit 1; }
	@rm -rf $(ADVANCE_DIR)/patched $(ADVANCE_SRC) && mkdir -p $(ADVANCE_DIR)/patched
	@cp -r rtl tb model $(ADVANCE_DIR)/patched/
	@for patch in eco/rtl.patch eco/bench.patch $(LP_PATCHES); do patch -s -p1 -d $(ADVANCE_DIR)/patched < $$patch || exit 1; done
	@for part in rtl tb model; do diff -rq $(ADVANCE_DIR)/patched/$$part $(LP_SRC)/$$part > /dev/null \
		|| { echo "FAIL: $(LP_SRC)/$$part differs from release 1.1 with $(strip $(LP_PATCHES)), run make lp-src"; exit 1; }; done
	@cp -r $(LP_SRC) $(ADVANCE_SRC)
	@rm -rf $(ADVANCE_DIR)/patched

# file list of one copy with the monitor last
advance_list = sed 's|^|$(1)/|' $(1)/tb/dssm_tb.f > $(1)/advance.f && echo $(ADVANCE_MONITOR) >> $(1)/advance.f

# the workload run on one copy (folder, log), then its verdict
define advance_run
	start=$$(date +%s); \
	$(call rtl_sim,$(1)/advance.f,dssm_tb,$(SEED),+test=workload +period_ns=0.8888) > $(2) 2>&1; status=$$?; \
	grep -E '^(advance|PASS|FAIL)' $(2); \
	echo "workload with the advance monitor on $(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	verdict=0; \
	[ $$status -eq 0 ] || { echo "FAIL: the workload run ended with exit $$status"; verdict=1; }; \
	grep -q '^BENCH PASS' $(2) || { echo "FAIL: the workload run did not pass the bench, see $(2)"; verdict=1; }; \
	[ $$(grep -c '^advance stage' $(2)) -eq 10 ] || { echo "FAIL: no counts of all 10 stages in $(2)"; verdict=1; }; \
	grep -q '^PASS: delay-line advances' $(2) || verdict=1; \
	! grep -q '^FAIL' $(2) || verdict=1
endef

lp-advance-check: RTL = $(patsubst rtl/%,$(ADVANCE_SRC)/rtl/%,$(ADVANCE_RTL_FILES))
lp-advance-check: SIM_THREADS = $(ADVANCE_THREADS)
lp-advance-check: lp-advance-src
	@$(call advance_list,$(ADVANCE_SRC))
	@$(call advance_run,$(ADVANCE_SRC),$(ADVANCE_DIR)/workload.log); exit $$verdict

# The same on a copy whose window term is forced to 1 at one stage. The bench must still pass,
# and the check must fail on that stage.
lp-advance-check-fault: RTL = $(patsubst rtl/%,$(ADVANCE_FAULT_SRC)/rtl/%,$(ADVANCE_RTL_FILES))
lp-advance-check-fault: SIM_THREADS = $(ADVANCE_THREADS)
lp-advance-check-fault: lp-advance-src
	@test -n "$(ADVANCE_FAULT_DELAY)" || { echo "FAIL: ADVANCE_FAULT_STAGE must be 1 to 8"; exit 1; }
	@rm -rf $(ADVANCE_FAULT_SRC) && cp -r $(ADVANCE_SRC) $(ADVANCE_FAULT_SRC)
	@sed -i 's/assign delay_advance = valid_q & needed_q;/assign delay_advance = valid_q \& (needed_q | DELAY == $(ADVANCE_FAULT_DELAY));/' $(ADVANCE_FAULT_FILE)
	@grep -q 'needed_q | DELAY == $(ADVANCE_FAULT_DELAY))' $(ADVANCE_FAULT_FILE) \
		|| { echo "FAIL: no window term to hold open in $(ADVANCE_FAULT_FILE)"; exit 1; }
	@echo "fault: window of stage $(ADVANCE_FAULT_STAGE) (delay $(ADVANCE_FAULT_DELAY)) held open in $(ADVANCE_FAULT_FILE)"
	@$(call advance_list,$(ADVANCE_FAULT_SRC))
	@$(call advance_run,$(ADVANCE_FAULT_SRC),$(ADVANCE_DIR)/workload_fault.log); \
	if [ $$verdict -eq 0 ]; then echo "FAIL: the advance check passed with the window of stage $(ADVANCE_FAULT_STAGE) held open"; exit 1; fi; \
	grep -q '^BENCH PASS' $(ADVANCE_DIR)/workload_fault.log || { echo "FAIL: the bench failed on the fault, so the check was not needed"; exit 1; }; \
	grep -qE '^FAIL: stage $(ADVANCE_FAULT_STAGE)[ :]' $(ADVANCE_DIR)/workload_fault.log \
		|| { echo "FAIL: the check failed on the fault but not at stage $(ADVANCE_FAULT_STAGE)"; exit 1; }; \
	! grep -E '^FAIL: stage' $(ADVANCE_DIR)/workload_fault.log | grep -qvE '^FAIL: stage $(ADVANCE_FAULT_STAGE)[ :]' \
		|| { echo "FAIL: the fault at stage $(ADVANCE_FAULT_STAGE) failed other stages too"; exit 1; }; \
	echo "the advance check failed at stage $(ADVANCE_FAULT_STAGE) with the bench passing, as it must"
