# HAND-OFF VIEWS
VIEWS_DIR := $(BUILD)/views
VIEW_SETS := npc_engine_base npc_engine_eco npc_cluster_base npc_cluster_eco

ifeq ($(DESIGN),)

# LEVEL TARGETS
.PHONY: views views-engine views-cluster

views-engine:
	$(MAKE) --no-print-directory DESIGN=npc_engine views

views-cluster:
	$(MAKE) --no-print-directory DESIGN=npc_cluster views

# The levels run one after the other, so that the thread count holds
# whatever -j make is given.
views:
	$(MAKE) --no-print-directory DESIGN=npc_engine views
	$(MAKE) --no-print-directory DESIGN=npc_cluster views
	@head -n 1 $(VIEWS_DIR)/$(firstword $(VIEW_SETS))/MANIFEST.tsv > $(VIEWS_DIR)/MANIFEST.tsv
	@$(foreach s,$(VIEW_SETS),tail -n +2 $(VIEWS_DIR)/$(s)/MANIFEST.tsv >> $(VIEWS_DIR)/MANIFEST.tsv &&) true
	@column -t -s "$$(printf '\t')" $(VIEWS_DIR)/MANIFEST.tsv

else

# SETS
# Each set is written from the final database of its variant. The ECO's set
# is timed and extracted with the updated kit, and at the top the engines
# are timed by the views of their own ECO.
VIEW_VARIANTS := base eco
VIEW_CORNERS := $(ABSTRACT_CORNERS)
VIEW_SOURCE_base := $(RESULTS)/11_final
VIEW_SOURCE_eco := $(RESULTS)/12_eco
view_dir = $(VIEWS_DIR)/$(DESIGN)_$(1)
view_source = $(VIEW_SOURCE_$(1))

view_eco_libs = $(if $(ECO_ENGINE_VIEWS),$(call eco_engine_views,$(1)),$(1))
VIEW_LIBS_base := $(LIB_FILES_SS) $(LIB_FILES_FF) $(LIB_FILES_TT)
VIEW_LIBS_eco := $(call view_eco_libs,$(VIEW_LIBS_base))
VIEW_SETTINGS_base :=
VIEW_SETTINGS_eco := PLATFORM_DIR=$(KIT_UPDATE_DIR) $(if $(ECO_ENGINE_VIEWS), \
    LIB_FILES_SS="$(call view_eco_libs,$(LIB_FILES_SS))" LIB_FILES_FF="$(call view_eco_libs,$(LIB_FILES_FF))" \
    LIB_FILES_TT="$(call view_eco_libs,$(LIB_FILES_TT))")
VIEW_KIT_base := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_KIT_eco := $(KIT_UPDATE_OUTPUTS)

# A level whose own flow writes its Liberty and LEF hands those over as they
# are, since the level above was built and signed off on exactly these files.
VIEW_ABSTRACT_base := $(RESULTS)
VIEW_ABSTRACT_eco := $(ECO_VIEWS)
view_abstract_files = $(addprefix $(1)/$(DESIGN),$(VIEW_CORNERS:%=_%.lib) .lef)

# INPUTS
# The views take the layout as it stands and build a part of it only where
# it is missing. Every stage's stamp hashes the Makefile, so a dependency on
# the stage targets would rerun the whole layout after any edit of it. After
# a design change, run the flow and the ECO first.
VIEW_INPUTS := $(foreach v,$(VIEW_VARIANTS),$(addprefix $(call view_source,$(v)),.odb .spef .v .gds)) \
    $(VIEW_KIT_eco) $(filter $(BUILD)/%,$(VIEW_LIBS_base) $(VIEW_LIBS_eco)) \
    $(if $(ABSTRACT_TCL),$(foreach v,$(VIEW_VARIANTS),$(call view_abstract_files,$(VIEW_ABSTRACT_$(v)))))

$(addprefix $(VIEW_SOURCE_base),.odb .spef .v .gds):
	$(MAKE) --no-print-directory gds

$(addprefix $(VIEW_SOURCE_eco),.odb .spef .v .gds):
	$(MAKE) --no-print-directory eco-gds

$(KIT_UPDATE_OUTPUTS):
	$(MAKE) --no-print-directory kit-update

ifneq ($(ABSTRACT_TCL),)
$(call view_abstract_files,$(VIEW_ABSTRACT_base)):
	$(MAKE) --no-print-directory abstract

$(call view_abstract_files,$(VIEW_ABSTRACT_eco)):
	$(MAKE) --no-print-directory eco-abstract
endif

# The top reads the engine's fast and typical views only here. The rules
# for its slow view and its ECO views stand in the level's file and the ECO's.
ifneq ($(EXTRA_LIBS_FF)$(EXTRA_LIBS_TT),)
$(EXTRA_LIBS_FF) $(EXTRA_LIBS_TT):
	$(MAKE) --no-print-directory DESIGN=$(notdir $(@D)) abstract
endif

