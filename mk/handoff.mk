# hand-off views of both levels from their final databases, each read back

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# Model against the flat netlists, in ps. The delay table of an output takes
# its load as the whole net, while the netlist adds the port net's own wire,
# and the early model is written by a late analysis, which keeps the larger
# slew where the clock select merges its inputs. Each was worth up to 4 ps.
HANDOFF_MARGIN = 5

TOP_GDS ?= $(TOP_DIR)/final.gds
BRANCH_GDS ?= $(BRANCH_DIR)/final.gds
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

HANDOFF_PARTITION_LIB = $(HANDOFF_DIR)/pimc_branch/pimc_branch_{corner}.lib
HANDOFF_PARTITION_EARLY_LIB = $(HANDOFF_DIR)/pimc_branch/pimc_branch_{corner}_early.lib
HANDOFF_VIEW_SCRIPTS = scripts/handoff_views.tcl scripts/timing_views.tcl flow/kit.tcl
# The top's model is written from both levels' netlists and parasitics, not
# from its database on the partition's view (scripts/handoff_flat_model.tcl).
HANDOFF_FLAT_MODEL_SCRIPTS = scripts/handoff_flat_model.tcl scripts/handoff_write_model.tcl \
  scripts/timing_views.tcl flow/kit.tcl flow/pimc_top.cfg.tcl
HANDOFF_FLAT_VIEWS = TOP_NETLIST=$(TOP_NETLIST) BRANCH_NETLIST=$(BRANCH_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  BRANCH_SPEF=$(BRANCH_SPEF)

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

ifeq ($(1),pimc_top)
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(3) $(BRANCH_NETLIST) $(subst {corner},%,$(4) $(BRANCH_SPEF)) $(6) \
  $(HANDOFF_FLAT_MODEL_SCRIPTS)
	@$$(call handoff_session,$(1),LEVEL=$(1) CORNER=$$* $(HANDOFF_FLAT_VIEWS) MODEL_SDC="$(strip $(6))" \
	  OUT=$$@ WORK=$(HANDOFF_WORK) sta -no_init -exit scripts/handoff_flat_model.tcl,model_$$*)

# the early model takes its checks from the late one; make picks this rule
# for the early file because its stem is the shorter
$(HANDOFF_DIR)/$(1)/$(1)_%_early.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.lib $(3) $(BRANCH_NETLIST) \
  $(subst {corner},%,$(4) $(BRANCH_SPEF)) $(6) $(HANDOFF_FLAT_MODEL_SCRIPTS)
	@$$(call handoff_session,$(1),ANALYSIS=early LEVEL=$(1) CORNER=$$* $(HANDOFF_FLAT_VIEWS) MODEL_SDC="$(strip $(6))" \
	  LATE_LIB=$$< OUT=$$@ WORK=$(HANDOFF_WORK) sta -no_init -exit scripts/handoff_flat_model.tcl,model_$$*_early)
else
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2) $(subst {corner},%,$(4)) $(6) scripts/handoff_model.tcl \
  scripts/handoff_write_model.tcl $(HANDOFF_VIEW_SCRIPTS)
	@$$(call handoff_session,$(1),LEVEL=$(1) CORNER=$$* DATABASE=$(2) SPEF=$(4) MODEL_SDC="$(strip $(6))" \
	  OUT=$$@ WORK=$(HANDOFF_WORK) $(HANDOFF_OPENROAD) scripts/handoff_model.tcl,model_$$*)

# the early model takes its checks from the late one; make picks this rule
# for the early file because its stem is the shorter
$(HANDOFF_DIR)/$(1)/$(1)_%_early.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.lib $(2) $(subst {corner},%,$(4)) $(6) \
  scripts/handoff_model.tcl scripts/handoff_write_model.tcl $(HANDOFF_VIEW_SCRIPTS)
	@$$(call handoff_session,$(1),ANALYSIS=early LEVEL=$(1) CORNER=$$* DATABASE=$(2) SPEF=$(4) MODEL_SDC="$(strip $(6))" \
	  LATE_LIB=$$< OUT=$$@ WORK=$(HANDOFF_WORK) $(HANDOFF_OPENROAD) scripts/handoff_model.tcl,model_$$*_early)
