# STAMP QUERY
# With STAMP_QUERY=1 each stage of a goal only says whether its stamp still
# matches, and nothing runs or is written. The query has a script of its
# own, because the Makefile and flow/stamp.sh are hashed into every stamp.
# Its stage must take the same arguments as the Makefile's.
ifneq ($(STAMP_QUERY),)
STAMP_SCRIPT := checks/stamp_query.sh
stage = $(STAMP_SCRIPT) $(STAMPS)/$(1) "$(2)" "$(COMMON_INPUTS) $(3)" $(LOGS)/$(1).log
else
STAMP_SCRIPT := flow/stamp.sh
endif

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

# The stamp leaves out the level's settings, which the derived kit does not
# depend on.
kit-update:
	@STAMP_SETTINGS= $(STAMP_SCRIPT) $(KIT_UPDATE_DIR)/kit_update "$(KIT_UPDATE_OUTPUTS)" "$(KIT_UPDATE_INPUTS)" $(KIT_UPDATE_DIR)/kit_update.log \
	    env CAP_SCALE_LOWER=$(CAP_SCALE_LOWER) CAP_SCALE_UPPER=$(CAP_SCALE_UPPER) $(PNR_CMD) eco/kit_update.tcl

check-kit-update: kit-update
	tclsh eco/check_kit_update.tcl $(KIT_PLATFORM) $(KIT_UPDATE_DIR)

ifeq ($(DESIGN),)

# LEVEL TARGETS
ECO_STAGES := margin-trial eco eco-limits eco-gds eco-abstract eco-signoff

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

.PHONY: margin-trial eco eco-limits eco-gds eco-abstract eco-signoff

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
ECO_HOOKS ?= tools/eco_hooks.tcl
export ECO_HOOKS
ECO_SETTINGS := ECO_START=$(ECO_START) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS)

# At the top the engines are timed by the views of their own ECO, and the
# top's GDS takes the engine's ECO layout.
ifeq ($(DESIGN),npc_cluster)
ECO_ENGINE := $(BUILD)/npc_engine
ECO_ENGINE_VIEWS := $(ECO_ENGINE)/eco_views
eco_engine_views = $(subst $(ECO_ENGINE)/npc_engine,$(ECO_ENGINE_VIEWS)/npc_engine,$(1))
ECO_SETTINGS += LIB_FILES_SS="$(call eco_engine_views,$(LIB_FILES_SS))" \
    LIB_FILES_FF="$(call eco_engine_views,$(LIB_FILES_FF))" LIB_FILES_TT="$(call eco_engine_views,$(LIB_FILES_TT))"
ECO_INPUTS := $(addprefix $(ECO_ENGINE_VIEWS)/npc_engine,_ss.lib _ff.lib _tt.lib .lef) $(ECO_ENGINE)/12_eco.gds
# After the swaps the worst input's hold read 11.2 ps in the top's own
# timing and -2.1 ps in the flat check, an offset of 13.3 ps.
ECO_INPUT_HOLD_SHIFT_PS := 15
ECO_INPUT_HOLD_PORTS := header_in_valid header_in_data* header_in_desc* header_in_last header_out_ready \
    lookup_req_ready lookup_rsp_* refill_req_ready refill_rsp_*
ECO_SETTINGS += ECO_INPUT_HOLD_SHIFT_PS=$(ECO_INPUT_HOLD_SHIFT_PS) ECO_INPUT_HOLD_PORTS="$(ECO_INPUT_HOLD_PORTS)"
ECO_GDS_SETTINGS := MACRO_LEFS="$(call eco_engine_views,$(MACRO_LEFS))" \
    GDS_CELLS="$(subst $(ECO_ENGINE)/11_final.gds,$(ECO_ENGINE)/12_eco.gds,$(GDS_CELLS))"

$(ECO_INPUTS):
	$(MAKE) --no-print-directory DESIGN=npc_engine eco-abstract eco-gds
endif

