# Calypso-KVC: synthesis and layout of kv_core and of the top, calypso_kvc

RTL_DIR ?= rtl
.DEFAULT_GOAL := all
BUILD_DIR ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MEMORIES := fakeram7_64x256 fakeram7_128x64 fakeram7_256x32
MACRO_LIBS := $(foreach m,$(MEMORIES),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MEMORIES),$(LEF_DIR)/$(m).lef)

RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv))
KV := $(BUILD_DIR)/kv_core
TOP := $(BUILD_DIR)/calypso_kvc

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: all synth floorplan pdn place cts route final eco gds abstract images check check-kv_core check-calypso_kvc clean
.DELETE_ON_ERROR:

all: place images check

export PLATFORM_DIR TECH_LEF BUILD_DIR

# synthesis
synth: $(KV)/synth.v $(TOP)/synth.v

$(KV)/synth.v: $(RTL_FILES) constraints/kv_core.common.sdc constraints/kv_core.flow.sdc constraints/grade.tcl \
		constraints/kv_core_1g2.layout_budgets.sdc constraints/kv_core.layout_min_budgets.sdc tools/synth.tcl
	@$(call synthesize,kv_core,$(KV),constraints/kv_core.flow.sdc,$(RTL_FILES),)

$(TOP)/synth.v: $(RTL_FILES) constraints/calypso_kvc.common.sdc constraints/calypso_kvc.flow.sdc constraints/grade.tcl \
		constraints/layout_reference.tcl tools/synth.tcl
	@$(call synthesize,calypso_kvc,$(TOP),constraints/calypso_kvc.flow.sdc,$(RTL_FILES),kv_core)

# layout stages, each from the database of the one before
KV_ENV = LEVEL=kv_core LEVEL_DIR=$(KV) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" SDC_FILE=constraints/kv_core.flow.sdc
TOP_ENV = LEVEL=calypso_kvc LEVEL_DIR=$(TOP) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(KV)/kv_core.lef" \
	LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ss.lib" SDC_FILE=constraints/calypso_kvc.flow.sdc
FLOW_COMMON := flow/setup.tcl flow/save.tcl
# the stages after the tree repair hold at the fast corner too
KV_FAST = FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)"
TOP_FAST = FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS) $(KV)/kv_core_ff.lib"
OUTLINE := flow/outline.tcl $(KV)/synth.v $(TOP)/synth.v

floorplan: $(KV)/2_floorplan.odb $(TOP)/2_floorplan.odb
pdn: $(KV)/3_pdn.odb $(TOP)/3_pdn.odb
place: $(KV)/4_place.odb $(TOP)/4_place.odb abstract
cts: $(KV)/5_cts.odb $(TOP)/5_cts.odb
route: $(KV)/6_route.odb $(TOP)/6_route.odb
final: $(KV)/7_final.odb $(TOP)/7_final.odb
eco: $(KV)/8_eco.odb $(TOP)/8_eco.odb
gds: $(KV)/8_eco.gds $(TOP)/8_eco.gds
abstract: $(KV)/kv_core.lef $(KV)/kv_core_ss.lib $(KV)/kv_core_tt.lib $(KV)/kv_core_ff.lib

$(KV)/2_floorplan.odb: $(OUTLINE) flow/kv_core/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/2_floorplan.log,flow/kv_core/floorplan.tcl,$(KV_ENV) NETLIST=$(KV)/synth.v)

$(KV)/3_pdn.odb: $(KV)/2_floorplan.odb flow/kv_core/pdn.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/3_pdn.log,flow/kv_core/pdn.tcl,$(KV_ENV) STAGE_IN=$<)

$(KV)/4_place.odb: $(KV)/3_pdn.odb flow/kv_core/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/4_place.log,flow/kv_core/place.tcl,$(KV_ENV) STAGE_IN=$<)

$(KV)/5_cts.odb: $(KV)/4_place.odb flow/cts.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/5_cts.log,flow/cts.tcl,$(KV_ENV) $(KV_FAST) STAGE_IN=$< CTS_ARGS="$(CTS_ARGS)")

$(KV)/6_route.odb: $(KV)/5_cts.odb flow/route.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/6_route.log,flow/route.tcl,$(KV_ENV) $(KV_FAST) STAGE_IN=$<)

$(KV)/7_final.odb: $(KV)/6_route.odb flow/final.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/7_final.log,flow/final.tcl,$(KV_ENV) $(KV_FAST) STAGE_IN=$<)

$(KV)/7_final.def: $(KV)/7_final.odb ;

# ECO on the routed database
$(KV)/8_eco.odb: $(KV)/7_final.odb flow/eco.tcl flow/port_buffers.tcl flow/vt_recover.tcl tools/layout_hooks.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/8_eco.log,flow/eco.tcl,$(KV_ENV) $(KV_FAST) STAGE_IN=$<)

$(KV)/8_eco.def: $(KV)/8_eco.odb ;

# The memories have no layout in the kit; they stay empty cells in the GDS, as black boxes.
$(KV)/8_eco.gds: $(KV)/8_eco.def flow/stream.py
	@$(call stream,$<,kv_core,$(MACRO_LEFS),,fakeram7_.*,$@)

# kv_core's views from its routed database: each corner's Liberty in a session of its own, so that no corner
# takes another's delays
$(KV)/kv_core.lef: $(KV)/8_eco.odb flow/abstract.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/abstract_lef.log,flow/abstract.tcl,$(KV_ENV) STAGE_IN=$< VIEW=lef)

