.PHONY: sim-divider sim-divider-fault sim-xprop sim-xprop-fault

# divider phase and runt simulation, and the faults it must catch
sim-divider:
	tests/divider/run.sh

sim-divider-fault:
	tests/divider/run.sh fault

# four-state simulation of both synthesized levels: no control output
# unknown after reset, and the fault that it must catch
sim-xprop:
	tests/xprop/run.sh

sim-xprop-fault:
	tests/xprop/run.sh fault

# physical design flow

THREADS ?= 4
BUILD ?= build
PYTHON ?= python3

export THREADS
export FLOW_DIR := $(BUILD)/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

BRANCH_JSON ?= designs/pimc_branch.json
TOP_JSON ?= design.json

json_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

STAGE = flow/stage.sh
FLOW_COMMON = flow/common.tcl flow/kit.tcl flow/scan.tcl $(STAGE)

# pimc_branch

BRANCH_DIR = $(FLOW_DIR)/pimc_branch
BRANCH_CONFIG = flow/pimc_branch.cfg.tcl
BRANCH_RTL = $(call json_files,$(BRANCH_JSON))
BRANCH_SDC ?= constraints/pimc_branch.flow.sdc
BRANCH_INPUTS = $(FLOW_COMMON) $(BRANCH_CONFIG) $(BRANCH_SDC)

.PHONY: branch-synth branch-floorplan branch-pdn branch-place branch-abstract branch-check

branch-synth:
	@test -n "$(BRANCH_RTL)" || { echo "no RTL files in $(BRANCH_JSON)"; exit 1; }
	RTL_FILES="$(BRANCH_RTL)" $(STAGE) pimc_branch 1_synth 1_synth.v yosys flow/synth.tcl \
	  flow/kit.tcl $(BRANCH_CONFIG) $(BRANCH_JSON) $(BRANCH_RTL)

branch-floorplan: branch-synth
	SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 2_floorplan 2_floorplan.odb openroad flow/floorplan.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/1_synth.hash

branch-pdn: branch-floorplan
	SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 3_pdn 3_pdn.odb openroad flow/pdn.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/2_floorplan.hash

branch-place: branch-pdn
	SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 4_place 4_place.odb openroad flow/place.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/3_pdn.hash

# the partition's views for the top, one corner a session
branch-abstract: branch-place
	CORNER=SS SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_SS pimc_branch_SS.lib openroad flow/abstract.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/4_place.hash
	CORNER=FF SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_FF pimc_branch_FF.lib openroad flow/abstract.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/4_place.hash

branch-check: branch-place
	LEVEL_CONFIG=$(BRANCH_CONFIG) DATABASE=$(BRANCH_DIR)/4_place.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# pimc_top

TOP_DIR = $(FLOW_DIR)/pimc_top
TOP_CONFIG = flow/pimc_top.cfg.tcl
TOP_RTL = $(call json_files,$(TOP_JSON))
TOP_SDC ?= constraints/pimc_top.flow.sdc
TOP_INPUTS = $(FLOW_COMMON) $(TOP_CONFIG) $(TOP_SDC) $(BRANCH_DIR)/abstract_SS.hash $(BRANCH_DIR)/abstract_FF.hash

.PHONY: top-synth top-floorplan top-pdn top-place top-check

top-synth:
	@test -n "$(TOP_RTL)" || { echo "no RTL files in $(TOP_JSON)"; exit 1; }
	RTL_FILES="$(TOP_RTL)" $(STAGE) pimc_top 1_synth 1_synth.v yosys flow/synth.tcl \
	  flow/kit.tcl $(TOP_CONFIG) $(TOP_JSON) $(TOP_RTL)

top-floorplan: top-synth branch-abstract
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 2_floorplan 2_floorplan.odb openroad flow/floorplan.tcl \
	  $(TOP_INPUTS) $(TOP_DIR)/1_synth.hash

top-pdn: top-floorplan
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 3_pdn 3_pdn.odb openroad flow/pdn.tcl \
	  $(TOP_INPUTS) $(TOP_DIR)/2_floorplan.hash

top-place: top-pdn
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 4_place 4_place.odb openroad flow/place.tcl \
	  $(TOP_INPUTS) $(TOP_DIR)/3_pdn.hash

top-check: top-place
	LEVEL_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_DIR)/4_place.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# CI: the partition through placement, held to its floorplan

.PHONY: ci-flow check-floorplan-fault

ci-flow: branch-check check-floorplan-fault

check-floorplan-fault: branch-place
	LEVEL_CONFIG=$(BRANCH_CONFIG) DATABASE=$(BRANCH_DIR)/4_place.odb FAULT_DIR=$(BRANCH_DIR)/fault \
	  openroad -no_init -threads $(THREADS) -exit tests/faults/floorplan_pin_side.tcl

# continuous integration: the README's test command

CI_DIR = $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-cases ci-sims ci-signoff ci-early

ci: ci-cases ci-sims ci-signoff ci-flow ci-early

# one after the other, since both write the divider's build folder
ci-sims:
	$(MAKE) sim-divider
	$(MAKE) sim-divider-fault

# the committed vectors are exactly what the model generates
ci-cases:
	rm -rf $(CI_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_DIR)/cases
	diff -r tests/cases $(CI_DIR)/cases

ci-signoff:
	signoff run signoff/pimc_branch.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_branch
	signoff run signoff/pimc_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_top

ci-early: ci-flow top-synth
	signoff run signoff/pimc_branch.toml --early $(BRANCH_DIR)/4_place.odb -j $(THREADS) --out $(CI_DIR)/early_branch
	signoff run signoff/pimc_top.toml --early $(TOP_DIR)/1_synth.v -j $(THREADS) --out $(CI_DIR)/early_top

# scan flush simulation of a level's placed or routed netlist, and the
# broken chain that it must catch
LEVEL ?= pimc_branch
NETLIST ?= $(FLOW_DIR)/$(LEVEL)/4_place.v
CHAINS ?= $(FLOW_DIR)/$(LEVEL)/reports/scan_chains.rpt
PARTITION_NETLIST ?= $(FLOW_DIR)/pimc_branch/4_place.v
PARTITION_CHAINS ?= $(FLOW_DIR)/pimc_branch/reports/scan_chains.rpt
SCAN_FILES = $(NETLIST) $(CHAINS) $(if $(filter pimc_top,$(LEVEL)),$(PARTITION_NETLIST) $(PARTITION_CHAINS))

.PHONY: sim-scan sim-scan-fault

sim-scan: $(SCAN_FILES)
	SCAN_OUT=$(BUILD)/scan tests/scan/run.sh $(LEVEL) $(SCAN_FILES)

sim-scan-fault: $(SCAN_FILES)
	SCAN_OUT=$(BUILD)/scan tests/scan/run.sh $(LEVEL) $(SCAN_FILES) fault

$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb
	DATABASE=$< NETLIST=$@ openroad -no_init -exit tests/scan/netlist.tcl