# The frozen parts are compared on the databases as written: the outline,
# every pin shape and macro place, the banned cells left, and the instances
# changed beyond the swaps.
ECO_STATE_TCL := eco/frozen_state.tcl
ECO_CHECK_TCL := eco/check_eco.tcl
eco: kit-update final $(ECO_INPUTS)
	@$(call stage,12_eco,$(RESULTS)/12_eco.odb $(RESULTS)/12_eco.def $(RESULTS)/12_eco.v $(RESULTS)/12_eco.spef,$(RESULTS)/$(ECO_START).odb $(SDC_FUNC) eco/eco.tcl $(ECO_HOOKS) $(KIT_UPDATE_OUTPUTS) $(ECO_INPUTS)) \
	    env $(ECO_SETTINGS) $(PNR_ROUTE_CMD) eco/eco.tcl
	@$(foreach s,$(ECO_START) 12_eco,$(call stage,12_eco_state_$(s),$(RESULTS)/12_eco_state_$(s).txt,$(RESULTS)/$(s).odb $(ECO_STATE_TCL)) \
	    env FROZEN_DB=$(RESULTS)/$(s).odb FROZEN_STATE=$(RESULTS)/12_eco_state_$(s).txt $(PNR_CMD) $(ECO_STATE_TCL) &&) true
	@$(call stage,12_eco_check,$(REPORTS)/12_eco_changes.rpt,$(RESULTS)/12_eco_state_$(ECO_START).txt $(RESULTS)/12_eco_state_12_eco.txt $(KIT_UPDATE_DIR)/banned_cells.tsv $(ECO_CHECK_TCL)) \
	    tclsh $(ECO_CHECK_TCL) $(RESULTS)/12_eco_state_$(ECO_START).txt $(RESULTS)/12_eco_state_12_eco.txt \
	    $(KIT_UPDATE_DIR)/banned_cells.tsv $(ECO_MAX_CHANGE_PERCENT) $(REPORTS)/12_eco_changes.rpt
	@cat $(REPORTS)/12_eco_changes.rpt

# Slew and capacitance limits of the ECO's layout on the open extractor's
# parasitics, with the updated rules, as for the base (flow/extract_open.tcl).
eco-limits: eco
	@$(call stage,12_eco_open_spef,$(RESULTS)/12_eco_open.spef,$(RESULTS)/12_eco.def flow/extract_open.tcl $(KIT_UPDATE_OUTPUTS) $(ECO_INPUTS)) \
	    env LIMITS_STAGE=12_eco PLATFORM_DIR=$(KIT_UPDATE_DIR) TECH_LEF=$(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef $(ECO_GDS_SETTINGS) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract_open.tcl
	@$(call stage,12_eco_limits,$(REPORTS)/12_eco_limits.rpt,$(RESULTS)/12_eco.odb $(RESULTS)/12_eco_open.spef $(SDC_FUNC) flow/limits.tcl $(KIT_UPDATE_OUTPUTS) $(ECO_INPUTS)) \
	    env LIMITS_STAGE=12_eco PLATFORM_DIR=$(KIT_UPDATE_DIR) $(ECO_SETTINGS) $(PNR_CMD) flow/limits.tcl
	@tail -n 2 $(REPORTS)/12_eco_limits.rpt

eco-gds: eco eco-limits
	@$(call stage,12_eco_gds,$(RESULTS)/12_eco.gds,$(RESULTS)/12_eco.def flow/gds_merge.py $(ECO_INPUTS)) \
	    env GDS_DEF=$(RESULTS)/12_eco.def GDS_OUT=$(RESULTS)/12_eco.gds $(ECO_GDS_SETTINGS) \
	    klayout -zz -r flow/gds_merge.py

# The partition's views for the top's ECO are written by the flow's own
# abstract script into a folder of their own, with the updated wire values.
# The script takes the clock tree as built only for a source named by its
# stage number, so the folder links the ECO's database and parasitics under
# their own names. A source given as a path outside the folder left the
# clock ideal, and put 143 ps more hold on every input of the engine.
ECO_VIEWS := $(RESULTS)/eco_views
eco-abstract: eco
	@$(if $(STAMP_QUERY),,mkdir -p $(ECO_VIEWS))
	@$(if $(STAMP_QUERY),,ln -sf ../12_eco.odb $(ECO_VIEWS)/12_eco.odb)
	@$(if $(STAMP_QUERY),,ln -sf ../12_eco.spef $(ECO_VIEWS)/12_eco.spef)
	@$(foreach c,$(ABSTRACT_CORNERS),$(call stage,eco_abstract_$(c),$(ECO_VIEWS)/$(DESIGN)_$(c).lib $(if $(filter ss,$(c)),$(ECO_VIEWS)/$(DESIGN).lef),$(RESULTS)/12_eco.odb $(RESULTS)/12_eco.spef $(SDC_FUNC) $(ABSTRACT_TCL) $(KIT_UPDATE_OUTPUTS)) \
	    env RESULTS=$(ECO_VIEWS) REPORTS=$(ECO_VIEWS) PLATFORM_DIR=$(KIT_UPDATE_DIR) ABSTRACT_CORNER=$(c) ABSTRACT_SOURCE=12_eco \
	    $(PNR_CMD) $(ABSTRACT_TCL) &&) true

# SIGN-OFF
# The ECO's own configuration, whole. At the top the engine's ECO run must
# have passed on the same layout first.
eco-signoff: eco-gds
	signoff run signoff/$(DESIGN)_eco.toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) $(SIGNOFF_FLAGS)

endif
