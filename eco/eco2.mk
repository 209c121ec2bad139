# ECO 2: power recovery on release 1.2's routed databases
#
# Release 1.2 is built by its own sources (release 1.1's flow and ECO 1).
# ECO 2 has no RTL change: its scripts work on the partition's routed
# database from ECO 1 and on the top's routed database, and the flow's own
# final and view stages then run on ECO 2's folders.

ECO2_DIR = $(BUILD)/eco2
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_BRANCH_DIR = $(ECO2_FLOW_DIR)/pimc_branch
ECO2_TOP_DIR = $(ECO2_FLOW_DIR)/pimc_top

.PHONY: eco2-branch-layout eco2-branch-final eco2-branch-abstract eco2-top-layout eco2-top-final eco2-breakdown

# The steps of each level, each a stage of its own (eco/eco2.cfg.tcl holds
# their settings): threshold-voltage swaps by setup slack at SS
# (eco/eco2_vt.tcl); in the partition, smaller clock leaves (eco/eco2_leaves.tcl);
# the hold step at FF, which takes back the swaps on thin hold paths, once
# with the flow's constraints and once with the test constraints
# (eco/eco2_hold.tcl); and the routing step, which routes the changed
# leaves' nets again (eco/eco2_route.tcl).
ECO2_INPUTS = eco/eco2.cfg.tcl

# $(1) level, $(2) its flow folder in ECO 2, $(3) base database, $(4) base
# extraction without the corner, $(5) flow constraints, $(6) test
# constraints, $(7) the level's inputs, $(8) the hash that the first step
# follows, $(9) the list that the hold step reads
eco2_hold = \
	FLOW_DIR=$(ECO2_FLOW_DIR) ECO_FROM=7_eco_$(1) ECO_TO=7_eco_$(2) BASE_SPEF=$(strip $(3))_FF.spef \
	  SWAPS_IN=$(strip $(4)) SWAPS_OUT=$(strip $(5)) SDC_FILES="$(strip $(6))" $(STAGE) $(strip $(7)) 7_eco_$(2) \
	  7_eco_$(2).odb openroad eco/eco2_hold.tcl $(ECO2_INPUTS) $(8) $(6) $(strip $(9))/7_eco_$(1).hash

eco2-branch-layout: eco-final
	FLOW_DIR=$(ECO2_FLOW_DIR) BASE_DB=$(ECO_BRANCH_DIR)/7_eco.odb BASE_SPEF=$(ECO_BRANCH_DIR)/final_SS.spef \
	  SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco_vt 7_eco_vt.odb openroad eco/eco2_vt.tcl \
	  $(ECO2_INPUTS) $(BRANCH_INPUTS) $(ECO_BRANCH_DIR)/8_final.hash
	FLOW_DIR=$(ECO2_FLOW_DIR) ECO_FROM=7_eco_vt ECO_TO=7_eco_leaves BASE_SPEF=$(ECO_BRANCH_DIR)/final_SS.spef \
	  SWAPS_IN=$(ECO2_BRANCH_DIR)/reports/eco2_vt_changes.rpt SWAPS_OUT=$(ECO2_BRANCH_DIR)/reports/eco2_leaves_changes.rpt \
	  SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco_leaves 7_eco_leaves.odb openroad eco/eco2_leaves.tcl \
	  $(ECO2_INPUTS) $(BRANCH_INPUTS) $(ECO2_BRANCH_DIR)/7_eco_vt.hash
	$(call eco2_hold,leaves,hold,$(ECO_BRANCH_DIR)/final,$(ECO2_BRANCH_DIR)/reports/eco2_leaves_changes.rpt,\
	  $(ECO2_BRANCH_DIR)/reports/eco2_hold_changes.rpt,$(BRANCH_SDC),pimc_branch,$(BRANCH_INPUTS),$(ECO2_BRANCH_DIR))
	$(call eco2_hold,hold,hold_shift,$(ECO_BRANCH_DIR)/final,$(ECO2_BRANCH_DIR)/reports/eco2_hold_changes.rpt,\
	  $(ECO2_BRANCH_DIR)/reports/eco2_changes.rpt,$(BRANCH_TEST_SDC),pimc_branch,$(BRANCH_INPUTS),$(ECO2_BRANCH_DIR))
	FLOW_DIR=$(ECO2_FLOW_DIR) ECO_FROM=7_eco_hold_shift ECO_TO=7_eco SWAPS_IN=$(ECO2_BRANCH_DIR)/reports/eco2_changes.rpt \
	  SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco 7_eco.odb openroad eco/eco2_route.tcl \
	  $(ECO2_INPUTS) $(BRANCH_INPUTS) $(ECO2_BRANCH_DIR)/7_eco_hold_shift.hash

