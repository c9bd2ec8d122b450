THREADS ?= 4
BUILD ?= build
export THREADS

include tools/tools.mk

ifeq ($(DESIGN),)

# LEVEL TARGETS
LEVEL_STAGES := synth floorplan pdn scan-swap global-place scan-stitch \
                detail-place place abstract cts global-route detail-route final limits route \
                gds picture congestion-picture layout-picture ci check-floorplan early equiv equiv-final signoff clean

.PHONY: all model ci-engine $(foreach s,$(LEVEL_STAGES),$(s)-engine $(s)-cluster)

all: place-engine abstract-engine $(if $(wildcard flow/npc_cluster.mk rtl/top/npc_cluster.v),place-cluster)

$(addsuffix -engine,$(LEVEL_STAGES)):
	$(MAKE) --no-print-directory DESIGN=npc_engine $(@:-engine=)

$(addsuffix -cluster,$(LEVEL_STAGES)):
	$(MAKE) --no-print-directory DESIGN=npc_cluster $(@:-cluster=)

# The top's bump feed points, kept beside its sign-off configuration.
.PHONY: power-sources-cluster
power-sources-cluster:
	$(MAKE) --no-print-directory DESIGN=npc_cluster power-sources

model:
	$(MAKE) -C model/murphi

-include checks/checks.mk
-include tests/tests.mk

else

LEVEL := $(patsubst npc_%,%,$(DESIGN))
RESULTS := $(BUILD)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_ORDER := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT_ORDER), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SC_LEFS := $(foreach vt,$(VT_ORDER),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

include flow/$(DESIGN).mk

# Macro views come after the cells, because the first Liberty file sets the units.
LIB_FILES_SS := $(call corner_libs,SS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib) $(EXTRA_LIBS_SS)
LIB_FILES_FF := $(call corner_libs,FF) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib) $(EXTRA_LIBS_FF)
LIB_FILES_TT := $(call corner_libs,TT) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib) $(EXTRA_LIBS_TT)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef) $(EXTRA_LEFS)

export DESIGN LEVEL RESULTS REPORTS LOGS PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS \
       LIB_FILES_SS LIB_FILES_FF LIB_FILES_TT VERILOG_FILES SDC_FUNC SDC_SHIFT

# A stage runs again only when the content of its inputs, its settings or its
# command changes. Dates are not used, because a checkout lays every file anew.
export STAMP_SETTINGS := $(foreach v,$(sort $(FLOW_SETTINGS)),$(v)=$($(v)))
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
GLOBAL_PLACE_TCL ?= flow/global_place.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
DETAIL_PLACE_TCL ?= flow/detail_place.tcl
CTS_TCL ?= flow/cts.tcl
GLOBAL_ROUTE_TCL ?= flow/global_route.tcl
DETAIL_ROUTE_TCL ?= flow/detail_route.tcl
FINAL_TCL ?= flow/final.tcl
CI_CHECKS_TCL ?= flow/ci_checks.tcl
COMMON_INPUTS := Makefile tools/tools.mk $(LAYOUT_HOOKS) flow/$(DESIGN).mk flow/common.tcl flow/stamp.sh
stage = flow/stamp.sh $(STAMPS)/$(1) "$(2)" "$(COMMON_INPUTS) $(3)" $(LOGS)/$(1).log

# STAGES
.PHONY: synth floorplan pdn scan-swap global-place scan-stitch detail-place place \
        cts global-route detail-route final limits route gds abstract picture congestion-picture \
        layout-picture ci check-floorplan early equiv equiv-final signoff clean

synth:
	@$(call stage,1_synth,$(RESULTS)/1_synth.v,$(VERILOG_FILES) $(SDC_FUNC) $(SYNTH_INPUTS)) $(SYNTH_CMD)

floorplan: synth
	@$(call stage,2_floorplan,$(RESULTS)/2_floorplan.odb,$(RESULTS)/1_synth.v $(SDC_FUNC) $(FLOORPLAN_TCL) $(FLOORPLAN_INPUTS)) \
	    $(PNR_CMD) $(FLOORPLAN_TCL)

pdn: floorplan
	@$(call stage,3_pdn,$(RESULTS)/3_pdn.odb,$(RESULTS)/2_floorplan.odb $(PDN_TCL)) $(PNR_CMD) $(PDN_TCL)

scan-swap: pdn
	@$(call stage,4_scan_swap,$(RESULTS)/4_scan_swap.odb,$(RESULTS)/3_pdn.odb $(SCAN_SWAP_TCL)) \
	    $(PNR_CMD) $(SCAN_SWAP_TCL)

global-place: scan-swap
	@$(call stage,5_global_place,$(RESULTS)/5_global_place.odb,$(RESULTS)/4_scan_swap.odb $(SDC_FUNC) $(GLOBAL_PLACE_TCL)) \
	    $(PNR_CMD) $(GLOBAL_PLACE_TCL)

