# ============================================================================
# views.mk            Hand-off views of both levels
# ============================================================================

.PHONY: views views-check

VIEWS_DIR      ?= $(BUILD)/views
VIEWS_WORK     := $(BUILD)/views-work
VIEWS_BANK_DIR ?= $(CHECK_BANK_DIR)
VIEWS_TOP_DIR  ?= $(CHECK_TOP_DIR)
VIEWS_RUN      ?=
VIEW_CORNERS   := slow typical fast
EARLY_CORNERS  := slow fast
VIEW_MODES     := func shift bist
VIEW_TCL       := flow/abstract.tcl $(wildcard flow/liberty_limits.tcl)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The bank's abstract and timing models are the ones that its own flow wrote
# and the top was built on. The flow's scripts read and write OUT_DIR, so each
# level's routed database and SPEF are linked into a folder of its own, where
# the top's views, one corner a session, and the SDC of every mode are written.
VIEWS_BANK_ENV := env DESIGN=stc_bank OUT_DIR=$(VIEWS_WORK)/stc_bank NUM_THREADS=$(NUM_THREADS) BUILD_ROOT=$(BUILD)
VIEWS_TOP_ENV  := env DESIGN=stc_top OUT_DIR=$(VIEWS_WORK)/stc_top NUM_THREADS=$(NUM_THREADS) BUILD_ROOT=$(BUILD) \
                  BANK_DIR=$(VIEWS_BANK_DIR)
VIEWS_BANK_LIB := $(VIEWS_BANK_DIR)/stc_bank_CORNER.lib

# $(call link_final,LEVEL,SOURCE_DIR)
define link_final
	@mkdir -p $(VIEWS_WORK)/$(1)
	ln -sfn $(abspath $(2)/10_final.odb) $(VIEWS_WORK)/$(1)/10_final.odb
	ln -sfn $(abspath $(2)/10_final.spef) $(VIEWS_WORK)/$(1)/10_final.spef
endef

# $(call level_sdc,LEVEL,SDC,ENV,BANK_LIB)
define level_sdc
	$(foreach mode,$(VIEW_MODES),$(call stage,$(VIEWS_WORK)/$(1),$(1)-view-sdc-$(mode),flow/views.tcl $(COMMON_TCL) $(2) \
	  $(VIEWS_WORK)/$(1)/10_final.odb $(VIEWS_WORK)/$(1)/10_final.spef $(subst CORNER,slow,$(4)),\
	  $(VIEWS_WORK)/$(1)/$(1)_$(mode).sdc,$(3) FLOW_MODE=$(mode) VIEW_SDC=$(VIEWS_WORK)/$(1)/$(1)_$(mode).sdc \
	  $(OPENROAD_RUN) flow/views.tcl)
	)
	cp $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(1)/$(1)_$(mode).sdc) $(VIEWS_DIR)
endef

# $(top_views): the top's abstract and timing models, one corner a session
define top_views
	$(foreach corner,$(VIEW_CORNERS),$(call stage,$(VIEWS_WORK)/stc_top,stc_top-view-$(corner),flow/top/view.tcl $(VIEW_TCL) \
	  $(COMMON_TCL) $(TOP_SDC) $(VIEWS_WORK)/stc_top/10_final.odb $(VIEWS_WORK)/stc_top/10_final.spef \
	  $(subst CORNER,$(corner),$(VIEWS_BANK_LIB)),$(VIEWS_WORK)/stc_top/stc_top_$(corner).lib $(VIEWS_WORK)/stc_top/stc_top.lef,\
	  $(VIEWS_TOP_ENV) VIEW_CORNER=$(corner) $(OPENROAD_RUN) flow/top/view.tcl)
	)
endef

# $(top_early_views): the top's early views for hold checks, one corner a
# session, each with the bank's early view of its corner
define top_early_views
	$(foreach corner,$(EARLY_CORNERS),$(call stage,$(VIEWS_WORK)/stc_top,stc_top-early-$(corner),flow/top/early_view.tcl \
	  flow/early_view.tcl $(COMMON_TCL) $(TOP_SDC) $(VIEWS_WORK)/stc_top/10_final.odb $(VIEWS_WORK)/stc_top/10_final.spef \
	  $(VIEWS_WORK)/stc_top/stc_top_$(corner).lib $(subst CORNER,$(corner),$(VIEWS_BANK_LIB)) \
	  $(VIEWS_BANK_DIR)/stc_bank_$(corner)_early.lib,$(VIEWS_WORK)/stc_top/stc_top_$(corner)_early.lib,\
	  $(VIEWS_TOP_ENV) VIEW_CORNER=$(corner) $(OPENROAD_RUN) flow/top/early_view.tcl)
	)