$(KV)/kv_core_ss.lib: $(KV)/8_eco.odb flow/abstract.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/abstract_ss.log,flow/abstract.tcl,$(KV_ENV) STAGE_IN=$< VIEW=ss)

$(KV)/kv_core_clock.tcl: $(KV)/kv_core_ss.lib ;

$(KV)/kv_core_tt.lib: $(KV)/8_eco.odb flow/abstract.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/abstract_tt.log,flow/abstract.tcl,$(KV_ENV) STAGE_IN=$< VIEW=tt LIB_FILES="$(TYPICAL_LIBS) $(MACRO_LIBS)")

$(KV)/kv_core_ff.lib: $(KV)/8_eco.odb flow/abstract.tcl $(FLOW_COMMON)
	@$(call layout,$(KV)/abstract_ff.log,flow/abstract.tcl,$(KV_ENV) STAGE_IN=$< VIEW=ff LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)")

$(TOP)/2_floorplan.odb: $(OUTLINE) $(KV)/kv_core.lef $(KV)/kv_core_ss.lib flow/calypso_kvc/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	@$(call layout,$(TOP)/2_floorplan.log,flow/calypso_kvc/floorplan.tcl,$(TOP_ENV) NETLIST=$(TOP)/synth.v)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/calypso_kvc/pdn.tcl $(FLOW_COMMON)
	@$(call layout,$(TOP)/3_pdn.log,flow/calypso_kvc/pdn.tcl,$(TOP_ENV) STAGE_IN=$<)

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb flow/calypso_kvc/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	@$(call layout,$(TOP)/4_place.log,flow/calypso_kvc/place.tcl,$(TOP_ENV) STAGE_IN=$<)

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(KV)/kv_core_ff.lib $(KV)/kv_core_clock.tcl flow/cts.tcl $(FLOW_COMMON)
	@$(call layout,$(TOP)/5_cts.log,flow/cts.tcl,$(TOP_ENV) $(TOP_FAST) STAGE_IN=$< CTS_ARGS="$(CTS_ARGS)")

$(TOP)/6_route.odb: $(TOP)/5_cts.odb flow/route.tcl $(FLOW_COMMON)
	@$(call layout,$(TOP)/6_route.log,flow/route.tcl,$(TOP_ENV) $(TOP_FAST) STAGE_IN=$<)

$(TOP)/7_final.odb: $(TOP)/6_route.odb flow/final.tcl $(FLOW_COMMON)
	@$(call layout,$(TOP)/7_final.log,flow/final.tcl,$(TOP_ENV) $(TOP_FAST) STAGE_IN=$<)

$(TOP)/7_final.def: $(TOP)/7_final.odb ;

$(TOP)/8_eco.odb: $(TOP)/7_final.odb flow/eco.tcl flow/port_buffers.tcl flow/vt_recover.tcl tools/layout_hooks.tcl $(FLOW_COMMON)
	@$(call layout,$(TOP)/8_eco.log,flow/eco.tcl,$(TOP_ENV) $(TOP_FAST) STAGE_IN=$<)

$(TOP)/8_eco.def: $(TOP)/8_eco.odb ;

$(TOP)/8_eco.gds: $(TOP)/8_eco.def $(KV)/8_eco.gds flow/stream.py
	@$(call stream,$<,calypso_kvc,$(MACRO_LEFS) $(KV)/kv_core.lef,$(KV)/8_eco.gds,fakeram7_.*,$@)

# GDS merge: $(call stream,DEF,TOP,MACRO_LEFS,BLOCK_GDS,EMPTY_CELLS,GDS)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = echo "stream $(2)" && klayout -zz -rd platform=$(PLATFORM_DIR) -rd design=$(1) -rd top=$(2) \
	-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(3))" -rd cells="$(CELL_GDS) $(4)" -rd empty="$(5)" -rd out=$(6) \
	-r flow/stream.py > $(basename $(6))_stream.log 2>&1 || { tail -20 $(basename $(6))_stream.log; exit 1; }

# pictures and the floorplan check
images: $(KV)/kv_core.png $(TOP)/calypso_kvc.png

picture = echo "picture $(notdir $(1))" && QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(1) LEVEL=$(notdir $(1)) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(2)" \
	openroad -no_splash -exit -log $(1)/image.log flow/image.tcl > /dev/null

$(KV)/kv_core.png: $(KV)/4_place.odb flow/image.tcl
	@$(call picture,$(KV),$(MACRO_LEFS))

$(TOP)/calypso_kvc.png: $(TOP)/4_place.odb $(KV)/kv_core.lef flow/image.tcl
	@$(call picture,$(TOP),$(MACRO_LEFS) $(KV)/kv_core.lef)

check: check-kv_core check-calypso_kvc

check-kv_core: $(KV)/4_place.odb flow/check_floorplan.tcl
	@$(call layout,$(KV)/check.log,flow/check_floorplan.tcl,$(KV_ENV) STAGE_IN=$(KV)/4_place.odb)
	@tail -1 $(KV)/check.log

check-calypso_kvc: $(TOP)/4_place.odb flow/check_floorplan.tcl
	@$(call layout,$(TOP)/check.log,flow/check_floorplan.tcl,$(TOP_ENV) STAGE_IN=$(TOP)/4_place.odb)
	@tail -1 $(TOP)/check.log

clean:
	rm -rf $(KV) $(TOP)