endif

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(2) $(foreach corner,$(HANDOFF_CORNERS),$(subst {corner},$(corner),$(4))) \
  constraints/$(1).%.sdc scripts/handoff_sdc.tcl $(HANDOFF_VIEW_SCRIPTS) \
  $(if $(filter pimc_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pimc_branch/pimc_branch_$(corner).lib))
	@$$(call handoff_session,$(1),LEVEL=$(1) MODE=$$* DATABASE=$(2) SPEF=$(4) \
	  PARTITION_LIB=$(HANDOFF_PARTITION_LIB) OUT=$$@ WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,sdc_$$*)

HANDOFF_VIEWS += $(foreach name,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(1)$(name))
endef

$(eval $(call handoff_level,pimc_branch,$(BRANCH_DATABASE),$(BRANCH_NETLIST),$(BRANCH_SPEF),$(BRANCH_GDS),\
  constraints/pimc_branch.func.sdc))
$(eval $(call handoff_level,pimc_top,$(TOP_DATABASE),$(TOP_NETLIST),$(TOP_SPEF),$(TOP_GDS),\
  constraints/pimc_top.func.sdc $(FLAT_SDC) constraints/pimc_top.handoff.sdc))

# read-backs, each a report that ends in PASS or FAIL
HANDOFF_TIMING = WORK=$(HANDOFF_WORK) MARGIN=$(HANDOFF_MARGIN) NETLIST=$(HANDOFF_DIR)/pimc_top/pimc_top.v \
  PARTITION_LIB=$(HANDOFF_PARTITION_LIB) SPEF=$(HANDOFF_DIR)/pimc_top/pimc_top_{corner}.spef \
  TOP_NETLIST=$(HANDOFF_DIR)/pimc_top/pimc_top.v TOP_SPEF=$(HANDOFF_DIR)/pimc_top/pimc_top_{corner}.spef \
  BRANCH_NETLIST=$(HANDOFF_DIR)/pimc_branch/pimc_branch.v BRANCH_SPEF=$(HANDOFF_DIR)/pimc_branch/pimc_branch_{corner}.spef

# level, database
define handoff_readback
handoff-lef-$(1): $(HANDOFF_VIEWS)
	@LEVEL=$(1) DATABASE=$(2) LEF=$(HANDOFF_DIR)/$(1)/$(1).lef NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v WORK=$(HANDOFF_WORK) \
	  $(RUN_CHECK) $(HANDOFF_CHECKS)/$(1).lef.rpt $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl

handoff-gds-$(1): $(HANDOFF_VIEWS)
	@$(RUN_CHECK) $(HANDOFF_CHECKS)/$(1).gds.rpt $(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/$(1)/$(1).gds \
	  --lef $(HANDOFF_DIR)/$(1)/$(1).lef --top $(1) --tech $(KLAYOUT_TECH) --empty fakeram7_256x32

$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(1).$(mode)): handoff-sdc-$(1).%: $(HANDOFF_VIEWS)
	@LEVEL=$(1) CORNER=SS SDC=$(HANDOFF_DIR)/$(1)/$(1).$$*.sdc NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  PARTITION_LIB=$(HANDOFF_PARTITION_LIB) WORK=$(HANDOFF_WORK) \
	  $(RUN_CHECK) $(HANDOFF_CHECKS)/$(1).$$*.sdc.rpt sta -no_init -exit scripts/handoff_constraints.tcl

HANDOFF_READBACKS += handoff-lef-$(1) handoff-gds-$(1) $(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(1).$(mode))
endef

$(eval $(call handoff_readback,pimc_branch,$(BRANCH_DATABASE)))
$(eval $(call handoff_readback,pimc_top,$(TOP_DATABASE)))

# both levels' netlists flat with their parasitics, then the top's late and
# early models in a wrapper, their sample ports against the flat figures
HANDOFF_READBACKS += $(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(corner))

$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(corner)): handoff-timing-%: $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_WORK)/figures_$*.txt; \
	status=0; \
	CORNER=$* PART=netlist FIGURES=$(HANDOFF_WORK)/figures_$*.txt $(HANDOFF_TIMING) \
	  $(RUN_CHECK) $(HANDOFF_CHECKS)/flat_$*.rpt sta -no_init -exit scripts/handoff_timing.tcl || status=1; \
	CORNER=$* PART=model FIGURES=$(HANDOFF_WORK)/figures_$*.txt LIB=$(HANDOFF_DIR)/pimc_top/pimc_top_$*.lib \
	  EARLY_LIB=$(HANDOFF_DIR)/pimc_top/pimc_top_$*_early.lib $(HANDOFF_TIMING) \
	  $(RUN_CHECK) $(HANDOFF_CHECKS)/model_$*.rpt sta -no_init -exit scripts/handoff_timing.tcl || status=1; \
	exit $$status

