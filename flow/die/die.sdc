# Die top timed with its partitions as Liberty views, for signoff
source /opt/signoff/sdc.tcl
source $::env(DIE_BUDGET)

# Clocks
# The other die's clock and reset pass through this die on a bare wire
# (DIE_FEEDS, input and output). The clock is forwarded as a generated clock.
create_clock -name $budget_clock -period $budget_period [get_ports $::env(DIE_CLOCK_PORT)]
set clock_port [get_ports $::env(DIE_CLOCK_PORT)]
set feed_inputs {}
set feed_outputs {}
foreach {input output} $::env(DIE_FEEDS) {
  lappend feed_inputs [get_ports $input]
  lappend feed_outputs [get_ports $output]
  if {$input ni $reset_ports} {
    create_clock -name $input -period $budget_period [get_ports $input]
    create_generated_clock -name $output -source [get_ports $input] -divide_by 1 [get_ports $output]
  }
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port environment
set bond_inputs {}
set bond_outputs {}
set package_inputs {}
set package_outputs {}
foreach port [get_ports *] {
  if {$port in [concat $clock_port $feed_inputs $feed_outputs]} continue
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[string match $bond_pattern $name]} {
    if {[regsub {\[.*} $name ""] in $unregistered} continue
    if {$direction eq "input"} { lappend bond_inputs $port } else { lappend bond_outputs $port }
  } elseif {$direction eq "input"} {
    lappend package_inputs $port
  } else {
    lappend package_outputs $port
  }
}
set_driving_cell -lib_cell BUFx24_ASAP7_75t_R -pin Y [concat $clock_port $feed_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $bond_inputs $package_inputs]
set_load 2 [concat $bond_outputs $package_outputs $feed_outputs]

# Clock arrival of each partition copy
# The partitions' registers are inside their Liberty views, where the clock
# arrival helpers cannot see them. Each copy's mean register arrival is taken
# from the flat STA of the same run at this corner and added to its budgets.
set arrival_file [dict get $::env(DIE_ARRIVAL) $::env(SIGNOFF_ROLE)]
set arrival {}
set register_count 0
set register_sum 0.0
set handle [open $arrival_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] copy registers mean
  dict set arrival $copy $mean
  incr register_count $registers
  set register_sum [expr {$register_sum + $registers * $mean}]
}
close $handle
if {!$register_count} { error "$arrival_file gives no clock arrival" }

proc copy_arrival {port} {
  upvar #0 arrival arrival
  set copies {}
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $arrival $copy]} { dict set copies $copy 1 }
  }
  if {[dict size $copies] != 1} { error "[get_full_name $port] reaches [dict size $copies] partition copies" }
  return [dict get $arrival [lindex [dict keys $copies] 0]]
}

proc port_budget {name} {
  upvar #0 budget_ports ports budget_default default
  if {[dict exists $ports $name]} { return [dict get $ports $name] }
  if {$default eq ""} { error "no budget for bond port $name" }
  return $default
}

# Bond budgets
set outside [at_mean_arrival $budget_clock]
foreach port $bond_inputs {
  set b [port_budget [get_full_name $port]]
  set late [copy_arrival $port]
  set_input_delay {*}$outside -max [expr {$late + $budget_period - [dict get $b own]}] $port
  set_input_delay {*}$outside -min [expr {$late + [dict get $b hold_other] + [dict get $b bond] - [dict get $b skew]}] $port
}
foreach port $bond_outputs {
  set b [port_budget [get_full_name $port]]
  set late [copy_arrival $port]
  set_output_delay {*}$outside -max [expr {$budget_period - [dict get $b own] - $late}] $port
  set_output_delay {*}$outside -min [expr {-[dict get $b hold_own] - $late}] $port
}

# Package ports
# These count from the mean arrival over every register of the die.
set die_mean [expr {$register_sum / $register_count}]
if {[llength $package_inputs]} {
  set_input_delay {*}$outside -max [expr {$die_mean + [dict get $package_input max]}] $package_inputs
  set_input_delay {*}$outside -min [expr {$die_mean + [dict get $package_input min]}] $package_inputs
}
if {[llength $package_outputs]} {
  set_output_delay {*}$outside -max [expr {[dict get $package_output max] - $die_mean}] $package_outputs
  set_output_delay {*}$outside -min [expr {[dict get $package_output min] - $die_mean}] $package_outputs
}

# Resets
# Every partition releases its reset through its own synchronizer, which
# block.sdc checks, so the die top bounds the reset wire alone. A reset that
# comes over the bond is the other die's feed, driven like the clock beside it.
foreach name $reset_ports {
  set port [get_ports -quiet $name]
  if {![llength $port] || [get_property $port direction] ne "input" || $port in $feed_inputs} continue
  if {$port ni $package_inputs} {
    set_driving_cell -lib_cell BUFx24_ASAP7_75t_R -pin Y $port
    set_input_delay {*}$outside -max [expr {$die_mean + [dict get $package_input max]}] $port
    set_input_delay {*}$outside -min [expr {$die_mean + [dict get $package_input min]}] $port
  }
  set_max_delay -ignore_clock_latency $reset_max_delay -from $port
  set_false_path -hold -from $port
}

# Reset feed
# A reset wire through the die, bounded but not held, like our own.
foreach input $feed_inputs output $feed_outputs {
  if {[get_full_name $input] ni $reset_ports} continue
  set_max_delay -ignore_clock_latency $reset_max_delay -from $input -to $output
  set_false_path -hold -from $input -to $output
}

# Electrical limits of the blocks
set_max_transition 120 [current_design]
set_max_fanout 32 [current_design]
