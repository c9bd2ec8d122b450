# KIT UPDATE
# The update is derived from the installed platform on every build, so no
# kit file is kept in the repository.
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR := $(abspath $(BUILD))/kit_update
CAP_SCALE_LOWER := 1.12
CAP_SCALE_UPPER := 1.08
KIT_UPDATE_OUTPUTS := $(addprefix $(KIT_UPDATE_DIR)/,setRC.tcl rcx_patterns.rules asap7_tech_1x_201209.lef \
    banned_cells.tsv banned_cells.txt dont_use.txt families.tsv)
KIT_UPDATE_INPUTS := eco/kit_update.tcl $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
    $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/*_SS_*.lib*))
export KIT_PLATFORM KIT_UPDATE_DIR

.PHONY: kit-update check-kit-update

kit-update:
	@flow/stamp.sh $(KIT_UPDATE_DIR)/kit_update "$(KIT_UPDATE_OUTPUTS)" "$(KIT_UPDATE_INPUTS)" $(KIT_UPDATE_DIR)/kit_update.log \
	    env CAP_SCALE_LOWER=$(CAP_SCALE_LOWER) CAP_SCALE_UPPER=$(CAP_SCALE_UPPER) $(PNR_CMD) eco/kit_update.tcl

check-kit-update: kit-update
	tclsh eco/check_kit_update.tcl $(KIT_PLATFORM) $(KIT_UPDATE_DIR)

ifeq ($(DESIGN),)

# LEVEL TARGETS
ECO_STAGES := margin-trial eco eco-gds eco-abstract

.PHONY: $(foreach s,$(ECO_STAGES),$(s)-engine $(s)-cluster)

$(addsuffix -engine,$(ECO_STAGES)):
	$(MAKE) --no-print-directory DESIGN=npc_engine $(@:-engine=)

$(addsuffix -cluster,$(ECO_STAGES)):
	$(MAKE) --no-print-directory DESIGN=npc_cluster $(@:-cluster=)

else

# MARGIN TRIAL
# Runs on the latest database of the level, one session per corner.
TRIAL_STAGE ?= $(lastword $(foreach s,7_detail_place 8_cts 9_global_route 10_detail_route 11_final,$(if $(wildcard $(RESULTS)/$(s).odb),$(s))))
TRIAL_CORNERS ?= ss ff
TRIAL_DIR := $(RESULTS)/eco_trial

.PHONY: margin-trial eco eco-gds eco-abstract

margin-trial: kit-update
	@test -n "$(TRIAL_STAGE)" || { echo "margin trial: no placed database in $(RESULTS)" >&2; exit 1; }
	@$(foreach c,$(TRIAL_CORNERS),$(call stage,eco_trial_$(TRIAL_STAGE)_$(c),$(TRIAL_DIR)/$(TRIAL_STAGE)_$(c).tsv,$(RESULTS)/$(TRIAL_STAGE).odb $(SDC_FUNC) eco/margin_trial.tcl $(KIT_UPDATE_OUTPUTS)) \
	    env TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_CORNER=$(c) TRIAL_DIR=$(TRIAL_DIR) $(PNR_CMD) eco/margin_trial.tcl &&) true
	@{ head -n 1 $(TRIAL_DIR)/$(TRIAL_STAGE)_$(firstword $(TRIAL_CORNERS)).tsv; \
	   $(foreach c,$(TRIAL_CORNERS),tail -n +2 $(TRIAL_DIR)/$(TRIAL_STAGE)_$(c).tsv;) \
	   echo; cat $(TRIAL_DIR)/$(TRIAL_STAGE)_swaps.tsv; } | column -t -s "$$(printf '\t')" | tee $(REPORTS)/eco_trial_$(TRIAL_STAGE).rpt

# ECO
# Runs on the frozen routed database. The margins are small because the
# stage times on extracted wires of the updated rules, as sign-off does.
ECO_START ?= 11_final
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_MARGIN_PS ?= 3
ECO_MAX_CHANGE_PERCENT ?= 5
ECO_SETTINGS := ECO_START=$(ECO_START) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_MAX_CHANGE_PERCENT=$(ECO_MAX_CHANGE_PERCENT)

# At the top the engines are timed by the views of their own ECO.
ifeq ($(DESIGN),npc_cluster)
ECO_ENGINE_VIEWS := $(BUILD)/npc_engine/eco_views
eco_engine_views = $(subst $(BUILD)/npc_engine/npc_engine,$(ECO_ENGINE_VIEWS)/npc_engine,$(1))
ECO_SETTINGS += LIB_FILES_SS="$(call eco_engine_views,$(LIB_FILES_SS))" \
    LIB_FILES_FF="$(call eco_engine_views,$(LIB_FILES_FF))" LIB_FILES_TT="$(call eco_engine_views,$(LIB_FILES_TT))"
ECO_INPUTS := $(ECO_ENGINE_VIEWS)/npc_engine_ss.lib $(ECO_ENGINE_VIEWS)/npc_engine_ff.lib

$(ECO_INPUTS):
	$(MAKE) --no-print-directory DESIGN=npc_engine eco-abstract eco-gds
endif

eco: kit-update final $(ECO_INPUTS)
	@$(call stage,12_eco,$(RESULTS)/12_eco.odb $(RESULTS)/12_eco.def $(RESULTS)/12_eco.v,$(RESULTS)/$(ECO_START).odb $(SDC_FUNC) eco/eco.tcl $(KIT_UPDATE_OUTPUTS) $(ECO_INPUTS)) \
	    env $(ECO_SETTINGS) $(PNR_CMD) eco/eco.tcl

eco-gds: eco
	@$(call stage,12_eco_gds,$(RESULTS)/12_eco.gds,$(RESULTS)/12_eco.def flow/gds_merge.py) \
	    env GDS_DEF=$(RESULTS)/12_eco.def GDS_OUT=$(RESULTS)/12_eco.gds \
	    klayout -zz -r flow/gds_merge.py

# The partition's views for the top's ECO are written by the flow's own
# abstract script into a folder of their own, with the updated wire values.
ECO_VIEWS := $(RESULTS)/eco_views
eco-abstract: eco
	@mkdir -p $(ECO_VIEWS)
	@$(foreach c,$(ABSTRACT_CORNERS),$(call stage,eco_abstract_$(c),$(ECO_VIEWS)/$(DESIGN)_$(c).lib $(if $(filter ss,$(c)),$(ECO_VIEWS)/$(DESIGN).lef),$(RESULTS)/12_eco.odb $(SDC_FUNC) $(ABSTRACT_TCL) $(KIT_UPDATE_OUTPUTS)) \
	    env RESULTS=$(ECO_VIEWS) REPORTS=$(ECO_VIEWS) PLATFORM_DIR=$(KIT_UPDATE_DIR) ABSTRACT_CORNER=$(c) ABSTRACT_SOURCE=../12_eco \
	    $(PNR_CMD) $(ABSTRACT_TCL) &&) true

endif