.PHONY: handoff handoff-views handoff-summary handoff-fault $(HANDOFF_READBACKS)

# The views are written again whenever the content of an input changes, as
# the flow's stages are: a build folder kept under a new checkout has new
# dates on every file.
HANDOFF_INPUTS = $(TOP_DATABASE) $(BRANCH_DATABASE) $(TOP_NETLIST) $(BRANCH_NETLIST) $(TOP_GDS) $(BRANCH_GDS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(subst {corner},$(corner),$(TOP_SPEF) $(BRANCH_SPEF))) \
  $(wildcard constraints/*) $(FLAT_SDC) $(wildcard scripts/handoff_*) $(HANDOFF_VIEW_SCRIPTS) \
  $(HANDOFF_FLAT_MODEL_SCRIPTS) mk/handoff.mk

handoff:
	@mkdir -p $(HANDOFF_DIR); \
	for file in $(sort $(HANDOFF_INPUTS)); do \
	  test -f $$file || { echo "missing hand-off input $$file" >&2; exit 1; }; \
	done; \
	sum=$$(sha256sum $(sort $(HANDOFF_INPUTS)) | sha256sum); \
	if [ "$$(cat $(HANDOFF_DIR)/inputs.sha 2>/dev/null)" != "$$sum" ]; then \
	  echo "hand-off inputs changed, $(HANDOFF_DIR) emptied"; rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR); \
	  echo "$$sum" > $(HANDOFF_DIR)/inputs.sha; \
	fi
	@$(MAKE) --no-print-directory -j$(THREADS) -Otarget handoff-views
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(THREADS) -Otarget $(HANDOFF_READBACKS) || status=1; \
	$(MAKE) --no-print-directory handoff-summary; \
	exit $$status

handoff-views: $(HANDOFF_VIEWS)

handoff-summary:
	@{ echo "hand-off views in $(HANDOFF_DIR)"; \
	  for file in $(HANDOFF_VIEWS); do \
	    if [ -f $$file ]; then printf '%12d  %s\n' $$(stat -c %s $$file) $$file; else echo "     missing  $$file"; fi; \
	  done; \
	  echo; echo "read-backs"; \
	  for report in $(HANDOFF_CHECKS)/*.rpt; do printf '%-24s %s\n' $$(basename $$report) "$$(tail -1 $$report)"; done; \
	} | tee $(HANDOFF_DIR)/summary.rpt

# the read-backs on planted faults: an SDC that names a port the netlist
# lacks, an abstract one site wider than its layout, a top model written
# without the sample ports' clock, and the late model at SS read without its
# early model, whose one arc must miss the shortest delays
handoff-fault: $(HANDOFF_VIEWS)
	$(HANDOFF_TIMING) HANDOFF_DIR=$(HANDOFF_DIR) FAULT_DIR=$(HANDOFF_DIR)/faults tclsh tests/faults/handoff_sdc_port.tcl
	TOP_DATABASE=$(TOP_DATABASE) BRANCH_DATABASE=$(BRANCH_DATABASE) KLAYOUT_TECH=$(KLAYOUT_TECH) HANDOFF_DIR=$(HANDOFF_DIR) \
	  WORK=$(HANDOFF_WORK) FAULT_DIR=$(HANDOFF_DIR)/faults tclsh tests/faults/handoff_lef_size.tcl
	$(HANDOFF_TIMING) TOP_DATABASE=$(TOP_DATABASE) TOP_SPEF=$(TOP_SPEF) HANDOFF_DIR=$(HANDOFF_DIR) \
	  FAULT_DIR=$(HANDOFF_DIR)/faults tclsh tests/faults/handoff_sample_arcs.tcl
	@status=0; \
	CORNER=SS PART=model FIGURES=$(HANDOFF_DIR)/faults/figures_SS.txt LIB=$(HANDOFF_DIR)/pimc_top/pimc_top_SS.lib \
	  $(HANDOFF_TIMING) $(RUN_CHECK) $(HANDOFF_DIR)/faults/late_only.rpt sta -no_init -exit scripts/handoff_timing.tcl || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL output shortest delay, from the late model' $(HANDOFF_DIR)/faults/late_only.rpt \
	    && grep -q '^pass output longest delay:' $(HANDOFF_DIR)/faults/late_only.rpt; then \
	  echo "fault caught: the late model alone misses the shortest delays"; \
	else \
	  echo "fault not caught: the late model alone (exit $$status)"; exit 1; \
	fi