endef

views:
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)

	$(call link_final,stc_bank,$(VIEWS_BANK_DIR))
	cp $(VIEWS_BANK_DIR)/stc_bank.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BANK_DIR)/stc_bank_$(corner).lib) $(VIEWS_DIR)
	cp $(foreach corner,$(EARLY_CORNERS),$(VIEWS_BANK_DIR)/stc_bank_$(corner)_early.lib) $(VIEWS_DIR)
	$(call level_sdc,stc_bank,$(BANK_SDC),$(VIEWS_BANK_ENV))
	cp $(VIEWS_BANK_DIR)/10_final.v $(VIEWS_DIR)/stc_bank.v
	cp $(VIEWS_BANK_DIR)/10_final.spef $(VIEWS_DIR)/stc_bank.spef

	$(call link_final,stc_top,$(VIEWS_TOP_DIR))
	$(top_views)
	$(top_early_views)
	cp $(VIEWS_WORK)/stc_top/stc_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/stc_top/stc_top_$(corner).lib) \
	  $(foreach corner,$(EARLY_CORNERS),$(VIEWS_WORK)/stc_top/stc_top_$(corner)_early.lib) $(VIEWS_DIR)
	$(call level_sdc,stc_top,$(TOP_SDC),$(VIEWS_TOP_ENV),$(VIEWS_BANK_LIB))
	cp $(VIEWS_TOP_DIR)/10_final.v $(VIEWS_DIR)/stc_top.v
	cp $(VIEWS_TOP_DIR)/10_final.spef $(VIEWS_DIR)/stc_top.spef
	cp $(VIEWS_TOP_DIR)/10_final.gds $(VIEWS_DIR)/stc_top.gds

	$(PYTHON) flow/views_manifest.py $(VIEWS_DIR) "$(VIEWS_RUN)" $(VIEWS_BANK_DIR) $(VIEWS_TOP_DIR)

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------

# Each level is timed from its views alone in one OpenSTA session a mode and
# corner, the top on the bank's timing model, and the top's figures are set
# beside those of make flat-timing, which must have run on the same databases.
# Each level's early view is set against its own netlist in one session a
# corner.
VIEWS_CHECK_DIR := $(CHECK_DIR)/views
VIEWS_TIMING    := $(foreach level,stc_bank stc_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
                   $(level)-$(mode)-$(corner))))

.PHONY: $(addprefix views-timing-,$(VIEWS_TIMING)) views-timing-runs

$(addprefix views-timing-,$(VIEWS_TIMING)): views-timing-%:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views timing $*: log $(VIEWS_CHECK_DIR)/$*.log"
	@env VIEWS_DIR=$(VIEWS_DIR) LEVEL=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  CORNER=$(word 3,$(subst -, ,$*)) timeout $(FLAT_TIMEOUT) $(STA) -no_splash -exit flow/signoff/views_timing.tcl \
	  > $(VIEWS_CHECK_DIR)/$*.log 2>&1; echo $$? > $(VIEWS_CHECK_DIR)/$*.status

views-timing-runs: $(addprefix views-timing-,$(VIEWS_TIMING))

VIEWS_EARLY := $(foreach level,stc_bank stc_top,$(foreach corner,$(EARLY_CORNERS),$(level)-$(corner)))

.PHONY: $(addprefix views-early-,$(VIEWS_EARLY)) views-early-runs

$(addprefix views-early-,$(VIEWS_EARLY)): views-early-%:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views early $*: log $(VIEWS_CHECK_DIR)/early-$*.log"
	@env VIEWS_DIR=$(VIEWS_DIR) LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  OUT_DIR=$(VIEWS_CHECK_DIR)/early timeout $(FLAT_TIMEOUT) $(STA) -no_splash -exit flow/signoff/views_early.tcl \
	  > $(VIEWS_CHECK_DIR)/early-$*.log 2>&1; echo $$? > $(VIEWS_CHECK_DIR)/early-$*.status

views-early-runs: $(addprefix views-early-,$(VIEWS_EARLY))

views-check:
	@rm -f $(VIEWS_CHECK_DIR)/*.status
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) views-timing-runs views-early-runs
	timeout 1800 $(OPENROAD) -python -no_splash -exit flow/signoff/views_check.py --views $(VIEWS_DIR) \
	  --bank-odb $(VIEWS_BANK_DIR)/10_final.odb --top-odb $(VIEWS_TOP_DIR)/10_final.odb \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --timing $(VIEWS_CHECK_DIR) --flat $(FLAT_DIR) \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/check.log
	@grep -q "^VIEWS PASS" $(VIEWS_CHECK_DIR)/check.log
