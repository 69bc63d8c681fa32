# d2d package: floorplan export and change-list application inside openroad

package require json
package require json::write
package require sha256

namespace eval d2d {
  variable package_dir [file dirname [file normalize [info script]]]
  variable supply_types {POWER GROUND}
}

proc d2d::note {text} {
  puts "d2d: $text"
}

proc d2d::fail {text} {
  error "d2d: $text"
}

# JSON input

proc d2d::read_json {path format} {
  if {![file isfile $path]} {
    d2d::fail "cannot read $path"
  }
  set channel [open $path r]
  fconfigure $channel -encoding utf-8
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} data]} {
    d2d::fail "$path is not valid JSON ($data)"
  }
  if {[catch {dict get $data format} found] || $found ne $format} {
    d2d::fail "$path: format must be $format"
  }
  return $data
}

# Refuses a missing required key and any key not listed.
proc d2d::check_keys {data where required {optional {}}} {
  if {[catch {dict size $data}]} {
    d2d::fail "$where must be an object"
  }
  foreach key $required {
    if {![dict exists $data $key]} {
      d2d::fail "$where: missing key $key"
    }
  }
  foreach key [dict keys $data] {
    if {$key ni $required && $key ni $optional} {
      d2d::fail "$where: unknown key $key"
    }
  }
}

proc d2d::check_int_list {value count where} {
  if {[llength $value] != $count} {
    d2d::fail "$where must hold $count integers"
  }
  foreach item $value {
    if {![string is entier -strict $item]} {
      d2d::fail "$where must hold $count integers, found $item"
    }
  }
}

proc d2d::is_null {value} {
  return [expr {$value eq "null" || $value eq ""}]
}

# JSON output

proc d2d::json_string {text} {
  return [json::write string $text]
}

proc d2d::json_ints {values} {
  return "\[[join $values {, }]\]"
}

proc d2d::write_text_atomic {path text} {
  set scratch "$path.tmp[pid]"
  set channel [open $scratch w]
  fconfigure $channel -encoding utf-8 -translation lf
  puts -nonewline $channel $text
  close $channel
  file rename -force $scratch $path
}

# Files and options

proc d2d::file_sha256 {path} {
  return [string tolower [sha2::sha256 -hex -filename $path]]
}

proc d2d::pair_option {option value {must_exist 1}} {
  if {[llength $value] % 2 != 0} {
    d2d::fail "$option takes pairs of name and file, got '$value'"
  }
  set result [dict create]
  foreach {name path} $value {
    if {[dict exists $result $name]} {
      d2d::fail "$option names $name twice"
    }
    if {$must_exist && ![file isfile $path]} {
      d2d::fail "$option: file $path for $name does not exist"
    }
    dict set result $name [file normalize $path]
  }
  return $result
}

proc d2d::require_keys {command keys_name names} {
  upvar 1 $keys_name keys
  foreach name $names {
    if {![info exists keys($name)]} {
      d2d::fail "$command needs $name"
    }
  }
}

# Units

proc d2d::to_nm {dbu_per_micron value} {
  set scaled [expr {$value * 1000}]
  if {$scaled % $dbu_per_micron != 0} {
    d2d::fail "length of $value database units is not a whole number of nanometres"
  }
  return [expr {$scaled / $dbu_per_micron}]
}

proc d2d::to_dbu {dbu_per_micron value} {
  set scaled [expr {$value * $dbu_per_micron}]
  if {$scaled % 1000 != 0} {
    d2d::fail "length of $value nm is not a whole number of database units"
  }
  return [expr {$scaled / 1000}]
}

proc d2d::microns {nm} {
  return [format %.3f [expr {$nm / 1000.0}]]
}

# Names

proc d2d::split_bus {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name null]
}

proc d2d::direction {io_type} {
  return [string tolower $io_type]
}

# Child openroad processes

# Work that reads a database of its own runs in a separate openroad, so the
# design loaded here is never touched.
proc d2d::openroad_executable {} {
  set path [auto_execok openroad]
  if {$path eq ""} {
    set path [info nameofexecutable]
  }
  if {$path eq ""} {
    d2d::fail "cannot find the openroad executable"
  }
  return [lindex $path 0]
}

proc d2d::run_child {workdir name command} {
  variable package_dir
  set driver [file join $workdir $name.tcl]
  set log [file join $workdir $name.log]
  set error_file [file join $workdir $name.error]
  set channel [open $driver w]
  puts $channel [list lappend auto_path $package_dir]
  puts $channel "if {\[catch {package require d2d; $command} message\]} {"
  puts $channel "  set channel \[open [list $error_file] w\]"
  puts $channel "  puts -nonewline \$channel \$message"
  puts $channel "  close \$channel"
  puts $channel "  exit 1"
  puts $channel "}"
  puts $channel "exit 0"
  close $channel

  set status [catch {exec [d2d::openroad_executable] -no_init -threads 1 -exit $driver >& $log} output]
  if {[file exists $error_file]} {
    set channel [open $error_file r]
    set message [read $channel]
    close $channel
    error $message
  }
  if {$status} {
    set channel [open $log r]
    set tail [lrange [split [string trimright [read $channel]] \n] end-9 end]
    close $channel
    d2d::fail "$name failed in its own openroad:\n[join $tail \n]"
  }
}

source [file join $d2d::package_dir floorplan.tcl]
source [file join $d2d::package_dir quick_place.tcl]
source [file join $d2d::package_dir apply_changes.tcl]

package provide d2d 1.3
