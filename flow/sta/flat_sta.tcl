# Flat timing of one die at one corner, every partition copy with its own parasitics
set corner $::env(STA_CORNER)
set out $::env(STA_OUT)
file mkdir $out
set platform $::env(PLATFORM_DIR)
source $::env(STA_BUDGET)
source [expr {[info exists ::env(SIGNOFF_SDC)] ? $::env(SIGNOFF_SDC) : "/opt/signoff/sdc.tcl"}]

# Libraries
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${flavour}_*.lib*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
foreach lib [glob -nocomplain $platform/lib/NLDM/fakeram7_*.lib] { read_liberty $lib }

# Netlists
set spef_of {}
foreach {master netlist spef} $::env(STA_BLOCKS) {
  read_verilog $netlist
  dict set spef_of $master $spef
}
read_verilog $::env(STA_TOP_NETLIST)
link_design $::env(STA_DESIGN)

# Parasitics
read_spef $::env(STA_TOP_SPEF)
set copies 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![dict exists $spef_of $master]} { error "no parasitics given for [get_full_name $inst] ($master)" }
  read_spef -path [get_full_name $inst] [dict get $spef_of $master]
  incr copies
}
puts "flat sta: $copies partition copies annotated"

# Clock
set clock_net [get_nets -of_objects [get_pins [get_full_name [lindex [get_cells *] 0]]/$budget_clock_pin]]
set clock_port {}
foreach port [get_ports -of_objects $clock_net] {
  if {[get_property $port direction] eq "input"} { lappend clock_port $port }
}
if {[llength $clock_port] != 1} { error "no single die input drives $budget_clock_pin of the partitions" }
create_clock -name $budget_clock -period $budget_period $clock_port
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port environment
proc port_net {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} { error "port [get_full_name $port] is on no single net" }
  return $net
}

