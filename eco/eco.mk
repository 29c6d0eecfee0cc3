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
	+$(ECO_MAKE) bench-antennas BENCH_ANTENNA_RUNS="$(BENCH_ANTENNA_RUNS) nr_trickle"

# Run nr_trickle on the RTL of release 1.0 with the patched bench, at three, four and five
# antennas. It must fail there with antenna-symbols dropped, since release 1.0 drops the later
# frames of a symbol whose NR REs trickle in; any other failure (an unknown run, a compile
# error) fails this target.
V10_DIR := $(BUILD)/eco-v1.0
V10_RTL := $(patsubst rtl/%,$(V10_DIR)/src/rtl/%,$(RTL))
eco-trickle-v1.0:
	+$(MAKE) --no-print-directory eco-src ECO_DIR=$(V10_DIR) ECO_PATCHES=eco/bench.patch
	@mkdir -p $(V10_DIR)/sim
	@status=0; for count in 3 4 5; do \
		log=$(V10_DIR)/sim/nr_trickle_$$count.log; \
		$(call rtl_sim_define,$(V10_DIR)/src/dssm_tb.f,dssm_tb,$(SEED),BENCH_ANTENNAS=$$count,+test=nr_trickle +period_ns=0.8888) \
			> $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log; then echo "FAIL: nr_trickle passed on release 1.0 at $$count antennas"; status=1; \
		elif grep -q '^FIGURE dropped_antenna_symbols [1-9]' $$log; then \
			echo "nr_trickle failed on release 1.0 at $$count antennas, as it must: $$(grep '^FIGURE dropped_antenna_symbols' $$log)"; \
		else echo "FAIL: nr_trickle failed on release 1.0 at $$count antennas without a dropped antenna-symbol"; \
			grep -m 3 -E 'ERROR|rror' $$log; status=1; fi; \
	done; exit $$status

# CI on the patched copy: the sign-off command's function checks under the configuration of
# release 1.1, the bench at three and five antennas, and nr_trickle failing on release 1.0
.PHONY: eco-ci eco-bench
eco-bench: eco-src
	$(SIGNOFF) run signoff/$(TOP)_nr_trickle.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(ECO_DIR)/signoff-bench

eco-ci: eco-bench eco-bench-antennas eco-trickle-v1.0