scan-stitch: global-place
	@$(call stage,6_scan_stitch,$(RESULTS)/6_scan_stitch.odb $(RESULTS)/6_scan_stitch.def $(RESULTS)/6_scan_stitch.v,$(RESULTS)/5_global_place.odb $(SCAN_STITCH_TCL)) \
	    $(PNR_CMD) $(SCAN_STITCH_TCL)

detail-place: scan-stitch
	@$(call stage,7_detail_place,$(RESULTS)/7_detail_place.odb $(RESULTS)/7_detail_place.def,$(RESULTS)/6_scan_stitch.odb $(SDC_FUNC) $(DETAIL_PLACE_TCL)) \
	    $(PNR_CMD) $(DETAIL_PLACE_TCL)

place: detail-place

# ROUTING
# The stages from the clock tree on run at a thread count of their own, so
# that their results repeat whatever THREADS the caller gives.
ROUTE_THREADS ?= 8
export ROUTE_THREADS

cts: detail-place
	@$(call stage,8_cts,$(RESULTS)/8_cts.odb $(RESULTS)/8_cts.def,$(RESULTS)/7_detail_place.odb $(SDC_FUNC) $(CTS_TCL)) \
	    $(PNR_ROUTE_CMD) $(CTS_TCL)

global-route: cts
	@$(call stage,9_global_route,$(RESULTS)/9_global_route.odb $(RESULTS)/9_global_route.def,$(RESULTS)/8_cts.odb $(SDC_FUNC) $(GLOBAL_ROUTE_TCL)) \
	    $(PNR_ROUTE_CMD) $(GLOBAL_ROUTE_TCL)

detail-route: global-route
	@$(call stage,10_detail_route,$(RESULTS)/10_detail_route.odb,$(RESULTS)/9_global_route.odb $(SDC_FUNC) $(DETAIL_ROUTE_TCL)) \
	    $(PNR_ROUTE_CMD) $(DETAIL_ROUTE_TCL)

final: detail-route
	@$(call stage,11_final,$(RESULTS)/11_final.odb $(RESULTS)/11_final.def $(RESULTS)/11_final.v,$(RESULTS)/10_detail_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(FINAL_TCL)) \
	    $(PNR_ROUTE_CMD) $(FINAL_TCL)

# The final check of slew and capacitance limits reads parasitics from
# OpenROAD's extractor on the final DEF (flow/extract_open.tcl says why).
LIMITS_STAGE ?= 11_final
limits: final
	@$(call stage,$(LIMITS_STAGE)_open_spef,$(RESULTS)/$(LIMITS_STAGE)_open.spef,$(RESULTS)/$(LIMITS_STAGE).def flow/extract_open.tcl) \
	    env LIMITS_STAGE=$(LIMITS_STAGE) openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract_open.tcl
	@$(call stage,$(LIMITS_STAGE)_limits,$(REPORTS)/$(LIMITS_STAGE)_limits.rpt,$(RESULTS)/$(LIMITS_STAGE).odb $(RESULTS)/$(LIMITS_STAGE)_open.spef $(SDC_FUNC) flow/limits.tcl) \
	    env LIMITS_STAGE=$(LIMITS_STAGE) $(PNR_CMD) flow/limits.tcl
	@tail -n 2 $(REPORTS)/$(LIMITS_STAGE)_limits.rpt

route: final limits

# GDS
# KLayout streams the final DEF with the cells' own layouts and those of the
# hardened blocks. Cells without a layout (the SRAM models) stay empty.
GDS_CELLS := $(SC_GDS) $(EXTRA_GDS)
export GDS_CELLS
gds: final limits
	@$(call stage,11_gds,$(RESULTS)/11_final.gds,$(RESULTS)/11_final.def flow/gds_merge.py $(EXTRA_GDS)) \
	    env GDS_DEF=$(RESULTS)/11_final.def GDS_OUT=$(RESULTS)/11_final.gds \
	    klayout -zz -r flow/gds_merge.py

# The abstract is written from one corner per session, so that no view takes
# another corner's clock-to-output.
ABSTRACT_CORNERS ?= ss ff tt
ABSTRACT_SOURCE ?= 11_final
STAGE_TARGET_2_floorplan := floorplan
STAGE_TARGET_3_pdn := pdn
STAGE_TARGET_5_global_place := global-place
STAGE_TARGET_6_scan_stitch := scan-stitch
STAGE_TARGET_7_detail_place := detail-place
STAGE_TARGET_8_cts := cts
STAGE_TARGET_9_global_route := global-route
STAGE_TARGET_10_detail_route := detail-route
STAGE_TARGET_11_final := gds
abstract: $(STAGE_TARGET_$(ABSTRACT_SOURCE))
	@$(foreach c,$(ABSTRACT_CORNERS),$(call stage,abstract_$(c),$(RESULTS)/$(DESIGN)_$(c).lib $(if $(filter ss,$(c)),$(RESULTS)/$(DESIGN).lef),$(RESULTS)/$(ABSTRACT_SOURCE).odb $(SDC_FUNC) $(ABSTRACT_TCL)) \
	    env ABSTRACT_CORNER=$(c) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(PNR_CMD) $(ABSTRACT_TCL) &&) true

