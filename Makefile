.PHONY: sim-divider sim-divider-fault sim-xprop sim-xprop-fault

# divider phase and runt simulation, and the faults it must catch
sim-divider:
	tests/divider/run.sh

sim-divider-fault:
	tests/divider/run.sh fault

# four-state simulation of both levels' netlists: no control output
# unknown after reset, and the fault that it must catch
XPROP_VIEWS = XPROP_OUT=$(CHECK_DIR)/xprop TOP_NETLIST=$(TOP_NETLIST) BRANCH_NETLIST=$(BRANCH_NETLIST)

sim-xprop:
	$(XPROP_VIEWS) tests/xprop/run.sh

sim-xprop-fault:
	$(XPROP_VIEWS) tests/xprop/run.sh fault

# physical design flow

THREADS ?= 4
BUILD ?= build
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

export THREADS
export PYTHON_EXE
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
BRANCH_TEST_SDC = constraints/pimc_branch.test.sdc
BRANCH_INPUTS = $(FLOW_COMMON) $(BRANCH_CONFIG) $(BRANCH_SDC) constraints/pimc_branch.func.sdc constraints/pimc_branch.receive.tcl

.PHONY: branch-synth branch-floorplan branch-pdn branch-place branch-cts branch-grt branch-route branch-eco branch-final branch-abstract branch-check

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

# clock trees and repair at SS, hold at FF, then hold in test mode at SS and
# FF with the test constraints, each corner reported in a session of its own
branch-cts: branch-place
	SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 5_1_cts 5_1_cts.odb openroad flow/cts.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/4_place.hash
	HOLD_FROM=5_1_cts HOLD_TO=5_2_hold SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 5_2_hold 5_2_hold.odb openroad flow/hold.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/5_1_cts.hash
	CORNER=SS HOLD_FROM=5_2_hold HOLD_TO=5_3_shift_SS SDC_FILES="$(BRANCH_TEST_SDC)" $(STAGE) pimc_branch 5_3_shift_SS \
	  5_3_shift_SS.odb openroad flow/hold_shift.tcl $(BRANCH_INPUTS) $(BRANCH_TEST_SDC) $(BRANCH_DIR)/5_2_hold.hash
	CORNER=FF HOLD_FROM=5_3_shift_SS HOLD_TO=5_cts SDC_FILES="$(BRANCH_TEST_SDC)" $(STAGE) pimc_branch 5_cts 5_cts.odb \
	  openroad flow/hold_shift.tcl $(BRANCH_INPUTS) $(BRANCH_TEST_SDC) $(BRANCH_DIR)/5_3_shift_SS.hash
	$(call branch_report,5_cts,SS,5_cts)
	$(call branch_report,5_cts,FF,5_cts)

branch-grt: branch-cts
	SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 6_grt 6_grt.odb openroad flow/grt.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/5_cts.hash
	$(call branch_report,6_grt,FF,6_grt)

branch-route: branch-grt
	SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_route 7_route.odb openroad flow/route.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/6_grt.hash

# hold mended on the routed database, with its wires extracted in a session
# of their own, then slew, load and setup at SS, then hold once more
branch-eco: branch-route
	ECO_FROM=7_route SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_route_FF 7_route_FF.spef openroad flow/eco_extract.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/7_route.hash
	ECO_FROM=7_route ECO_TO=7_eco_hold SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco_hold 7_eco_hold.odb openroad flow/eco.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/7_route_FF.hash
	ECO_FROM=7_eco_hold SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco_hold_FF 7_eco_hold_FF.spef openroad flow/eco_extract.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/7_eco_hold.hash
	ECO_FROM=7_eco_hold ECO_TO=7_eco_design ECO_REPAIR=design SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco_design \
	  7_eco_design.odb openroad flow/eco.tcl $(BRANCH_INPUTS) $(BRANCH_DIR)/7_eco_hold_FF.hash
	ECO_FROM=7_eco_design SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco_design_FF 7_eco_design_FF.spef openroad \
	  flow/eco_extract.tcl $(BRANCH_INPUTS) $(BRANCH_DIR)/7_eco_design.hash
	ECO_FROM=7_eco_design ECO_TO=7_eco SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 7_eco 7_eco.odb openroad flow/eco.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/7_eco_design_FF.hash

