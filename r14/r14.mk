# Release 1.4 of dssm: the sources of release 1.1 with the NR deadline and section order repairs,
# laid out from the sources by the project's stage scripts in a folder of its own, in release
# 1.1's core and pins.
R14_DIR := $(BUILD)/r14
R14_SRC := $(R14_DIR)/src
R14_PATCHES ?= r14/rtl.patch r14/bench.patch
R14_RTL := $(patsubst rtl/%,$(R14_SRC)/rtl/%,$(RTL))
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_DIR) RTL="$(R14_RTL)" BENCH_LIST=$(R14_SRC)/dssm_tb.f \
	TB_DIR=$(R14_SRC)/tb MODEL_DIR=$(R14_SRC)/model FLOW_SETTINGS=r14/settings.tcl

.PHONY: r14-src r14-synth r14-sim r14-sim-run r14-bench r14-bench-antennas r14-v1.1 r14-layout r14-views \
	r14-signoff r14-views-commit r14-ci-flow r14-ci r14-readme-image

# release 1.1's patches, then the repairs; a fresh copy on every call, since the stages that read
# it compare content, not dates
r14-src:
	@rm -rf $(R14_SRC).new && mkdir -p $(R14_SRC).new
	@cp -r rtl tb model $(R14_SRC).new/
	@for patch in eco/rtl.patch eco/bench.patch $(R14_PATCHES); do patch -s -p1 -d $(R14_SRC).new < $$patch || exit 1; done
	@sed 's|^|$(R14_SRC)/|' $(R14_SRC).new/tb/dssm_tb.f > $(R14_SRC).new/dssm_tb.f
	@rm -rf $(R14_SRC) && mv $(R14_SRC).new $(R14_SRC)
	@echo "$(R14_SRC): release 1.1 and $(R14_PATCHES) applied"

r14-synth: r14-src
	+$(R14_MAKE) synth

# one bench run: make r14-sim TEST=nr_pause. r14-sim-run takes the copy as it stands.
r14-sim: r14-src
	+$(R14_MAKE) sim

r14-sim-run:
	@test -f $(R14_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(R14_SRC)"; exit 1; }
	+$(R14_MAKE) sim

r14-bench: r14-src
	$(SIGNOFF) run signoff/$(TOP)_r14.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(R14_DIR)/signoff-bench

# the bench at three and five antennas, with the runs of releases 1.1 and 1.4 added
R14_RUNS := nr_trickle nr_pause section_order
r14-bench-antennas: r14-src
	+$(R14_MAKE) bench-antennas BENCH_ANTENNA_COUNTS="$(BENCH_ANTENNA_COUNTS)" BENCH_ANTENNA_RUNS="$(BENCH_ANTENNA_RUNS) $(R14_RUNS)"

# The runs of the repairs on the RTL of release 1.1 with release 1.4's bench, at three, four and
# five antennas. Each must fail there: nr_pause by an output past its bound, section_order by its
# counters. Any other failure (an unknown run, a compile error) fails this target.
R11_DIR := $(BUILD)/r14-v1.1
r14-v1.1:
	+$(MAKE) --no-print-directory r14-src R14_SRC=$(R11_DIR)/src R14_PATCHES=r14/bench.patch
	@mkdir -p $(R11_DIR)/sim
	@status=0; for count in 3 4 5; do for run in nr_pause section_order; do \
		log=$(R11_DIR)/sim/$${run}_$$count.log; \
		$(call rtl_sim_define,$(R11_DIR)/src/dssm_tb.f,dssm_tb,$(SEED),BENCH_ANTENNAS=$$count,+test=$$run +period_ns=0.8888) \
			> $$log 2>&1; \
		case $$run in nr_pause) expected='^ERROR.*past its bound';; *) expected='^ERROR.*NR_(FORMAT|STALE)';; esac; \
		if grep -q '^BENCH PASS' $$log; then echo "FAIL: $$run passed on release 1.1 at $$count antennas"; status=1; \
		elif grep -Eq "$$expected" $$log; then \
			echo "$$run failed on release 1.1 at $$count antennas, as it must: $$(grep -Em 1 "$$expected" $$log)"; \
		else echo "FAIL: $$run failed on release 1.1 at $$count antennas, but not as release 1.1 fails"; \
			grep -m 3 -E 'ERROR|rror' $$log; status=1; fi; \
	done; done; exit $$status

# any target of the project on release 1.4's folder, such as make r14-make-scan-check; it takes
# the copy of the sources as it stands
r14-make-%:
	@test -f $(R14_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(R14_SRC)"; exit 1; }
	+$(R14_MAKE) $*

# from the sources to the GDS and the hand-off views
r14-layout: r14-src
	+$(R14_MAKE) final

r14-views: r14-layout
	+$(R14_MAKE) views

# CI: the function checks, then the flow through global placement and stitching with its checks,
# equivalence and early sign-off
r14-ci-flow: r14-src
	+$(R14_MAKE) ci-flow SIGNOFF_CONFIG=signoff/$(TOP)_r14.toml

r14-ci: r14-bench r14-bench-antennas r14-v1.1 r14-ci-flow

# The whole sign-off and the project's own checks on the layout and views. The sign-off runs from
# this make, because its fault runs call make in a copy of the project.
r14-signoff: r14-views
	$(SIGNOFF) run signoff/$(TOP)_r14.toml -j $(THREADS) --out $(R14_DIR)/signoff-full; status=$$?; \
	$(R14_MAKE) final-checks scan-check reset-x-check idle-power sdc-check arc-check domain-check || status=1; \
	exit $$status

r14-readme-image:
	@test -f $(R14_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(R14_SRC)"; exit 1; }
	+$(R14_MAKE) readme-image README_IMAGE=doc/images/layout_r14.png

# the text views of release 1.4, beside those of the earlier releases
r14-views-commit: r14-views
	@mkdir -p views/1.4
	cp $(addprefix $(R14_DIR)/views/,$(COMMITTED_VIEWS)) views/1.4/
