# hand-off views of both levels from their final databases

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

TOP_GDS ?= $(TOP_DIR)/final.gds
BRANCH_GDS ?= $(BRANCH_DIR)/final.gds

HANDOFF_PARTITION_LIB = $(HANDOFF_DIR)/pimc_branch/pimc_branch_{corner}.lib
HANDOFF_VIEW_SCRIPTS = scripts/handoff_views.tcl scripts/timing_views.tcl flow/kit.tcl

# one session a job, so that make -j THREADS runs THREADS threads
HANDOFF_OPENROAD = openroad -no_init -threads 1 -exit

# runs a tool session into a log and removes its output if it fails
handoff_session = mkdir -p $(HANDOFF_WORK)/$(1) $(@D); rm -f $@; \
  $(2) > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/$(3).log; rm -f $@; \
  echo "FAIL $@: see $(HANDOFF_WORK)/$(1)/$(3).log"; exit 1; }

# level, database, netlist, parasitics with {corner}, layout, constraints of the model
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(5)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(3)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(subst {corner},%,$(4))
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2) scripts/handoff_abstract.tcl $(HANDOFF_VIEW_SCRIPTS)
	@$$(call handoff_session,$(1),LEVEL=$(1) DATABASE=$(2) OUT=$$@ WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl,abstract)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2) $(subst {corner},%,$(4)) $(6) scripts/handoff_model.tcl $(HANDOFF_VIEW_SCRIPTS) \
  $(if $(filter pimc_top,$(1)),$(HANDOFF_DIR)/pimc_branch/pimc_branch_%.lib)
	@$$(call handoff_session,$(1),LEVEL=$(1) CORNER=$$* DATABASE=$(2) SPEF=$(4) MODEL_SDC="$(strip $(6))" \
	  PARTITION_LIB=$(HANDOFF_PARTITION_LIB) OUT=$$@ WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) scripts/handoff_model.tcl,model_$$*)

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(2) $(foreach corner,$(HANDOFF_CORNERS),$(subst {corner},$(corner),$(4))) \
  constraints/$(1).%.sdc scripts/handoff_sdc.tcl $(HANDOFF_VIEW_SCRIPTS) \
  $(if $(filter pimc_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pimc_branch/pimc_branch_$(corner).lib))
	@$$(call handoff_session,$(1),LEVEL=$(1) MODE=$$* DATABASE=$(2) SPEF=$(4) \
	  PARTITION_LIB=$(HANDOFF_PARTITION_LIB) OUT=$$@ WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,sdc_$$*)

HANDOFF_VIEWS += $(foreach name,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(1)$(name))
endef

$(eval $(call handoff_level,pimc_branch,$(BRANCH_DATABASE),$(BRANCH_NETLIST),$(BRANCH_SPEF),$(BRANCH_GDS),\
  constraints/pimc_branch.func.sdc))
$(eval $(call handoff_level,pimc_top,$(TOP_DATABASE),$(TOP_NETLIST),$(TOP_SPEF),$(TOP_GDS),\
  constraints/pimc_top.func.sdc constraints/pimc_top.handoff.sdc))

.PHONY: handoff

handoff:
	@$(MAKE) --no-print-directory -j$(THREADS) -Otarget $(HANDOFF_VIEWS)
