# synthesis, layout and equivalence tools

SYNTH := gatesyn
PNR_HOOKS := tools/pnr_hooks.tcl
PNR := PNR_HOOKS=$(PNR_HOOKS) laypnr -exit -no_splash -threads $(THREADS)
EQUIV := eqcheck
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | tail -1; eqcheck --version 2>&1 | head -1)

# synthesis at the slow corner, with the sources, top, parameter and folder in the environment
synthesize = $(SYNTH) tools/synth.tcl

# equivalence of the stitched netlist with the RTL, in functional mode with scan_en held at 0.
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(sort $(wildcard /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2* /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*))
EQUIV_MACRO_LIBS = $(foreach macro,fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,/opt/orfs/flow/platforms/asap7/lib/NLDM/$(macro).lib)

define equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G ANTENNAS=$(ANTENNAS) $(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/ref.findings $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	tclsh tools/drop_port.tcl $(1) scan_out $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'\''$(lib)'\'',)|; s|,\]|]|' \
		-e 's|@TOP@|$(TOP)|g; s|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef

# The registers whose next state differs between two synthesized netlists (old, new, folder, list):
# an equivalence run with the registers paired by name, whose failing compare points they are.
define changed_registers
	@rm -rf $(3) && mkdir -p $(3)/in
	cp $(1) $(3)/in/old.v
	cp $(2) $(3)/in/new.v
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'\''$(lib)'\'',)|; s|,\]|]|' \
		-e 's|@TOP@|$(TOP)|g; s|@THREADS@|$(THREADS)|' tools/register_changes.yaml > $(3)/job.yaml
	echo 'search: points' >> $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
		python3 $(CURDIR)/tools/register_changes.py report.json $$? > $(CURDIR)/$(4).new
	mv $(4).new $(4)
	@echo "$$(wc -l < $(4)) registers changed: $$(paste -sd' ' $(4))"
endef

# The same where registers were replaced or added (old, new, folder, table of renames and
# reasons): renamed registers are compared as pairs, and every other register or clock gate
# without a partner is cut into a free input of both netlists. The clock gates whose enable
# differs are listed apart, and every difference must have its reason in the table.
define paired_register_changes
	@test -f $(1) || { echo "FAIL: no netlist $(1)"; exit 1; }
	@test -f $(2) || { echo "FAIL: no netlist $(2)"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)/in
	@python3 tools/register_pairs.py cut $(1) $(2) $(3)/in $(4)
	@sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'\''$(lib)'\'',)|; s|,\]|]|' \
		-e 's|@TOP@|$(TOP)|g; s|@THREADS@|$(THREADS)|' tools/register_changes.yaml > $(3)/job.yaml
	@echo 'search: points' >> $(3)/job.yaml
	@cd "$$(realpath $(3))" && { $(EQUIV) --config job.yaml > equiv.log 2>&1; echo $$? > equiv.status; }; \
		tail -1 equiv.log | sed 's/.*\] //'
	@cd "$$(realpath $(3))" && python3 $(CURDIR)/tools/register_pairs.py split report.json in/new.v \
		&& python3 $(CURDIR)/tools/register_changes.py report_registers.json $$(cat equiv.status) > registers.txt \
		&& python3 $(CURDIR)/tools/register_pairs.py report . $(CURDIR)/$(4)
endef

.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr eqcheck $(SIM); do command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done

# gate-level simulation in four states, with the PDK's cell models and without timing.
# The cell models go in as libraries, ahead of the macro models, the netlist and the benches.
SIM := poppy
SIM_THREADS ?= 4
gate_file_list = printf '%s\n' $(addprefix -v ,$(CELL_MODEL_FILES)) $(1) > $(2)
gate_sim = $(SIM) sim -f $(1) -nospecify --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)
# the same, writing the activity of every net below one scope as SAIF (file list, top, seed, SAIF, scope, plusargs)
gate_sim_activity = $(SIM) sim -f $(1) -nospecify --top $(2) --seed $(3) --threads $(SIM_THREADS) --activity $(4) --activity-scope $(5) $(6)

# RTL simulation and elaboration in four states, with our own models of the clock gate and macros
rtl_sim = $(SIM) sim $(RTL) -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)
# the same with a macro NAME=VALUE defined for the bench
rtl_sim_define = $(SIM) sim $(RTL) -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) -D $(4) $(5)
rtl_elaborate = $(SIM) elab $(RTL) tb/cells/*.sv tb/macros/*.sv --top $(TOP) -G ANTENNAS=$(1)
model_sim = $(SIM) sim model/dssm_model_pkg.sv model/model_check_tb.sv --top model_check_tb --seed 1 --threads $(SIM_THREADS)