# A feed is a package input wired straight to an unregistered bond output,
# such as the top die's clock and reset on the bottom die.
proc is_feed {port} {
  upvar #0 bond_pattern pattern unregistered unregistered
  set net [port_net $port]
  if {[llength [get_pins -quiet -of_objects $net]]} { return 0 }
  set outputs [lsearch -all -inline -not -exact [get_ports -of_objects $net] $port]
  if {![llength $outputs]} { return 0 }
  foreach other $outputs {
    set name [get_full_name $other]
    if {![string match $pattern $name] || [lsearch -exact $unregistered [regsub {\[.*} $name ""]] < 0} { return 0 }
  }
  return 1
}
set feed_inputs {}
set bond_inputs {}
set bond_outputs {}
set package_inputs {}
set package_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq [get_full_name $clock_port]} continue
  set direction [get_property $port direction]
  if {$direction eq "input" && ![string match $bond_pattern $name] && [is_feed $port]} {
    lappend feed_inputs $port
    continue
  }
  if {[string match $bond_pattern $name]} {
    if {[lsearch -exact $unregistered [regsub {\[.*} $name ""]] >= 0} continue
    if {$direction eq "input"} { lappend bond_inputs $port } else { lappend bond_outputs $port }
  } elseif {$direction eq "input"} {
    lappend package_inputs $port
  } else {
    lappend package_outputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $bond_inputs $package_inputs]
set_load 2 [concat $bond_outputs $package_outputs]

# The package's clock buffer is assumed to be a BUFx24, and on the top die
# the bottom die's feed stands in the same place.
set_driving_cell -lib_cell BUFx24_ASAP7_75t_R -pin Y [concat $clock_port $feed_inputs]

# Clock arrival of every partition copy
# Each copy's registers are timed against their own mean arrival, as the
# copy's block was, so a port's budget counts from the copy it enters.
lassign [::clock_arrival::measure $budget_clock] clock_name clock_pins clock_means
set copy_pins {}
dict for {pin corners} $clock_pins {
  set copy [lindex [split [sta::get_full_name $pin] /] 0]
  dict lappend copy_pins $copy [list $pin [lindex [dict values $corners] 0]]
}
set arrival_table [open $out/clock_arrival.tsv w]
puts $arrival_table "instance\tregisters\tmean_ps\tmin_ps\tmax_ps"
set copy_reference {}
foreach copy [lsort [dict keys $copy_pins]] {
  set times [lmap item [dict get $copy_pins $copy] { lindex $item 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best {}
  foreach item [dict get $copy_pins $copy] {
    lassign $item pin time
    set off [expr {abs($time - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $pin] }
  }
  dict set copy_reference $copy [lindex $best 1]
  puts $arrival_table [format "%s\t%d\t%.1f\t%.1f\t%.1f" $copy [llength $times] [sta::time_sta_ui $mean] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
}
close $arrival_table
foreach inst [get_cells *] {
  if {![dict exists $copy_reference [get_full_name $inst]]} { error "no register of [get_full_name $inst] is clocked by $clock_name" }
}

proc copy_outside {port} {
  upvar #0 clock_name clock copy_reference reference
  set copies {}
  foreach pin [get_pins -quiet -of_objects [port_net $port]] {
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $reference $copy]} { dict set copies $copy 1 }
  }
  if {[dict size $copies] != 1} {
    puts "flat sta: bond port [get_full_name $port] reaches [dict size $copies] partition copies, so it counts from the die's mean"
    incr ::die_referenced
    return $::die_outside
  }
  return [list -clock $clock -reference_pin [dict get $reference [lindex [dict keys $copies] 0]]]
}
set die_outside [at_mean_arrival $budget_clock]
set die_referenced 0

# Bond budgets
# A die's share counts from its registers' mean clock arrival. An input sees
# the other die's share, the bond and the skew; its earliest change is the other
# die's hold minimum plus the bond, less the skew.
set outside [at_mean_arrival $budget_clock]
proc port_budget {name} {
  upvar #0 budget_ports ports budget_default default
  if {[dict exists $ports $name]} { return [dict get $ports $name] }
  if {$default eq ""} { error "no budget for bond port $name" }
  return $default
}
foreach port $bond_inputs {
  set b [port_budget [get_full_name $port]]
  set outside [copy_outside $port]
  set_input_delay {*}$outside -max [expr {$budget_period - [dict get $b own]}] $port
  set_input_delay {*}$outside -min [expr {[dict get $b hold_other] + [dict get $b bond] - [dict get $b skew]}] $port
}
foreach port $bond_outputs {
  set b [port_budget [get_full_name $port]]
  set outside [copy_outside $port]
  set_output_delay {*}$outside -max [expr {$budget_period - [dict get $b own]}] $port
  set_output_delay {*}$outside -min [expr {-[dict get $b hold_own]}] $port
}

# Package ports
# The bump plan's package figures, as the partitions assume them.
set outside [at_mean_arrival $budget_clock]
if {[llength $package_inputs]} {
  set_input_delay {*}$outside -max [dict get $package_input max] $package_inputs
  set_input_delay {*}$outside -min [dict get $package_input min] $package_inputs
}
if {[llength $package_outputs]} {
  set_output_delay {*}$outside -max [dict get $package_output max] $package_outputs
  set_output_delay {*}$outside -min [dict get $package_output min] $package_outputs
}

# Resets
foreach name $reset_ports {
  set port [get_ports -quiet $name]
  if {![llength $port] || [get_property $port direction] ne "input"} continue
  if {[lsearch -exact $feed_inputs $port] >= 0} continue
  if {[lsearch -exact $package_inputs $port] < 0} {
    set_input_delay {*}$outside -max [dict get $package_input max] $port
    set_input_delay {*}$outside -min [dict get $package_input min] $port
  }
  # Every partition releases its reset through its own reset synchronizer,
  # which block.sdc checks, and the die top has no cells.
  set_max_delay -ignore_clock_latency $reset_max_delay -from $port
  set_false_path -hold -from $port
}

# Bump-to-register slack
set table [open $out/interface.tsv w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
set worst_setup 1e9
set worst_hold 1e9
set failing 0
set untimed {}
foreach port [concat $bond_inputs $bond_outputs] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
    lappend untimed [get_full_name $port]
    continue
  }
  puts $table [format "%s\t%s\t%.1f\t%.1f" [get_full_name $port] [get_property $port direction] $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  if {$setup < 0 || $hold < 0} { incr failing }
}
close $table
report_checks -through [concat $bond_inputs $bond_outputs] -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $out/interface_setup.rpt
report_checks -through [concat $bond_inputs $bond_outputs] -path_delay min -group_path_count 5 \
  -digits 1 > $out/interface_hold.rpt

# Package ports, against the bump plan's package figures: listed with their
# slack, not judged here (the partitions' budgets and their sign-off hold
# them). A reset has no hold check at the die top, so its hold reads "-".
set package_table [open $out/package.tsv w]
puts $package_table "port\tdirection\tsetup_ps\thold_ps"
set package_untimed {}
set package_failing 0
set package_worst_setup 1e9
set package_worst_hold 1e9
foreach port [concat $package_inputs $package_outputs] {
  set name [get_full_name $port]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {![string is double -strict $setup] || abs($setup) > 1e20} {
    lappend package_untimed $name
    continue
  }
  set worst_setup_here [expr {min($package_worst_setup, $setup)}]
  if {[lsearch -exact $reset_ports $name] >= 0} {
    puts $package_table [format "%s\t%s\t%.1f\t-" $name [get_property $port direction] $setup]
    set package_worst_setup $worst_setup_here
    if {$setup < 0} { incr package_failing }
    continue
  }
  if {![string is double -strict $hold] || abs($hold) > 1e20} {
    lappend package_untimed $name
    continue
  }
  puts $package_table [format "%s\t%s\t%.1f\t%.1f" $name [get_property $port direction] $setup $hold]
  set package_worst_setup $worst_setup_here
  set package_worst_hold [expr {min($package_worst_hold, $hold)}]
  if {$setup < 0 || $hold < 0} { incr package_failing }
}
close $package_table

# Internal paths
# Everything that starts or ends at a port is cut, so what is left is register
# to register and register to SRAM inside the partitions and across the die top.
set_false_path -from [concat $bond_inputs $package_inputs]
set_false_path -to [concat $bond_outputs $package_outputs]
# worst first over every group, since the asynchronous group would otherwise lead
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out/internal_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out/internal_hold.rpt
set internal_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set internal_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set internal_hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set internal_hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Electrical limits of the die
# The blocks' own limits, so the die-top wires and every copy are held to them.
set_max_transition 120 [current_design]
set_max_fanout 32 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/electrical.rpt
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set fanout_violations [sta::max_fanout_violation_count]

set summary [open $out/summary.txt w]
puts $summary "die $::env(STA_DESIGN)"
puts $summary "corner $corner"
puts $summary "derate early 0.95 late 1.05"
puts $summary "budget $budget_method"
puts $summary "partition_copies $copies"
puts $summary "bond_ports [expr {[llength $bond_inputs] + [llength $bond_outputs]}]"
puts $summary "bond_ports_untimed [llength $untimed]"
puts $summary "bond_ports_failing $failing"
puts $summary "bond_ports_die_reference $die_referenced"
puts $summary [format "interface_setup_wns_ps %.1f" $worst_setup]
puts $summary [format "interface_hold_wns_ps %.1f" $worst_hold]
puts $summary [format "internal_setup_wns_ps %.1f" $internal_wns]
puts $summary [format "internal_setup_tns_ps %.1f" $internal_tns]
puts $summary [format "internal_hold_wns_ps %.1f" $internal_hold_wns]
puts $summary [format "internal_hold_tns_ps %.1f" $internal_hold_tns]
puts $summary "package_ports [expr {[llength $package_inputs] + [llength $package_outputs]}]"
puts $summary "package_ports_untimed [llength $package_untimed]"
puts $summary "package_ports_failing $package_failing"
foreach {key worst} [list package_setup_wns_ps $package_worst_setup package_hold_wns_ps $package_worst_hold] {
  puts $summary "$key [expr {$worst < 1e9 ? [format %.1f $worst] : "-"}]"
}
puts $summary "max_slew_violations $slew_violations"
puts $summary "max_capacitance_violations $capacitance_violations"
puts $summary "max_fanout_violations $fanout_violations"
foreach name $untimed { puts $summary "untimed $name" }
foreach name $package_untimed { puts $summary "package_untimed $name" }
close $summary
puts "flat sta: [file join $out summary.txt]"

# Feed delays
# The top die's clock reaches its bump through this die, so its wire delay
# is part of the top die's clock arrival.
set feeds [open $out/feeds.tsv w]
puts $feeds "input\toutput\tdelay_ps"
foreach port $feed_inputs {
  set output [lsearch -all -inline -not -exact [get_ports -of_objects [port_net $port]] $port]
  set_input_delay 0 -clock $budget_clock $port
  set_output_delay 0 -clock $budget_clock $output
  set ends [find_timing_paths -from $port -to $output -path_delay max]
  if {![llength $ends]} { error "no timed path from feed [get_full_name $port] to [get_full_name $output]" }
  puts $feeds [format "%s\t%s\t%.1f" [get_full_name $port] [get_full_name $output] \
    [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
}
close $feeds

# An untimed bond port is a gap in the check, never a pass.
if {[llength $untimed]} { puts "flat sta: error: [llength $untimed] bond ports have no timed path"; exit 1 }
