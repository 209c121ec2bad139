# crossing skew report: clk_core against the divided clocks at every
# crossing register pair, each level at SS and FF in sessions side by side

CROSSING_DIR = $(BUILD)/crossing
CROSSING_LEVELS = pimc_top pimc_branch
CROSSING_REPORTS = $(foreach level,$(CROSSING_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(CROSSING_DIR)/$(level).$(corner).rpt))
CROSSING_VIEWS = $(TOP_NETLIST) $(BRANCH_NETLIST) \
  $(foreach corner,$(CHECK_CORNERS),$(subst {corner},$(corner),$(TOP_SPEF) $(BRANCH_SPEF)))

.PHONY: crossing-report crossing-report-fault

# A session passes only on a report whose last line says so.
crossing-report: $(CROSSING_VIEWS)
	@rm -rf $(CROSSING_DIR)
	@mkdir -p $(CROSSING_DIR)
	@$(MAKE) --no-print-directory -k -j $(THREADS) -O $(CROSSING_REPORTS) >$(CROSSING_DIR)/sessions.log 2>&1 || true
	@for report in $(CROSSING_REPORTS); do \
	  cat $$report 2>/dev/null || echo "FAIL $$report: not written, see $(CROSSING_DIR)/sessions.log"; echo; \
	done >$(CROSSING_DIR)/crossing.rpt
	@passed=$$(for report in $(CROSSING_REPORTS); do tail -1 $$report 2>/dev/null | grep '^PASS '; done | wc -l); \
	if [ $$passed -eq $(words $(CROSSING_REPORTS)) ]; then \
	  echo "CROSSING PASS: $$passed of $(words $(CROSSING_REPORTS)) sessions within the limit" >>$(CROSSING_DIR)/crossing.rpt; \
	else \
	  echo "CROSSING FAIL: $$passed of $(words $(CROSSING_REPORTS)) sessions pass" >>$(CROSSING_DIR)/crossing.rpt; \
	fi; \
	cat $(CROSSING_DIR)/crossing.rpt; \
	test $$passed -eq $(words $(CROSSING_REPORTS))

$(CROSSING_DIR)/%.rpt: $(CROSSING_VIEWS)
	LEVEL=$(basename $*) CORNER=$(subst .,,$(suffix $*)) $(TIMING_VIEWS) $(RUN_CHECK) $@ \
	  sta -no_init -exit scripts/crossing_report.tcl

# one capture register's clock made late, then parasitics cut short, on the
# partition at SS
crossing-report-fault: $(BRANCH_NETLIST) $(subst {corner},SS,$(BRANCH_SPEF))
	$(TIMING_VIEWS) FAULT_DIR=$(BUILD)/crossing-fault tclsh tests/faults/crossing_late_clock.tcl

# divider phase simulation on the final netlists: the top with four copies
# of the partition and the SRAM model, at zero delay, and the netlist edits
# that it must catch

DIVIDER_NETLIST_DIR = $(BUILD)/divider-netlist

.PHONY: sim-divider-netlist sim-divider-netlist-fault

sim-divider-netlist: $(TOP_NETLIST) $(BRANCH_NETLIST)
	DIVIDER_OUT=$(DIVIDER_NETLIST_DIR) tests/divider/netlist.sh $(TOP_NETLIST) $(BRANCH_NETLIST)

sim-divider-netlist-fault: $(TOP_NETLIST) $(BRANCH_NETLIST)
	DIVIDER_OUT=$(DIVIDER_NETLIST_DIR) tests/divider/netlist.sh $(TOP_NETLIST) $(BRANCH_NETLIST) fault
