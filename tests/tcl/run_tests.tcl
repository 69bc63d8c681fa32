# Tests of the d2d Tcl package, run with: openroad -no_init -exit run_tests.tcl

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here ../..]]
set cases [file join $root tests cases tcl]
set package_dir [file join $root src tcl]
if {[info exists ::env(D2D_TCL_DIR)]} {
  set package_dir [file normalize $::env(D2D_TCL_DIR)]
}
lappend auto_path $package_dir
package require d2d

if {![info exists ::env(D2D_TEST_DIR)]} {
  puts "D2D_TEST_DIR is not set"
  exit 2
}
set out [file normalize $::env(D2D_TEST_DIR)]
if {![info exists ::env(FLOW_HOME)]} {
  puts "FLOW_HOME is not set"
  exit 2
}
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
file delete -force $out
file mkdir $out

set passed 0
set failed 0
set only [expr {[info exists ::env(D2D_TEST_ONLY)] ? $::env(D2D_TEST_ONLY) : "*"}]

# Harness

proc openroad_run {name args} {
  global out package_dir
  set script [file join $out $name.tcl]
  set channel [open $script w]
  puts $channel [list lappend auto_path $package_dir]
  puts $channel "package require d2d"
  puts $channel [list cd $out]
  puts $channel [join $args \n]
  close $channel
  set status [catch {exec openroad -no_init -threads 1 -exit $script 2>@1} log]
  set channel [open [file join $out $name.log] w]
  puts $channel $log
  close $channel
  return [list $status $log]
}

# A refusal must exit non-zero and name the problem.
proc expect_error {result pattern} {
  lassign $result status log
  if {$status == 0} {
    error "expected a refusal matching '$pattern', the run succeeded"
  }
  if {![regexp -- $pattern $log]} {
    set lines [lsearch -all -inline -regexp [split $log \n] {^(Error|\[ERROR|d2d:)}]
    error "expected an error matching '$pattern', got:\n[join [lrange $lines end-4 end] \n]"
  }
}

proc expect_ok {result} {
  lassign $result status log
  if {$status != 0} {
    set lines [lsearch -all -inline -regexp [split $log \n] {^(Error|\[ERROR|d2d:)}]
    error "run failed:\n[join [lrange $lines end-4 end] \n]"
  }
}

proc expect_equal {what actual expected} {
  if {$actual ne $expected} {
    error "$what is '$actual', expected '$expected'"
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc digest {paths} {
  set result {}
  foreach path $paths {
    lappend result [d2d::file_sha256 $path]
  }
  return $result
}

proc test {name body} {
  global passed failed only
  if {![string match $only $name]} {
    return
  }
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: $message"
    incr failed
  } else {
    puts "PASS $name"
    incr passed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# Setup

set status [catch {exec env D2D_TEST_DIR=$out openroad -no_init -threads 1 -exit \
  [file join $here make_master.tcl] 2>@1} log]
write_text [file join $out make_master.log] $log
if {$status || ![file exists [file join $out tmaster_placed.odb]]} {
  puts "FAIL setup: cannot build the tmaster databases, see [file join $out make_master.log]"
  incr failed
  finish
}
set master_fp [file join $out tmaster_fp.odb]
set master_placed [file join $out tmaster_placed.odb]
set die_lefs [list $tech_lef [file join $cases tmaster.lef] [file join $cases tbump.lef]]

source [file join $here floorplan_tests.tcl]
source [file join $here apply_tests.tcl]
source [file join $here version_tests.tcl]

finish
