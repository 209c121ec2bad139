yosys -import

source flow/kit.tcl
source $::env(LEVEL_CONFIG)
set out $::env(LEVEL_DIR)
set libs [kit_libs SS]

# cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $macros {
  if {[dict get $macro name] ni $synth_blackboxes} {
    read_liberty -lib -overwrite [dict get $macro libs SS]
  }
}

# hardened partitions keep their RTL ports and nothing else
set slang_args [list -D SYNTHESIS --top $top --compat=vcs --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Parameters left on a partition's instances are dropped, because OpenROAD's
# netlist reader rejects them.
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# generic synthesis, flat
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -run fine:
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flip-flops, then logic
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_args {}
foreach lib [kit_seq_libs SS] {
  lappend seq_args -liberty $lib
}
dfflibmap {*}$seq_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
# delay-oriented mapping: choice network, five rounds of restructuring and
# mapping, then buffering and sizing against the core period
set script "+&get,-n;&st;&dch;&nf"
for {set round 0} {$round < 5} {incr round} {
  append script ";&st;&syn2;&if,-g,-K,6;&synch2;&nf"
}
append script ";&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
# The core clock's cone is mapped on its own first, because one mapping of
# the whole level relaxes it to the slower divided clocks' longest path.
if {[info exists synth_core_clock]} {
  select -set core_flops w:$synth_core_clock {%co1:+[CLK]}
  select -set core_cone @core_flops {%ci1:+[D]} {%ci*:-[QN]}
  abc -script $script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $synth_clock_ps @core_cone
  select -clear
}
abc -script $script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $synth_clock_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[list $tie_hi_cell H] -locell {*}[list $tie_lo_cell L]
insbuf -buf {*}[list $buffer_cell A Y]

# reports and netlist
tee -o $out/reports/1_synth_check.rpt check
tee -o $out/reports/1_synth_stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
