# The registers whose next state differs between release 1.1's synthesized netlist and release
# 1.3's, each with its reason from lp/register_changes.txt. The head and push registers of the
# addressed delay lines are paired with the two ends of the shift register that they replace.
LP_CHANGES_DIR ?= $(BUILD)/lp-rtl/changes

.PHONY: lp-register-changes lp-register-changes-run

lp-register-changes: lp-synth
	+@$(MAKE) --no-print-directory lp-register-changes-run

# on the two netlists as they stand
lp-register-changes-run:
	$(call paired_register_changes,$(ECO_DIR)/synth/$(TOP).v,$(LP_DIR)/synth/$(TOP).v,$(LP_CHANGES_DIR),lp/register_changes.txt)
