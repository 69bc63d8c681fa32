# Partition constraints in ps and fF. Interface budgets come from the planner's SDC.
source /opt/signoff/sdc.tcl

# Clock
set clock_name $::env(BLOCK_CLOCK)
set clock_port $::env(BLOCK_CLOCK_PORT)
create_clock -name $clock_name -period $::env(BLOCK_PERIOD_PS) [get_ports $clock_port]
set_clock_uncertainty -setup 20 [get_clocks $clock_name]
set_clock_uncertainty -hold 10 [get_clocks $clock_name]
set_clock_transition 20 [get_clocks $clock_name]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros ship one typical view for every corner, so they get twice the derate.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Electrical limits
set_max_transition 120 [current_design]
set_max_fanout 32 [current_design]

# Port environment
# Timing views are written without a driving cell, because write_timing_model
# would otherwise count its delay into every arc of the view.
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports $clock_port]]
if {![info exists ::env(BLOCK_VIEWS)] || $::env(BLOCK_VIEWS) eq "0"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clock_port]
}
set_load 2 [all_outputs]

# Interface budgets
# The planner writes its budgets against the bare clock. They are read with
# the clock words of at_mean_arrival in place of "-clock NAME", so that after
# the tree every port delay counts from the registers' mean clock arrival.
set outside [at_mean_arrival $clock_name]
set budgeted {}
if {[info exists ::env(BLOCK_BUDGET)] && $::env(BLOCK_BUDGET) ne ""} {
  set budget_file [open $::env(BLOCK_BUDGET)]
  set budget [read $budget_file]
  close $budget_file
  set port_delays [regexp -all -line {^\s*set_(input|output)_delay\s} $budget]
  set clocked [regexp -all -line "^\\s*set_(input|output)_delay\\s.*-clock $clock_name\\s" $budget]
  if {$clocked != $port_delays} {
    error "$::env(BLOCK_BUDGET): [expr {$port_delays - $clocked}] port delays do not name -clock $clock_name"
  }
  eval [string map [list "-clock $clock_name " "$outside "] $budget]
  foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $budget] { dict set budgeted $name 1 }

  # Reset synchronizer
  # A budget may drop the hold check of a reset only where the reset reaches
  # nothing but the asynchronous clears of the two reset_sync flops, whose
  # second stage samples the first and so cannot go metastable on release.
  set hold_cut {^\s*set_false_path -hold -from \[get_ports \{([^\}]+)\}\]}
  foreach {match name} [regexp -all -inline -line $hold_cut $budget] {
    set clears {}
    set nets [get_nets -quiet $name]
    if {![llength $nets]} { error "$::env(BLOCK_BUDGET): reset $name has no net of its own name" }
    while {[llength $nets]} {
      set next {}
      foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {![llength $lib_cell]} {
          error "$::env(BLOCK_BUDGET): reset $name reaches [get_full_name $cell], which has no Liberty cell"
        }
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $pin lib_pin_name] eq "RESETN" && [regexp {(^|[./])u_reset\.} [get_full_name $cell]]} {
          lappend clears [get_full_name $cell]
        } else {
          error "$::env(BLOCK_BUDGET): reset $name reaches [get_full_name $pin], not only the reset synchronizer"
        }
      }
      set nets $next
    }
    if {[llength [lsort -unique $clears]] != 2} {
      error "$::env(BLOCK_BUDGET): reset $name clears [llength $clears] synchronizer flops, not 2"
    }
  }
}

# Ports the budget leaves out, and every port of a run without a budget, get
# half a period each way.
set free_inputs {}
foreach port $data_inputs {
  if {![dict exists $budgeted [get_name $port]]} { lappend free_inputs $port }
}
set free_outputs {}
foreach port [all_outputs] {
  if {![dict exists $budgeted [get_name $port]]} { lappend free_outputs $port }
}
set half [expr {$::env(BLOCK_PERIOD_PS) / 2.0}]
if {[llength $free_inputs]} {
  set_input_delay {*}$outside -max $half $free_inputs
  set_input_delay {*}$outside -min 0 $free_inputs
}
if {[llength $free_outputs]} {
  set_output_delay {*}$outside -max $half $free_outputs
  set_output_delay {*}$outside -min 0 $free_outputs
}