branch-final: branch-eco
	SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch 8_final final.gds openroad flow/final.tcl \
	  $(BRANCH_INPUTS) flow/gds.py $(BRANCH_DIR)/7_eco.hash
	$(call branch_report,final,SS,8_final)
	$(call branch_report,final,FF,8_final)

# timing and clocks of a database at one corner, after the stage that wrote it
branch_report = REPORT_STAGE=$(1) CORNER=$(2) SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch $(1)_$(2) \
	  reports/$(1)_$(2)_timing.rpt openroad flow/report.tcl $(BRANCH_INPUTS) $(BRANCH_DIR)/$(3).hash

# the partition's views for the top from the final stage, one corner a session
branch-abstract: branch-final
	CORNER=SS SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_SS pimc_branch_SS.lib openroad flow/abstract.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/8_final.hash
	CORNER=TT SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_TT pimc_branch_TT.lib openroad flow/abstract.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/8_final.hash
	CORNER=FF SDC_FILES="$(BRANCH_SDC)" $(STAGE) pimc_branch abstract_FF pimc_branch_FF.lib openroad flow/abstract.tcl \
	  $(BRANCH_INPUTS) $(BRANCH_DIR)/8_final.hash

branch-check: branch-place
	LEVEL_CONFIG=$(BRANCH_CONFIG) DATABASE=$(BRANCH_DIR)/4_place.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# pimc_top

TOP_DIR = $(FLOW_DIR)/pimc_top
TOP_CONFIG = flow/pimc_top.cfg.tcl
TOP_RTL = $(call json_files,$(TOP_JSON))
TOP_SDC ?= constraints/pimc_top.flow.sdc
TOP_TEST_SDC = constraints/pimc_top.test.sdc
TOP_INPUTS = $(FLOW_COMMON) $(TOP_CONFIG) $(TOP_SDC) constraints/pimc_top.func.sdc $(BRANCH_DIR)/abstract_SS.hash $(BRANCH_DIR)/abstract_TT.hash \
  $(BRANCH_DIR)/abstract_FF.hash
TOP_CLOCK_INPUTS = $(TOP_INPUTS) flow/top_clock.tcl

.PHONY: top-synth top-floorplan top-pdn top-place top-congestion top-cts top-grt top-route top-eco top-final top-check check-pdn-fault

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
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 4_place 4_place.odb openroad flow/place.tcl flow/port_buffers.tcl \
	  $(TOP_INPUTS) $(TOP_DIR)/3_pdn.hash

# a floorplan judged on its placement: global routing and setup, no tree
top-congestion: top-place
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 4_congestion 4_congestion.odb openroad flow/congestion.tcl \
	  $(TOP_INPUTS) $(TOP_DIR)/4_place.hash

# clock trees, hold at FF, then hold in test mode at SS and FF with the test
# constraints
top-cts: top-place
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 5_1_cts 5_1_cts.odb openroad flow/cts.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/4_place.hash
	HOLD_FROM=5_1_cts HOLD_TO=5_2_hold SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 5_2_hold 5_2_hold.odb openroad flow/hold.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/5_1_cts.hash
	CORNER=SS HOLD_FROM=5_2_hold HOLD_TO=5_3_shift_SS SDC_FILES="$(TOP_TEST_SDC)" $(STAGE) pimc_top 5_3_shift_SS 5_3_shift_SS.odb \
	  openroad flow/hold_shift.tcl $(TOP_CLOCK_INPUTS) $(TOP_TEST_SDC) $(TOP_DIR)/5_2_hold.hash
	CORNER=FF HOLD_FROM=5_3_shift_SS HOLD_TO=5_cts SDC_FILES="$(TOP_TEST_SDC)" $(STAGE) pimc_top 5_cts 5_cts.odb \
	  openroad flow/hold_shift.tcl $(TOP_CLOCK_INPUTS) $(TOP_TEST_SDC) $(TOP_DIR)/5_3_shift_SS.hash

top-grt: top-cts
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 6_grt 6_grt.odb openroad flow/grt.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/5_cts.hash

top-route: top-grt
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_route 7_route.odb openroad flow/route.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/6_grt.hash

