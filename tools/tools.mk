# Tool commands of the flow. Nothing outside this folder names them.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Cells that synthesis must not use: the platform's bars (pin access), scan flops and clock gates (scan is
# swapped in after the floorplan), and flops without a scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# The tree builder spends skew on setup unless bounded; its slew aim is at the slow corner, which leaves the
# typical corner's clock pins under 60 ps.
CTS_ARGS = -max_skew 30 -max_slew 60

# synthesis of one level: $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,BLACKBOXES)
synthesize = echo "synthesis $(1)" && mkdir -p $(2) && \
	TOP=$(1) SYNTH_DIR=$(2) SDC_FILE=$(3) RTL_FILES="$(4)" BLACKBOXES="$(5)" RTL_INCLUDE=$(RTL_DIR) \
	LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# one step of the layout, a Tcl script under flow/: $(call layout,LOG,SCRIPT,ENVIRONMENT)
layout = echo "$(basename $(notdir $(1))) $(notdir $(patsubst %/,%,$(dir $(1))))" && \
	$(3) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -no_splash -threads $(THREADS) -exit -log $(1) $(2) > /dev/null 2>&1 || { tail -30 $(1); exit 1; }

# Equivalence of kv_core in three proofs: the RTL against the synthesized netlist, guided by synthesis's
# stages, then that netlist against the placed one, register by register, with the pulse rule off and again
# with it on. scan_en is held low, and the placement proofs leave out the scan outputs, which the layout drives
# and the RTL ties low. On the placed netlist itself the pulse rule stops at a scan flop's data pin
# (INCONCLUSIVE: control-hazard at REG:data), because the checker reads the chain through the flop's scan mux
# and does not use the held scan_en there. The pulse proof therefore runs on a copy whose scan flops take SI
# from their own D, with controls: plain. eqcheck takes no path through a symbolic link and no input in its
# working folder.
EQ_DIR = $(or $(realpath $(KV)),$(error $(KV) is missing))/equivalence
comma := ,
EQ_LIBS = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIBS) $(MACRO_LIBS)))]
EQ_COMMON = verilog_design1_top: kv_core\nverilog_design2_top: kv_core\nliberty_files: $(EQ_LIBS)\nclock: [clk]\nconstants: {scan_en: 0}\nthreads: $(THREADS)\nbudget_wall_s: 1500\n

.PHONY: equivalence
equivalence: $(KV)/equivalence/rtl.pass $(KV)/equivalence/layout.pass $(KV)/equivalence/pulse.pass

$(KV)/equivalence/rtl.pass: $(KV)/synth.v $(RTL_FILES)
	@echo "equivalence kv_core: RTL against synthesis"
	@mkdir -p $(EQ_DIR)/in && cp $(KV)/synth.v $(EQ_DIR)/in/synth.v
	@$(GATESYN) ref --top kv_core $(patsubst %,--lib %,$(SLOW_LIBS) $(MACRO_LIBS)) -I $(RTL_DIR) \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	@printf "input_paths:\n  - [in/ref.v, in/ref.v.boxes]\n  - [in/synth.v, in/ref.v.boxes]\n$(EQ_COMMON)mode: replace\ngolden_x: dont_care\ncoarse_cells: true\nhints: [$(realpath $(KV))/stages]\nlog_file: rtl.eq.log\n" > $(EQ_DIR)/rtl.yaml
	@cd $(EQ_DIR) && $(EQCHECK) --config rtl.yaml > rtl.log 2>&1 || { tail -5 rtl.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(EQ_DIR)/rtl.log && touch $@

$(KV)/equivalence/layout.pass: $(KV)/synth.v $(KV)/4_place.odb flow/strip_scan_out.tcl
	@echo "equivalence kv_core: synthesis against placement"
	@mkdir -p $(EQ_DIR)/in
	@$(call layout,$(EQ_DIR)/strip_synth.log,flow/strip_scan_out.tcl,$(KV_ENV) SDC_FILE= NETLIST=$(KV)/synth.v NETLIST_OUT=$(EQ_DIR)/in/golden.v)
	@$(call layout,$(EQ_DIR)/strip_place.log,flow/strip_scan_out.tcl,$(KV_ENV) SDC_FILE= STAGE_IN=$(KV)/4_place.odb NETLIST_OUT=$(EQ_DIR)/in/placed.v)
	@printf "input_paths: [in/golden.v, in/placed.v]\n$(EQ_COMMON)registers: paired\nignored_cells: [TAPCELL_ASAP7_75t_R]\ncontrol_rule: off\nlog_file: layout.eq.log\n" > $(EQ_DIR)/layout.yaml
	@cd $(EQ_DIR) && $(EQCHECK) --config layout.yaml > layout.log 2>&1 || { tail -5 layout.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(EQ_DIR)/layout.log && touch $@

$(KV)/equivalence/pulse.pass: $(KV)/equivalence/layout.pass
	@echo "equivalence kv_core: synthesis against placement, pulses judged"
	@$(call layout,$(EQ_DIR)/strip_pulse.log,flow/strip_scan_out.tcl,$(KV_ENV) SDC_FILE= STAGE_IN=$(KV)/4_place.odb SCAN_IN_FROM_D=1 NETLIST_OUT=$(EQ_DIR)/in/placed_scan_in_d.v)
	@printf "input_paths: [in/golden.v, in/placed_scan_in_d.v]\n$(EQ_COMMON)registers: paired\nignored_cells: [TAPCELL_ASAP7_75t_R]\ncontrol_rule: on\ncontrols: plain\nlog_file: pulse.eq.log\n" > $(EQ_DIR)/pulse.yaml
	@cd $(EQ_DIR) && $(EQCHECK) --config pulse.yaml > pulse.log 2>&1 || { tail -5 pulse.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(EQ_DIR)/pulse.log && touch $@

# ---------------------------------------------------------------------------------------------------------
# Simulation for the checks under tests/ (mk/checks.mk). The scripts there compose a run as
#   $(SIM) [$(SIM_GATES)] [$(SIM_KNOWN_CELLS)] $(SIM_FILES) LIST.f $(SIM_TOP) TOP +PLUSARGS
# and read its log; they name no simulator or option themselves.
POPPY ?= poppy
SIM_THREADS ?= 3
SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_GATES = -nospecify
SIM_FILES = -f
SIM_TOP = --top
# flops and latches of the kit's models start from a seeded random value instead of unknown
SIM_KNOWN_CELLS = -initreg random:1
SIM_ENV = SIM="$(SIM)" SIM_GATES="$(SIM_GATES)" SIM_FILES="$(SIM_FILES)" SIM_TOP="$(SIM_TOP)" \
	SIM_KNOWN_CELLS="$(SIM_KNOWN_CELLS)"
