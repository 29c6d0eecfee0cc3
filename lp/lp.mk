# Release 1.3 (dssm_lp): a new layout of the four-antenna block with release 1.1's function and
# less power in the workload, a drop-in for release 1.1. The power changes to the RTL are patches
# in lp/ applied over release 1.1's patches to a copy of the sources, built in a folder of its own.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES ?= $(sort $(wildcard lp/rtl*.patch)) $(wildcard lp/bench.patch)
LP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL="$(LP_RTL)" BENCH_LIST=$(LP_SRC)/dssm_tb.f \
	TB_DIR=$(LP_SRC)/tb MODEL_DIR=$(LP_SRC)/model FLOW_SETTINGS=lp/settings.tcl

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