# at the top a second hold round with the test constraints, since the
# flow's own keep scan_clk out of the divided trees, then slew, load and
# setup at SS, then hold once more
top-eco: top-route
	ECO_FROM=7_route SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_route_FF 7_route_FF.spef openroad flow/eco_extract.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/7_route.hash
	ECO_FROM=7_route ECO_TO=7_eco_func SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco_func 7_eco_func.odb openroad flow/eco.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/7_route_FF.hash
	ECO_FROM=7_eco_func SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco_func_FF 7_eco_func_FF.spef openroad flow/eco_extract.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/7_eco_func.hash
	ECO_FROM=7_eco_func ECO_TO=7_eco_shift SDC_FILES="$(TOP_TEST_SDC)" $(STAGE) pimc_top 7_eco_shift 7_eco_shift.odb \
	  openroad flow/eco.tcl $(TOP_CLOCK_INPUTS) $(TOP_TEST_SDC) $(TOP_DIR)/7_eco_func_FF.hash
	ECO_FROM=7_eco_shift SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco_shift_FF 7_eco_shift_FF.spef openroad flow/eco_extract.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/7_eco_shift.hash
	ECO_FROM=7_eco_shift ECO_TO=7_eco_design ECO_REPAIR=design SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco_design \
	  7_eco_design.odb openroad flow/eco.tcl $(TOP_CLOCK_INPUTS) $(TOP_DIR)/7_eco_shift_FF.hash
	ECO_FROM=7_eco_design SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco_design_FF 7_eco_design_FF.spef openroad \
	  flow/eco_extract.tcl $(TOP_CLOCK_INPUTS) $(TOP_DIR)/7_eco_design.hash
	ECO_FROM=7_eco_design ECO_TO=7_eco SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 7_eco 7_eco.odb openroad flow/eco.tcl \
	  $(TOP_CLOCK_INPUTS) $(TOP_DIR)/7_eco_design_FF.hash

top-final: top-eco
	SDC_FILES="$(TOP_SDC)" $(STAGE) pimc_top 8_final final.gds openroad flow/final.tcl \
	  $(TOP_CLOCK_INPUTS) flow/gds.py $(TOP_DIR)/7_eco.hash

# the power-grid stage on two bad floorplans: rows left to the grid
# builder's channel repair, and a row too narrow for a strap pair
check-pdn-fault: $(TOP_DIR)/2_floorplan.odb
	LEVEL_CONFIG=$(TOP_CONFIG) SDC_FILES="$(TOP_SDC)" FLOORPLAN=$(TOP_DIR)/2_floorplan.odb FAULT_DIR=$(BUILD)/faults/pdn \
	  openroad -no_init -threads 1 -exit tests/faults/pdn_channel_repair.tcl

top-check: top-place
	LEVEL_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_DIR)/4_place.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# CI: the partition through placement, held to its floorplan

.PHONY: ci-flow ci-scan ci-power-check check-floorplan-fault

ci-flow: branch-check check-floorplan-fault ci-scan ci-power-check

# the partition's chains flushed on its placed netlist, then the broken chain
ci-scan: branch-place
	$(MAKE) sim-scan LEVEL=pimc_branch
	$(MAKE) sim-scan-fault LEVEL=pimc_branch

# the partition-power check on its committed case and on its bad twin
ci-power-check:
	$(MAKE) check-partition-power POWER_CASE=tests/cases/partition_power
	$(MAKE) check-partition-power-fault

check-floorplan-fault: branch-place
	LEVEL_CONFIG=$(BRANCH_CONFIG) DATABASE=$(BRANCH_DIR)/4_place.odb FAULT_DIR=$(BRANCH_DIR)/fault \
	  openroad -no_init -threads $(THREADS) -exit tests/faults/floorplan_pin_side.tcl

# continuous integration: the README's test command

CI_DIR = $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_BASE_CHECKS ?= lock,design,bench

.PHONY: ci ci-cases ci-sims ci-signoff ci-early

ci: ci-cases ci-sims ci-signoff ci-flow ci-early

# one after the other, since both write the divider's build folder
ci-sims:
	$(MAKE) sim-divider
	$(MAKE) sim-divider-fault

