source scripts/timing_views.tcl

# worst setup and hold of the paths that ECO 1 made or changed: into its
# new registers, through its new gates, and into the pins that it rewired
set corner [setting CORNER]
set mode [setting MODE]
set out [setting REPORT]
enable_checks
read_design pimc_branch $corner
read_mode pimc_branch $mode

set registers {rx_launch_clip$_DFFE_PP_ rx_in_clip_q$_DFFE_PP_ u_cancel.rx_clip$_DFF_P_ u_cancel.err_clip$_DFF_P_
  u_regs.clip_skip$_SDFFE_PP0P_}
set neighbours {rx_launch_valid$_SDFFE_PP0P_ rx_in_valid_q$_SDFFE_PP0P_ u_cancel.rx_valid$_SDFF_PP0_
  u_cancel.err_valid$_SDFF_PP0_ u_regs.adapt_en$_SDFFE_PP0P_}
set groups [list \
  "new registers, data" [get_pins -quiet [lmap name $registers {string cat $name /D}]] \
  "new registers, scan in" [get_pins -quiet [lmap name $registers {string cat $name /SI}]] \
  "registers after them in the chains, scan in" [get_pins -quiet [lmap name $neighbours {string cat $name /SI}]] \
  "rewired registers, data" [get_pins -quiet {u_nlms.error_valid$_SDFFE_PP0N_/D u_regs.cfg_rdata\[1\]$_SDFFE_PP0P_/D}]]

set lines [list "ECO 1 paths, pimc_branch, $mode at $corner" [parasitics_line] ""]
set failures 0
foreach {label pins} $groups {
  if {[llength $pins] != 5 && [llength $pins] != 2} {
    error "$label: [llength $pins] pins found"
  }
  foreach side {max min} {
    set found [worst_path $side -to $pins]
    if {$found eq {}} {
      lappend lines [format "%-46s %-5s unconstrained" $label $side]
      continue
    }
    lassign $found slack from to
    set status [expr {$slack >= 0 ? "pass" : "FAIL"}]
    if {$slack < 0} {
      incr failures
    }
    lappend lines [format "%-46s %-5s %8.1f ps  %s  %s to %s" $label $side $slack $status $from $to]
  }
}
foreach side {max min} {
  set found [worst_path $side -through [get_pins -quiet eco1_*/Y]]
  lassign $found slack from to
  lappend lines [format "%-46s %-5s %8.1f ps  %s  %s to %s" "through the new gates" $side $slack \
    [expr {$slack >= 0 ? "pass" : "FAIL"}] $from $to]
  if {$slack < 0} {
    incr failures
  }
}
lappend lines "" [expr {$failures == 0 ? "PASS ECO 1 paths, $mode at $corner" : "FAIL ECO 1 paths: $failures negative"}]
write_report $lines
exit [expr {$failures > 0}]
