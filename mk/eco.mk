# ECO 1: clipped receive samples skip the NLMS update (BCTRL CLIP_SKIP)
#
# Release 1.1's sources and flow stay as they are and still build its
# databases. The ECO's RTL, model and bench are patches applied to a copy in
# the build folder, and its layout is a script on the partition's routed
# database. The top's database is not changed.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_BRANCH_DIR = $(ECO_FLOW_DIR)/pimc_branch
ECO_TOP_DIR = $(ECO_FLOW_DIR)/pimc_top
ECO_BRANCH_JSON = eco/pimc_branch_eco1.json
ECO_BRANCH_RTL = $(call json_files,$(ECO_BRANCH_JSON))

.PHONY: eco-source eco-synth eco-layout eco-final eco-abstract eco-top eco-timing eco-timing-fault

# The copy is made again only when a source or a patch changes, since
# sign-off runs read it side by side.
eco-source:
	@sum=$$(find rtl tb model $(ECO_PATCHES) -type f | sort | xargs sha256sum | sha256sum); \
	if [ -d $(ECO_SRC) ] && [ "$$(cat $(ECO_DIR)/src.sha 2>/dev/null)" = "$$sum" ]; then \
	  echo "ECO sources up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SRC) $(ECO_DIR)/src.sha; \
	mkdir -p $(ECO_SRC); \
	cp -r rtl tb model $(ECO_SRC)/; \
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done; \
	echo "$$sum" > $(ECO_DIR)/src.sha; \
	echo "ECO sources patched in $(ECO_SRC)"

# the patched partition synthesized as release 1.1 was, for the equivalence
# check and for the names of the new registers
eco-synth: eco-source
	FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_BRANCH_RTL)" $(STAGE) pimc_branch 1_synth 1_synth.v yosys flow/synth.tcl \
	  flow/kit.tcl $(BRANCH_CONFIG) $(ECO_BRANCH_JSON) $(ECO_BRANCH_RTL)

# The ECO's routed database takes the name of the routed stage that the
# flow's final and view stages read.
eco-layout: branch-eco
	FLOW_DIR=$(ECO_FLOW_DIR) BASE_DB=$(BRANCH_DIR)/7_eco.odb SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco 7_eco.odb \
	  openroad eco/eco1.tcl flow/scan.tcl $(BRANCH_INPUTS) $(BRANCH_DIR)/7_eco.hash

eco_report = FLOW_DIR=$(ECO_FLOW_DIR) REPORT_STAGE=$(1) CORNER=$(2) SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch $(1)_$(2) \
	  reports/$(1)_$(2)_timing.rpt openroad flow/report.tcl $(BRANCH_INPUTS) $(ECO_BRANCH_DIR)/$(3).hash

eco-final: eco-layout
	FLOW_DIR=$(ECO_FLOW_DIR) SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 8_final final.gds openroad flow/final.tcl \
	  $(BRANCH_INPUTS) flow/gds.py $(ECO_BRANCH_DIR)/7_eco.hash
	$(call eco_report,final,SS,8_final)
	$(call eco_report,final,FF,8_final)

eco-abstract: eco-final
	for corner in SS TT FF; do \
	  FLOW_DIR=$(ECO_FLOW_DIR) CORNER=$$corner SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_$$corner \
	    pimc_branch_$$corner.lib openroad flow/abstract.tcl $(BRANCH_INPUTS) $(ECO_BRANCH_DIR)/8_final.hash || exit 1; \
	done

# the top's database, unchanged, and its layout merged with the ECO's
# partition layout; the partition's abstract must be release 1.1's
eco-top: eco-abstract top-final
	cmp $(BRANCH_DIR)/pimc_branch.lef $(ECO_BRANCH_DIR)/pimc_branch.lef
	FLOW_DIR=$(ECO_FLOW_DIR) BASE_DIR=$(TOP_DIR) $(STAGE) pimc_top eco1_top final.gds openroad eco/top.tcl \
	  flow/kit.tcl $(TOP_CONFIG) flow/gds.py $(TOP_DIR)/8_final.hash $(ECO_BRANCH_DIR)/8_final.hash

# the ECO's own paths at SS and FF in both modes, for its record
eco-timing:
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner BRANCH_NETLIST=$(ECO_BRANCH_DIR)/final.v BRANCH_SPEF=$(ECO_BRANCH_DIR)/final_{corner}.spef \
	    $(RUN_CHECK) $(ECO_DIR)/checks/eco1_paths/$$mode.$$corner.rpt sta -no_init -exit eco/timing.tcl || status=1; \
	done; done; exit $$status

# the same report on release 1.1's partition, which lacks the ECO's cells,
# must fail
eco-timing-fault:
	@if MODE=func CORNER=SS BRANCH_NETLIST=$(BRANCH_DIR)/final.v BRANCH_SPEF=$(BRANCH_DIR)/final_{corner}.spef \
	    $(RUN_CHECK) $(ECO_DIR)/checks/eco1_paths_fault/func.SS.rpt sta -no_init -exit eco/timing.tcl >/dev/null 2>&1; then \
	  echo "fault not caught: the ECO path report passed on release 1.1's partition"; exit 1; \
	else \
	  echo "fault caught: the ECO path report fails on release 1.1's partition"; \
	fi