# the committed vectors are exactly what the model generates
# release 1.1's generator writes every case but ECO 1's, and the patched one
# writes them all
ci-cases: eco-source
	rm -rf $(CI_DIR)/cases $(CI_DIR)/eco_cases
	$(PYTHON) model/gen_cases.py --out $(CI_DIR)/cases
	diff -r --exclude=partition_power --exclude='clip.*' tests/cases $(CI_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(CI_DIR)/eco_cases
	diff -r --exclude=partition_power tests/cases $(CI_DIR)/eco_cases

# releases 1.1 and 1.2's configurations on their sources, ECO 3's in full,
# and release 1.2's bench on ECO 3's RTL
ci-signoff: eco-source eco3-source
	signoff run signoff/pimc_branch.toml --only $(CI_BASE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_branch
	signoff run signoff/pimc_top.toml --only $(CI_BASE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_top
	signoff run signoff/pimc_branch_eco1.toml --only $(CI_BASE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_branch_eco1
	signoff run signoff/pimc_top_eco1.toml --only $(CI_BASE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_top_eco1
	signoff run signoff/pimc_branch_eco3.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_branch_eco3
	signoff run signoff/pimc_top_eco3.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_top_eco3
	signoff run signoff/pimc_branch_eco3.toml -D bench=eco3_locked --only bench -j $(THREADS) --out $(CI_DIR)/signoff_branch_locked
	signoff run signoff/pimc_top_eco3.toml -D bench=eco3_locked --only bench -j $(THREADS) --out $(CI_DIR)/signoff_top_locked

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

SCAN_DIR ?= $(BUILD)/scan

sim-scan: $(SCAN_FILES)
	SCAN_OUT=$(SCAN_DIR) tests/scan/run.sh $(LEVEL) $(SCAN_FILES)

sim-scan-fault: $(SCAN_FILES)
	SCAN_OUT=$(SCAN_DIR) tests/scan/run.sh $(LEVEL) $(SCAN_FILES) fault

$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb
	DATABASE=$< NETLIST=$@ openroad -no_init -exit tests/scan/netlist.tcl

# project sign-off scripts

CHECK_DIR = $(BUILD)/checks
CHECK_CORNERS = SS FF
CHECK_MODES = func shift
CHECK_LEVELS = pimc_branch pimc_top
RUN_CHECK = scripts/run_check.sh

# {corner} in a SPEF path stands for SS or FF
TOP_NETLIST ?= $(TOP_DIR)/final.v
BRANCH_NETLIST ?= $(BRANCH_DIR)/final.v
TOP_SPEF ?= $(TOP_DIR)/final_{corner}.spef
BRANCH_SPEF ?= $(BRANCH_DIR)/final_{corner}.spef
TOP_DATABASE ?= $(TOP_DIR)/final.odb
BRANCH_DATABASE ?= $(BRANCH_DIR)/final.odb
FLAT_SDC ?= scripts/flat_func.sdc
TOP_SIGNOFF ?= $(BUILD)/signoff/pimc_top
BRANCH_SIGNOFF ?= $(BUILD)/signoff/pimc_branch
POWER_CASE ?=

TIMING_VIEWS = TOP_NETLIST=$(TOP_NETLIST) BRANCH_NETLIST=$(BRANCH_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) BRANCH_SPEF=$(BRANCH_SPEF) FLAT_SDC=$(FLAT_SDC)

.PHONY: check-clocks check-clocks-fault check-flat check-flat-fault check-shift check-shift-fault \
  check-slvt check-slvt-fault check-routed-floorplan check-routed-floorplan-fault \
  check-partition-power check-partition-power-fault check-placed-views check-scan check-scan-fault

# clock insertion, skew, crossing skew and clock slew from the top's clock
# ports, and from the partition's own clock pin for the partition alone
check-clocks:
	@status=0; for level in $(CHECK_LEVELS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner $(TIMING_VIEWS) $(RUN_CHECK) $(CHECK_DIR)/clocks/$$level.$$mode.$$corner.rpt \
	    sta -no_init -exit scripts/check_clocks.tcl || status=1; \
	done; done; done; exit $$status

check-clocks-fault:
	BRANCH_NETLIST=$(BRANCH_NETLIST) BRANCH_SPEF=$(BRANCH_SPEF) FAULT_DIR=$(CHECK_DIR)/faults/clocks \
	  tclsh tests/faults/clock_pin_resistance.tcl
	BRANCH_NETLIST=$(BRANCH_NETLIST) BRANCH_SPEF=$(BRANCH_SPEF) FAULT_DIR=$(CHECK_DIR)/faults/clocks \
	  tclsh tests/faults/clock_slew_limit.tcl

# both levels flat, each partition copy with its own parasitics
check-flat:
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  MODE=$$mode CORNER=$$corner $(TIMING_VIEWS) $(RUN_CHECK) $(CHECK_DIR)/flat/$$mode.$$corner.rpt \
	    sta -no_init -exit scripts/check_flat.tcl || status=1; \
	done; done; exit $$status

check-flat-fault:
	$(TIMING_VIEWS) FAULT_DIR=$(CHECK_DIR)/faults/flat tclsh tests/faults/flat_missing_clocks.tcl
	$(TIMING_VIEWS) FAULT_DIR=$(CHECK_DIR)/faults/flat tclsh tests/faults/flat_scan_enable.tcl

# shift and capture together, test_mode held at 1 and scan_en free, each level
check-shift:
	@status=0; for level in $(CHECK_LEVELS); do for corner in $(CHECK_CORNERS); do \
	  LEVEL=$$level CORNER=$$corner $(TIMING_VIEWS) $(RUN_CHECK) $(CHECK_DIR)/shift/$$level.$$corner.rpt \
	    sta -no_init -exit scripts/check_shift.tcl || status=1; \
	done; done; exit $$status

check-shift-fault:
	BRANCH_NETLIST=$(BRANCH_NETLIST) FAULT_DIR=$(CHECK_DIR)/faults/shift tclsh tests/faults/shift_unclocked.tcl
	BRANCH_NETLIST=$(BRANCH_NETLIST) FAULT_DIR=$(CHECK_DIR)/faults/shift tclsh tests/faults/shift_enable_held.tcl

check-slvt:
	TOP_DATABASE=$(TOP_DATABASE) BRANCH_DATABASE=$(BRANCH_DATABASE) $(RUN_CHECK) $(CHECK_DIR)/slvt/slvt.rpt \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_slvt.tcl

check-slvt-fault:
	TOP_DATABASE=$(TOP_DATABASE) BRANCH_DATABASE=$(BRANCH_DATABASE) FAULT_DIR=$(CHECK_DIR)/faults/slvt \
	  openroad -no_init -threads $(THREADS) -exit tests/faults/slvt_swap.tcl

# the floorplan targets held on the routed databases
check-routed-floorplan:
	@status=0; \
	LEVEL_CONFIG=$(BRANCH_CONFIG) DATABASE=$(BRANCH_DATABASE) $(RUN_CHECK) $(CHECK_DIR)/floorplan/pimc_branch.rpt \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl || status=1; \
	LEVEL_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_DATABASE) $(RUN_CHECK) $(CHECK_DIR)/floorplan/pimc_top.rpt \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

check-routed-floorplan-fault:
	LEVEL_CONFIG=$(BRANCH_CONFIG) DATABASE=$(BRANCH_DATABASE) FAULT_DIR=$(CHECK_DIR)/faults/floorplan \
	  openroad -no_init -threads $(THREADS) -exit tests/faults/floorplan_wire_layer.tcl
	LEVEL_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_DATABASE) FAULT_DIR=$(CHECK_DIR)/faults/floorplan \
	  openroad -no_init -threads $(THREADS) -exit tests/faults/floorplan_keepout_wire.tcl
	LEVEL_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_DATABASE) FAULT_DIR=$(CHECK_DIR)/faults/floorplan \
	  openroad -no_init -threads $(THREADS) -exit tests/faults/floorplan_stack.tcl

# each partition copy and SRAM carries its power in the top's IR analysis;
# POWER_CASE names a folder that stands in for the sign-off run and its layout
check-partition-power:
ifeq ($(POWER_CASE),)
	LEVEL_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_DATABASE) MACROS=$(CHECK_DIR)/power/macros.tsv \
	  openroad -no_init -threads $(THREADS) -exit scripts/macro_table.tcl
	MACROS=$(CHECK_DIR)/power/macros.tsv SIGNOFF_DIR=$(TOP_SIGNOFF) BRANCH_REPORT=$(BRANCH_SIGNOFF)/report.json \
	  $(RUN_CHECK) $(CHECK_DIR)/power/partition_power.rpt tclsh scripts/check_partition_power.tcl
else
	MACROS=$(POWER_CASE)/macros.tsv SIGNOFF_DIR=$(POWER_CASE) BRANCH_REPORT=$(POWER_CASE)/branch_report.json \
	  $(RUN_CHECK) $(CHECK_DIR)/power/$(notdir $(POWER_CASE)).rpt tclsh scripts/check_partition_power.tcl
endif

check-partition-power-fault:
	FAULT_DIR=$(CHECK_DIR)/faults/power tclsh tests/faults/partition_power_missing.tcl

# netlists and SPEF estimated from the placed databases, for the timing
# scripts until the routed views exist
check-placed-views:
	LEVEL_CONFIG=$(BRANCH_CONFIG) DATABASE=$(BRANCH_DIR)/4_place.odb NETLIST=$(CHECK_DIR)/views/pimc_branch.v \
	  SPEF=$(CHECK_DIR)/views/pimc_branch.spef openroad -no_init -threads $(THREADS) -exit scripts/placed_views.tcl
	LEVEL_CONFIG=$(TOP_CONFIG) DATABASE=$(TOP_DIR)/4_place.odb NETLIST=$(CHECK_DIR)/views/pimc_top.v \
	  SPEF=$(CHECK_DIR)/views/pimc_top.spef openroad -no_init -threads $(THREADS) -exit scripts/placed_views.tcl

# the scan flush of both levels' routed netlists, and the broken chain
BRANCH_CHAINS ?= $(BRANCH_DIR)/reports/scan_chains.rpt

check-scan:
	$(MAKE) sim-scan LEVEL=pimc_branch NETLIST=$(BRANCH_NETLIST) CHAINS=$(BRANCH_CHAINS)
	$(MAKE) sim-scan LEVEL=pimc_top NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(BRANCH_NETLIST) PARTITION_CHAINS=$(BRANCH_CHAINS)

check-scan-fault:
	$(MAKE) sim-scan-fault LEVEL=pimc_top NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(BRANCH_NETLIST) \
	  PARTITION_CHAINS=$(BRANCH_CHAINS)

# Release 1.3: every level to GDS from release 1.1's sources, ECO 1 and
# ECO 3 on the partition, the sign-off command on both ECO 3 levels, the
# earlier configurations' lock, design and bench, then the project's checks
# on ECO 3's design and its hand-off views; each runs even if an earlier one
# fails. Release 1.2's recipe is make signoff-1.2.

SIGNOFF_DIR = $(BUILD)/signoff
PROJECT_CHECKS = check-clocks check-flat check-shift check-slvt check-routed-floorplan check-partition-power check-scan \
  crossing-report sim-divider-netlist sim-xprop handoff

# an earlier release's bench, unchanged, on an ECO's RTL and netlists
LOCKED_BENCH_CHECKS = bench,gatesim

ECO_CHECK_VIEWS = BRANCH_NETLIST=$(ECO_BRANCH_DIR)/final.v BRANCH_SPEF=$(ECO_BRANCH_DIR)/final_{corner}.spef \
  BRANCH_DATABASE=$(ECO_BRANCH_DIR)/final.odb BRANCH_GDS=$(ECO_BRANCH_DIR)/final.gds \
  BRANCH_CHAINS=$(ECO_BRANCH_DIR)/reports/scan_chains.rpt TOP_GDS=$(ECO_TOP_DIR)/final.gds \
  BRANCH_SIGNOFF=$(SIGNOFF_DIR)/pimc_branch_eco1 TOP_SIGNOFF=$(SIGNOFF_DIR)/pimc_top_eco1 \
  CHECK_DIR=$(ECO_DIR)/checks CROSSING_DIR=$(ECO_DIR)/crossing DIVIDER_NETLIST_DIR=$(ECO_DIR)/divider-netlist \
  TOP_DATABASE=$(ECO_TOP_DIR)/final.odb HANDOFF_DIR=$(ECO_DIR)/handoff SCAN_DIR=$(ECO_DIR)/scan

.PHONY: signoff signoff-1.2 signoff-eco-branch signoff-eco-top signoff-sources signoff-base signoff-branch eco-checks \
  eco-checks-views signoff-eco3-branch signoff-eco3-top signoff-earlier eco3-checks eco3-checks-views

# SIGNOFF_FLAGS=--release runs the ECO levels' sign-off under the release
# bars.
SIGNOFF_FLAGS ?=

ECO3_CHECK_VIEWS = BRANCH_NETLIST=$(ECO3_BRANCH_DIR)/final.v BRANCH_SPEF=$(ECO3_BRANCH_DIR)/final_{corner}.spef \
  BRANCH_DATABASE=$(ECO3_BRANCH_DIR)/final.odb BRANCH_GDS=$(ECO3_BRANCH_DIR)/final.gds \
  BRANCH_CHAINS=$(ECO3_BRANCH_DIR)/reports/scan_chains.rpt TOP_GDS=$(ECO3_TOP_DIR)/final.gds \
  BRANCH_SIGNOFF=$(SIGNOFF_DIR)/pimc_branch_eco3 TOP_SIGNOFF=$(SIGNOFF_DIR)/pimc_top_eco3 \
  CHECK_DIR=$(ECO3_DIR)/checks CROSSING_DIR=$(ECO3_DIR)/crossing DIVIDER_NETLIST_DIR=$(ECO3_DIR)/divider-netlist \
  TOP_DATABASE=$(ECO3_TOP_DIR)/final.odb HANDOFF_DIR=$(ECO3_DIR)/handoff SCAN_DIR=$(ECO3_DIR)/scan

# The partition's ECO 3 and its sign-off run beside the top's flow, which
# needs only release 1.1's partition views. The top's sign-off runs beside
# the project's checks, except the partition-power check, which reads its
# report.
signoff:
	$(MAKE) -j2 top-final signoff-eco3-branch
	@status=0; \
	test "$$(cat $(SIGNOFF_DIR)/pimc_branch_eco3.status)" = 0 || status=1; \
	$(MAKE) eco3-top || status=1; \
	$(MAKE) -k -j3 signoff-eco3-top eco3-checks-views signoff-earlier || status=1; \
	test "$$(cat $(SIGNOFF_DIR)/pimc_top_eco3.status)" = 0 || status=1; \
	$(MAKE) check-partition-power $(ECO3_CHECK_VIEWS) || status=1; \
	exit $$status

signoff-eco3-branch: eco3-abstract eco3-synth
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	signoff run signoff/pimc_branch_eco3.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_branch_eco3 || status=$$?; \
	echo $$status > $(SIGNOFF_DIR)/pimc_branch_eco3.status

signoff-eco3-top: eco3-top
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	signoff run signoff/pimc_top_eco3.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_top_eco3 || status=$$?; \
	echo $$status > $(SIGNOFF_DIR)/pimc_top_eco3.status

# releases 1.1 and 1.2's configurations on their own sources (lock, design
# and bench), and release 1.2's bench on ECO 3's RTL and netlists
signoff-earlier: eco-source eco3-source
	@status=0; \
	for config in pimc_branch pimc_top pimc_branch_eco1 pimc_top_eco1; do \
	  signoff run signoff/$$config.toml --only $(CI_BASE_CHECKS) -j $(THREADS) --out $(SIGNOFF_DIR)/$$config || status=1; \
	done; \
	for level in branch top; do \
	  signoff run signoff/pimc_$${level}_eco3.toml -D bench=eco3_locked --only $(LOCKED_BENCH_CHECKS) -j $(THREADS) \
	    --out $(SIGNOFF_DIR)/pimc_$${level}_eco3_locked || status=1; \
	done; exit $$status

# the project's checks on ECO 3's views of both levels
eco3-checks: eco3-checks-views
	$(MAKE) check-partition-power $(ECO3_CHECK_VIEWS)

eco3-checks-views:
	@status=0; for check in $(filter-out check-partition-power,$(PROJECT_CHECKS)); do \
	  $(MAKE) $$check $(ECO3_CHECK_VIEWS) || status=1; \
	done; exit $$status

# the planted faults of the project's checks, on ECO 3's views
.PHONY: eco3-check-faults

eco3-check-faults:
	@status=0; for fault in $(ECO_CHECK_FAULTS); do $(MAKE) $$fault $(ECO3_CHECK_VIEWS) || status=1; done; \
	exit $$status

# Release 1.2, as it was run for that release: every level to GDS, ECO 1 on
# the partition, the sign-off command on both ECO 1 levels, release 1.1's
# configurations on their sources, the project's checks on ECO 1's views
signoff-1.2:
	$(MAKE) -j2 top-final signoff-eco-branch
	@status=0; \
	test "$$(cat $(SIGNOFF_DIR)/pimc_branch_eco1.status)" = 0 || status=1; \
	$(MAKE) eco-top || status=1; \
	$(MAKE) -k -j3 signoff-eco-top eco-checks-views signoff-sources || status=1; \
	test "$$(cat $(SIGNOFF_DIR)/pimc_top_eco1.status)" = 0 || status=1; \
	$(MAKE) check-partition-power $(ECO_CHECK_VIEWS) || status=1; \
	exit $$status

signoff-eco-branch: eco-abstract eco-synth
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	signoff run signoff/pimc_branch_eco1.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_branch_eco1 || status=$$?; \
	echo $$status > $(SIGNOFF_DIR)/pimc_branch_eco1.status

signoff-eco-top: eco-top
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	signoff run signoff/pimc_top_eco1.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_top_eco1 || status=$$?; \
	echo $$status > $(SIGNOFF_DIR)/pimc_top_eco1.status

# release 1.1's configurations on their own sources, and release 1.1's
# bench on the ECO's RTL and netlists
signoff-sources: eco-source
	signoff run signoff/pimc_branch.toml --only $(CI_BASE_CHECKS) -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_branch
	signoff run signoff/pimc_top.toml --only $(CI_BASE_CHECKS) -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_top
	signoff run signoff/pimc_branch_eco1.toml -D bench=locked --only $(LOCKED_BENCH_CHECKS) -j $(THREADS) \
	  --out $(SIGNOFF_DIR)/pimc_branch_eco1_locked
	signoff run signoff/pimc_top_eco1.toml -D bench=locked --only $(LOCKED_BENCH_CHECKS) -j $(THREADS) \
	  --out $(SIGNOFF_DIR)/pimc_top_eco1_locked

# the project's checks on the ECO's partition in release 1.1's top
eco-checks: eco-checks-views
	$(MAKE) check-partition-power $(ECO_CHECK_VIEWS)

eco-checks-views:
	@status=0; for check in $(filter-out check-partition-power,$(PROJECT_CHECKS)); do \
	  $(MAKE) $$check $(ECO_CHECK_VIEWS) || status=1; \
	done; exit $$status

# the planted faults of the project's checks, on the ECO's views
ECO_CHECK_FAULTS = check-clocks-fault check-flat-fault check-shift-fault check-slvt-fault check-routed-floorplan-fault \
  check-partition-power-fault check-scan-fault crossing-report-fault sim-divider-netlist-fault sim-xprop-fault \
  handoff-fault

.PHONY: eco-check-faults

eco-check-faults:
	@status=0; for fault in $(ECO_CHECK_FAULTS); do $(MAKE) $$fault $(ECO_CHECK_VIEWS) || status=1; done; \
	$(MAKE) eco-timing-fault || status=1; \
	exit $$status

# release 1.1's sign-off, as it was run for that release
signoff-base:
	$(MAKE) -j2 top-final signoff-branch
	@status=0; \
	test "$$(cat $(SIGNOFF_DIR)/pimc_branch.status)" = 0 || status=1; \
	signoff run signoff/pimc_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_top || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

signoff-branch: branch-final
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	signoff run signoff/pimc_branch.toml -j $(THREADS) --out $(SIGNOFF_DIR)/pimc_branch || status=$$?; \
	echo $$status > $(SIGNOFF_DIR)/pimc_branch.status

# deliverables and hand-off views, one file each
include $(wildcard mk/*.mk)