# PICTURE
# Drawn by OpenROAD from the stage's DEF, since the router draws none.
PICTURE_STAGE ?= 7_detail_place
PICTURE_PNG ?= $(REPORTS)/$(PICTURE_STAGE).png
PICTURE_HEATMAP ?=
PICTURE_RESOLUTION ?= 0.1
picture:
	env PICTURE_DEF=$(RESULTS)/$(PICTURE_STAGE).def PICTURE_PNG=$(PICTURE_PNG) PICTURE_HEATMAP="$(PICTURE_HEATMAP)" \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

# Congestion at global routing, and the small picture of the final layout
# that the documents show.
congestion-picture:
	$(MAKE) --no-print-directory picture PICTURE_STAGE=9_global_route PICTURE_HEATMAP="Estimated Congestion (RUDY)" \
	    PICTURE_PNG=$(REPORTS)/9_global_route_congestion.png

LAYOUT_PICTURE_RESOLUTION ?= 0.25
layout-picture:
	$(MAKE) --no-print-directory picture PICTURE_STAGE=11_final PICTURE_RESOLUTION=$(LAYOUT_PICTURE_RESOLUTION) \
	    PICTURE_PNG=doc/$(DESIGN)_layout.png

# CHECKS
ci: scan-stitch
	@$(call stage,ci_checks,$(REPORTS)/ci_checks.rpt,$(RESULTS)/6_scan_stitch.odb $(SDC_FUNC) $(SDC_SHIFT) $(CI_CHECKS_TCL)) \
	    $(PNR_CMD) $(CI_CHECKS_TCL)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECK_STAGE=6_scan_stitch
	$(if $(CLOCK_HUNG_MACROS),PNR_CMD="$(PNR_CMD)" checks/sram_clock_gates.sh $(DESIGN) $(RESULTS)/6_scan_stitch.odb)
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early EARLY_DEF=$(RESULTS)/6_scan_stitch.def

FLOORPLAN_CHECK_STAGE ?= 7_detail_place
check-floorplan:
	env CHECK_ODB=$(RESULTS)/$(FLOORPLAN_CHECK_STAGE).odb CHECK_LEGAL=$(if $(filter 7_%,$(FLOORPLAN_CHECK_STAGE)),1,0) \
	    $(PNR_CMD) tests/check_floorplan.tcl

# Every clock and reset is named, or the top's proof finds no relation
# between the registers.
EQUIV_CLOCKS = $(shell sed -n 's/^create_clock .*get_ports \([A-Za-z0-9_]*\)\].*/\1/p' $(SDC_FUNC))
equiv: scan-stitch
	@$(call stage,equiv,$(REPORTS)/equiv.rpt,$(RESULTS)/6_scan_stitch.v $(VERILOG_FILES) $(SDC_FUNC) tools/equiv.sh) \
	    env EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_RESETS="$(RESET_INPUTS)" $(EQUIV_CMD) $(RESULTS)/6_scan_stitch.v

# A routed netlist against the RTL, from the reset of every clock domain.
# Like early, it takes the netlist as it lies and starts no layout stage.
# The engines are compared at their pins alone, so the base view serves
# the ECO netlist as well.
EQUIV_STAGE ?= 11_final
equiv-final:
	@$(call stage,equiv_$(EQUIV_STAGE),$(REPORTS)/equiv_$(EQUIV_STAGE).rpt,$(RESULTS)/$(EQUIV_STAGE).v $(VERILOG_FILES) $(SDC_FUNC) tools/equiv.sh) \
	    env EQUIV_NAME=equiv_$(EQUIV_STAGE) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_RESETS="$(RESET_INPUTS)" \
	    $(EQUIV_CMD) $(RESULTS)/$(EQUIV_STAGE).v

EARLY_DEF ?= $(RESULTS)/7_detail_place.def
early:
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

# SIGN-OFF
# A whole run of the level's configuration. Partial runs go to folders of
# their own, named by SIGNOFF_OUT.
SIGNOFF_ONLY ?=
SIGNOFF_OUT ?=
signoff: gds
	signoff run signoff/$(DESIGN).toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(RESULTS)

endif
include eco/eco.mk
include flow/views.mk