eco2_branch_report = FLOW_DIR=$(ECO2_FLOW_DIR) REPORT_STAGE=final CORNER=$(1) SDC_FILES="$(BRANCH_SDC)" $(STAGE) \
	  pimc_branch final_$(1) reports/final_$(1)_timing.rpt openroad flow/report.tcl $(BRANCH_INPUTS) $(ECO2_BRANCH_DIR)/8_final.hash

eco2-branch-final: eco2-branch-layout
	FLOW_DIR=$(ECO2_FLOW_DIR) SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 8_final final.gds openroad flow/final.tcl \
	  $(BRANCH_INPUTS) flow/gds.py $(ECO2_BRANCH_DIR)/7_eco.hash
	$(call eco2_branch_report,SS)
	$(call eco2_branch_report,FF)

eco2-branch-abstract: eco2-branch-final
	for corner in SS TT FF; do \
	  FLOW_DIR=$(ECO2_FLOW_DIR) CORNER=$$corner SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_$$corner \
	    pimc_branch_$$corner.lib openroad flow/abstract.tcl $(BRANCH_INPUTS) $(ECO2_BRANCH_DIR)/8_final.hash || exit 1; \
	done
	cmp $(BRANCH_DIR)/pimc_branch.lef $(ECO2_BRANCH_DIR)/pimc_branch.lef

# the top on its routed database before fill, timed with ECO 2's partition
# views
eco2-top-layout: eco2-branch-abstract top-final
	FLOW_DIR=$(ECO2_FLOW_DIR) BASE_DB=$(TOP_DIR)/7_eco.odb BASE_SPEF=$(TOP_DIR)/final_SS.spef \
	  SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco_vt 7_eco_vt.odb openroad eco/eco2_vt.tcl \
	  $(ECO2_INPUTS) $(TOP_CLOCK_INPUTS) $(TOP_DIR)/8_final.hash $(ECO2_BRANCH_DIR)/abstract_SS.hash \
	  $(ECO2_BRANCH_DIR)/abstract_FF.hash
	$(call eco2_hold,vt,hold,$(TOP_DIR)/final,$(ECO2_TOP_DIR)/reports/eco2_vt_changes.rpt,\
	  $(ECO2_TOP_DIR)/reports/eco2_hold_changes.rpt,$(TOP_SDC),pimc_top,$(TOP_CLOCK_INPUTS),$(ECO2_TOP_DIR))
	$(call eco2_hold,hold,hold_shift,$(TOP_DIR)/final,$(ECO2_TOP_DIR)/reports/eco2_hold_changes.rpt,\
	  $(ECO2_TOP_DIR)/reports/eco2_changes.rpt,$(TOP_TEST_SDC),pimc_top,$(TOP_CLOCK_INPUTS),$(ECO2_TOP_DIR))
	FLOW_DIR=$(ECO2_FLOW_DIR) ECO_FROM=7_eco_hold_shift ECO_TO=7_eco SWAPS_IN=$(ECO2_TOP_DIR)/reports/eco2_changes.rpt \
	  SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco 7_eco.odb openroad eco/eco2_route.tcl \
	  $(ECO2_INPUTS) $(TOP_CLOCK_INPUTS) $(ECO2_TOP_DIR)/7_eco_hold_shift.hash

eco2-top-final: eco2-top-layout
	FLOW_DIR=$(ECO2_FLOW_DIR) SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 8_final final.gds openroad flow/final.tcl \
	  $(TOP_CLOCK_INPUTS) flow/gds.py $(ECO2_TOP_DIR)/7_eco.hash $(ECO2_BRANCH_DIR)/abstract_TT.hash \
	  $(ECO2_BRANCH_DIR)/abstract_FF.hash

# power by group from a sign-off run's power analysis:
# make eco2-breakdown SIGNOFF_NAME=pimc_branch_eco2 LEVEL=pimc_branch
BREAKDOWN_GENERATION_pimc_branch = u_divider.* u_core_root.*
BREAKDOWN_GENERATION_pimc_top = u_clock.u_clk_sel.* u_clock.u_core_root.* u_clock.u_divider.*

eco2-breakdown:
	mkdir -p $(ECO2_DIR)/breakdown
	POWER_DIR=$(abspath $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/power) SPLIT_FILE=$(abspath $(ECO2_DIR)/breakdown/$(SIGNOFF_NAME).split.tsv) \
	  openroad -no_init -exit eco/power_split.tcl > $(ECO2_DIR)/breakdown/$(SIGNOFF_NAME).split.log 2>&1 || \
	  { tail -5 $(ECO2_DIR)/breakdown/$(SIGNOFF_NAME).split.log; exit 1; }
	$(PYTHON) eco/power_breakdown.py --power $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/power \
	  --split $(ECO2_DIR)/breakdown/$(SIGNOFF_NAME).split.tsv --generation $(BREAKDOWN_GENERATION_$(LEVEL)) \
	  --out $(ECO2_DIR)/breakdown/$(SIGNOFF_NAME).rpt
	cat $(ECO2_DIR)/breakdown/$(SIGNOFF_NAME).rpt
