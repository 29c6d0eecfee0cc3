# The five-antenna derivative dssm_a5: the sources of release 1.4 at ANTENNAS = 5, with the top
# renamed so that one chip library holds both blocks. It builds from a copy in a folder of its
# own, by the project's stage scripts with the derivative's settings read over the project's.
A5_DIR := $(BUILD)/a5
A5_SRC := $(A5_DIR)/src
A5_TOP := dssm_a5
A5_PATCHES ?= a5/rtl.patch a5/bench.patch
A5_RTL := $(patsubst rtl/%,$(A5_SRC)/rtl/%,$(subst rtl/dssm.sv,rtl/$(A5_TOP).sv,$(RTL)))
# The burst window of the idle power check starts about 1,750 cycles before the first egress of
# symbol 1, as at four antennas. Five antennas move that egress from cycle 24,227 to 26,347, and the
# four-antenna window at 22,500 holds no egress.
A5_BURST_START := 24600
A5_MAKE = $(MAKE) --no-print-directory BUILD=$(A5_DIR) TOP=$(A5_TOP) ANTENNAS=5 RTL="$(A5_RTL)" \
	BENCH_LIST=$(A5_SRC)/dssm_tb.f TB_DIR=$(A5_SRC)/tb MODEL_DIR=$(A5_SRC)/model FLOW_SETTINGS=a5/settings.tcl \
	burst_START=$(A5_BURST_START)

.PHONY: a5-src a5-synth a5-sim a5-sim-run a5-bench a5-layout a5-views a5-signoff a5-views-commit a5-ci-flow a5-ci a5-readme-image

# release 1.4's patches, the top file renamed, then the derivative's own patches; a fresh copy on
# every call, since the stages that read it compare content, not dates
a5-src:
	@rm -rf $(A5_SRC).new && mkdir -p $(A5_SRC).new
	@cp -r rtl tb model $(A5_SRC).new/
	@for patch in eco/rtl.patch eco/bench.patch $(R14_PATCHES); do patch -s -p1 -d $(A5_SRC).new < $$patch || exit 1; done
	@mv $(A5_SRC).new/rtl/dssm.sv $(A5_SRC).new/rtl/$(A5_TOP).sv
	@for patch in $(A5_PATCHES); do patch -s -p1 -d $(A5_SRC).new < $$patch || exit 1; done
	@sed 's|^|$(A5_SRC)/|' $(A5_SRC).new/tb/dssm_tb.f > $(A5_SRC).new/dssm_tb.f
	@rm -rf $(A5_SRC) && mv $(A5_SRC).new $(A5_SRC)
	@echo "$(A5_SRC): release 1.4 and $(A5_PATCHES) applied"

a5-synth: a5-src
	+$(A5_MAKE) synth

# one bench run: make a5-sim TEST=compressed. a5-sim-run takes the copy as it stands.
a5-sim: a5-src
	+$(A5_MAKE) sim

a5-sim-run:
	@test -f $(A5_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(A5_SRC)"; exit 1; }
	+$(A5_MAKE) sim

a5-bench: a5-src
	$(SIGNOFF) run signoff/$(A5_TOP).toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(A5_DIR)/signoff-bench

# any target of the project on the derivative's folder, such as make a5-make-scan-check; it takes
# the copy of the sources as it stands
a5-make-%:
	@test -f $(A5_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(A5_SRC)"; exit 1; }
	+$(A5_MAKE) $*

# from the sources to the GDS and the hand-off views
a5-layout: a5-src
	+$(A5_MAKE) final

a5-views: a5-layout
	+$(A5_MAKE) views

# CI: the function checks, then the flow through global placement and stitching with its checks,
# equivalence and early sign-off
a5-ci-flow: a5-src
	+$(A5_MAKE) ci-flow

a5-ci: a5-bench a5-ci-flow

# The whole sign-off of the derivative and the project's own checks on its layout and views. The
# sign-off runs from this make, not from the derivative's, because its fault runs call make in a
# copy of the project and would inherit the derivative's variables.
a5-signoff: a5-views
	$(SIGNOFF) run signoff/$(A5_TOP).toml -j $(THREADS) --out $(A5_DIR)/signoff-full; status=$$?; \
	$(A5_MAKE) final-checks scan-check reset-x-check idle-power sdc-check arc-check domain-check || status=1; \
	exit $$status

# the derivative's routed layout for the README, beside the four-antenna picture
a5-readme-image:
	@test -f $(A5_SRC)/dssm_tb.f || { echo "FAIL: no copy of the sources in $(A5_SRC)"; exit 1; }
	+$(A5_MAKE) readme-image README_IMAGE=doc/images/layout_a5.png

a5-views-commit: a5-views
	@mkdir -p views/1.4
	cp $(addprefix $(A5_DIR)/views/,$(A5_TOP).lef $(A5_TOP)_SS.lib $(A5_TOP)_FF.lib $(A5_TOP)_func.sdc $(A5_TOP)_shift.sdc $(A5_TOP).scandef) views/1.4/