# MANIFEST
# Rows give the file, view, level, variant, corner, commit and a note. A
# set's rows are written again only when one of its files changes, so the
# commit is the one that its views were last written from.
VIEW_SPEF_NOTE_base := the kit has one set of extraction rules, which every corner takes
VIEW_SPEF_NOTE_eco := the kit update has one set of extraction rules, which every corner takes
view_row = "$(DESIGN)_$(1)/$(2)" "$(3)" "$(DESIGN)" "$(1)" "$(4)" "$$commit" "$(5)"
view_rows = $(call view_row,$(1),$(DESIGN).gds,gds,-,-) \
    $(call view_row,$(1),$(DESIGN).lef,lef,-,-) \
    $(foreach c,$(VIEW_CORNERS),$(call view_row,$(1),$(DESIGN)_$(c).lib,liberty,$(c),-)) \
    $(call view_row,$(1),$(DESIGN).v,netlist,-,-) \
    $(call view_row,$(1),$(DESIGN)_pg.v,netlist with supplies,-,for LVS) \
    $(call view_row,$(1),$(DESIGN).spef,spef,$(VIEW_CORNERS),$(VIEW_SPEF_NOTE_$(1))) \
    $(call view_row,$(1),$(notdir $(SDC_FUNC)),sdc,-,func mode as timed on this layout) \
    $(call view_row,$(1),$(notdir $(SDC_SHIFT)),sdc,-,shift mode as timed on this layout)
view_files = $(addprefix $(call view_dir,$(1))/,$(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(DESIGN).spef \
    $(notdir $(SDC_FUNC) $(SDC_SHIFT)) $(notdir $(call view_abstract_files,.)))

# VIEWS
# The views run at a thread count of their own, so that their stamps hold
# whatever THREADS the caller gives.
VIEW_THREADS ?= 4
.PHONY: views
views: override THREADS = $(VIEW_THREADS)
views: $(VIEW_INPUTS)
	@mkdir -p $(foreach v,$(VIEW_VARIANTS),$(call view_dir,$(v)))
	@$(foreach v,$(VIEW_VARIANTS),$(call stage,views_$(v)_gds,$(call view_dir,$(v))/$(DESIGN).gds,$(call view_source,$(v)).gds) \
	    cp $(call view_source,$(v)).gds $(call view_dir,$(v))/$(DESIGN).gds &&) true
	@$(foreach v,$(VIEW_VARIANTS),$(call stage,views_$(v)_netlist,$(call view_dir,$(v))/$(DESIGN).v,$(call view_source,$(v)).v) \
	    cp $(call view_source,$(v)).v $(call view_dir,$(v))/$(DESIGN).v &&) true
	@$(foreach v,$(VIEW_VARIANTS),$(foreach m,$(SDC_FUNC) $(SDC_SHIFT),$(call stage,views_$(v)_sdc_$(basename $(notdir $(m))),$(call view_dir,$(v))/$(notdir $(m)),$(call view_source,$(v)).odb $(call view_source,$(v)).spef $(m) flow/views_sdc.tcl $(VIEW_KIT_$(v)) $(filter $(BUILD)/%,$(VIEW_LIBS_$(v)))) \
	    env VIEW_SOURCE=$(call view_source,$(v)) VIEW_MODE_SDC=$(m) VIEW_SDC=$(call view_dir,$(v))/$(notdir $(m)) $(VIEW_SETTINGS_$(v)) $(PNR_CMD) flow/views_sdc.tcl &&)) true
	@$(foreach v,$(VIEW_VARIANTS),$(call stage,views_$(v)_layout,$(addprefix $(call view_dir,$(v))/$(DESIGN),_pg.v .spef),$(call view_source,$(v)).odb flow/views.tcl $(VIEW_KIT_$(v))) \
	    env VIEW_SOURCE=$(call view_source,$(v)) VIEW_DIR=$(call view_dir,$(v)) $(VIEW_SETTINGS_$(v)) $(PNR_CMD) flow/views.tcl &&) true
ifneq ($(ABSTRACT_TCL),)
	@$(foreach v,$(VIEW_VARIANTS),$(call stage,views_$(v)_abstract,$(call view_abstract_files,$(call view_dir,$(v))),$(call view_abstract_files,$(VIEW_ABSTRACT_$(v)))) \
	    cp $(call view_abstract_files,$(VIEW_ABSTRACT_$(v))) $(call view_dir,$(v))/ &&) true
else
	@$(foreach v,$(VIEW_VARIANTS),$(foreach c,$(VIEW_CORNERS),$(call stage,views_$(v)_abstract_$(c),$(call view_dir,$(v))/$(DESIGN)_$(c).lib $(if $(filter ss,$(c)),$(call view_dir,$(v))/$(DESIGN).lef),$(addprefix $(call view_source,$(v)),.odb .spef) $(SDC_FUNC) flow/abstract.tcl $(VIEW_KIT_$(v)) $(filter $(BUILD)/%,$(VIEW_LIBS_$(v)))) \
	    env ABSTRACT_CORNER=$(c) ABSTRACT_SOURCE=$(call view_source,$(v)) ABSTRACT_DIR=$(call view_dir,$(v)) $(VIEW_SETTINGS_$(v)) $(PNR_CMD) flow/abstract.tcl &&)) true
endif
# The manifest names the commit, with -dirty if a file that the views rest
# on differs from it. The run records under runs/, which a recorded sign-off
# writes before the views are built, are left out of that test.
	@$(foreach v,$(VIEW_VARIANTS),$(call stage,views_$(v)_manifest,$(call view_dir,$(v))/MANIFEST.tsv,$(call view_files,$(v)) flow/views.mk) \
	    sh -c 'commit=$$(git rev-parse HEAD) && { git diff --quiet HEAD -- . ":(exclude)runs" || commit=$$commit-dirty; } && \
	    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n" file view level variant corner commit note $(call view_rows,$(v)) \
	    > $(call view_dir,$(v))/MANIFEST.tsv' &&) true

endif
