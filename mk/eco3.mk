# ECO 3: the basis generator's output loads on the core edge after each
# capture edge, and the canceller's valid bit and clip flag load with its
# result
#
# Release 1.2's sources stay as they are. ECO 3's RTL and bench are patches
# applied after ECO 1's to a copy in the build folder, and its layout is a
# script on ECO 1's routed partition database.

ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = $(ECO_PATCHES) eco/eco3_rtl.patch eco/eco3_bench.patch
ECO3_FLOW_DIR = $(ECO3_DIR)/flow
ECO3_BRANCH_DIR = $(ECO3_FLOW_DIR)/pimc_branch
ECO3_TOP_DIR = $(ECO3_FLOW_DIR)/pimc_top
ECO3_BRANCH_JSON = eco/pimc_branch_eco3.json
ECO3_BRANCH_RTL = $(call json_files,$(ECO3_BRANCH_JSON))

.PHONY: eco3-source eco3-synth

eco3-source:
	@sum=$$(find rtl tb model $(ECO3_PATCHES) -type f | sort | xargs sha256sum | sha256sum); \
	if [ -d $(ECO3_SRC) ] && [ "$$(cat $(ECO3_DIR)/src.sha 2>/dev/null)" = "$$sum" ]; then \
	  echo "ECO 3 sources up to date"; exit 0; \
	fi; \
	rm -rf $(ECO3_SRC) $(ECO3_DIR)/src.sha; \
	mkdir -p $(ECO3_SRC); \
	cp -r rtl tb model $(ECO3_SRC)/; \
	for patch in $(ECO3_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO3_SRC) < $$patch || exit 1; \
	done; \
	echo "$$sum" > $(ECO3_DIR)/src.sha; \
	echo "ECO 3 sources patched in $(ECO3_SRC)"

eco3-synth: eco3-source
	FLOW_DIR=$(ECO3_FLOW_DIR) RTL_FILES="$(ECO3_BRANCH_RTL)" $(STAGE) pimc_branch 1_synth 1_synth.v yosys flow/synth.tcl \
	  flow/kit.tcl $(BRANCH_CONFIG) $(ECO3_BRANCH_JSON) $(ECO3_BRANCH_RTL)

.PHONY: eco3-layout eco3-final eco3-abstract eco3-top

# The ECO's routed database takes the name of the routed stage that the
# flow's final and view stages read.
eco3-layout: eco-final
	FLOW_DIR=$(ECO3_FLOW_DIR) BASE_DB=$(ECO_BRANCH_DIR)/7_eco.odb SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco 7_eco.odb \
	  openroad eco/eco3.tcl $(BRANCH_INPUTS) $(ECO_BRANCH_DIR)/7_eco.hash

eco3_report = FLOW_DIR=$(ECO3_FLOW_DIR) REPORT_STAGE=final CORNER=$(1) SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch final_$(1) \
	  reports/final_$(1)_timing.rpt openroad flow/report.tcl $(BRANCH_INPUTS) $(ECO3_BRANCH_DIR)/8_final.hash

eco3-final: eco3-layout
	FLOW_DIR=$(ECO3_FLOW_DIR) SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 8_final final.gds openroad flow/final.tcl \
	  $(BRANCH_INPUTS) flow/gds.py $(ECO3_BRANCH_DIR)/7_eco.hash
	$(call eco3_report,SS)
	$(call eco3_report,FF)

# each corner's view in a session of its own
eco3-abstract: eco3-final
	for corner in SS TT FF; do \
	  FLOW_DIR=$(ECO3_FLOW_DIR) CORNER=$$corner SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_$$corner \
	    pimc_branch_$$corner.lib openroad flow/abstract.tcl $(BRANCH_INPUTS) $(ECO3_BRANCH_DIR)/8_final.hash || exit 1; \
	done
	cmp $(BRANCH_DIR)/pimc_branch.lef $(ECO3_BRANCH_DIR)/pimc_branch.lef

# the top's database, unchanged, and its layout merged with the ECO's
# partition layout
eco3-top: eco3-abstract top-final
	FLOW_DIR=$(ECO3_FLOW_DIR) BASE_DIR=$(TOP_DIR) $(STAGE) pimc_top eco3_top final.gds openroad eco/top.tcl \
	  flow/kit.tcl $(TOP_CONFIG) flow/gds.py $(TOP_DIR)/8_final.hash $(ECO3_BRANCH_DIR)/8_final.hash
