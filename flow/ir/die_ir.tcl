# Static drop of one die-top grid, every partition drawing its current at its supply sites
source [file dirname [info script]]/ir_common.tcl

set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
set inputs $::env(IR_INPUTS)
set die $::env(IR_DIE)
file mkdir $out
file delete $out/reach.tsv $out/result.tsv

# The die top has no standard cells, and partitions and pads have no Liberty
# view, so this library is read for its units only.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_TT_nldm_220122.lib.gz
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# Loads
set loads {}
set handle [open $inputs/loads.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] kind name net x y power
  if {[$block findInst $name] eq "NULL"} { error "load on $name ($kind) is not an instance of [$block getName]" }
  lappend loads [list $kind $name $net $x $y $power]
}
close $handle

# Partitions and pads
set partitions {}
set pads {VDD {} VSS {}}
foreach inst [$block getInsts] {
  set types [lmap mterm [[$inst getMaster] getMTerms] { $mterm getSigType }]
  if {"POWER" in $types && "GROUND" in $types} {
    lappend partitions $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $pads [$net getName]]} {
      set box [$inst getBBox]
      set pad_half [expr {[$box getDX] / 2}]
      dict lappend pads [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set expected [lsort -unique [lmap load $loads { expr {[lindex $load 0] eq "partition" ? [lindex $load 1] : [continue]} }]]
set found [lsort [lmap inst $partitions { $inst getName }]]
if {$expected ne $found} { error "partitions of [$block getName] are $found, the loads name $expected" }

# Supply reach
# A partition pin that is off its net is not part of PSM's network at all, so
# the pins are checked first and the grid check then finds every partition
# whose straps have no path to a pad.
set reach {}
set reach_failed 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set want [dict get {POWER VDD GROUND VSS} $type]
    set net [$iterm getNet]
    set pin [expr {$net ne "NULL" && [$net getName] eq $want ? "connected" : "open"}]
    if {$pin eq "open"} { set reach_failed 1 }
    dict set reach [$inst getName] $want [list [[$iterm getMTerm] getName] $pin connected]
  }
  foreach net {VDD VSS} {
    if {![dict exists $reach [$inst getName] $net]} { error "partition [$inst getName] has no $net pin" }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch { check_power_grid -net $net -dont_require_terminals -error_file $out/$net.reach.txt } message]
  set text [utl::teeStringEnd]
  if {!$status} continue
  set reach_failed 1
  set named 0
  foreach {match pin} [regexp -all -inline {Unconnected instance (\S+)/\S+ at} $text] {
    if {[dict exists $reach $pin $net]} {
      dict set reach $pin $net [lreplace [dict get $reach $pin $net] 2 2 unconnected]
      set named 1
    }
  }
  if {!$named} { dict set reach * $net [list - - "grid check failed: $message"] }
}
set handle [open $out/reach.tsv w]
puts $handle "die\tinstance\tnet\tpin\tpin_net\tgrid"
dict for {name nets} $reach {
  dict for {net entry} $nets { puts $handle [join [concat $die $name $net $entry] \t] }
}
close $handle
if {$reach_failed} { error "supply reach of die $die failed, see $out/reach.tsv" }
puts "die $die: VDD and VSS of [llength $partitions] partitions reach the grid"

# Partition loads
# PSM joins an abstract's supply pins at one node through 1 mOhm links and
# draws the instance current there, which puts the whole partition load at
# mid-height and shorts its straps together. Each strap pin is therefore
# copied as a die-top wire of its net, the partition pins leave their nets in
# this session only, and the current is drawn by load cells on the straps.
set straps {VDD {} VSS {}}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $straps [$net getName]]} continue
    set wire [odb::dbSWire_create $net ROUTED]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "M7"} continue
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      dict lappend straps [$net getName] [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $iterm disconnect
  }
}
psm::clear_solvers

read_lef -library [file dirname [info script]]/ir_load.lef
set count 0
foreach load $loads {
  lassign $load kind name net x y power
  if {$kind eq "partition"} {
    set centre ""
    foreach strap [dict get $straps $net] {
      lassign $strap owner x0 y0 x1 y1
      if {$owner eq $name && $x0 >= $x - $pad_half && $x1 <= $x + $pad_half && $y0 <= $y && $y1 >= $y} {
        set centre [expr {($x0 + $x1) / 2}]
      }
    }
    if {$centre eq ""} { error "no $net strap of $name under its supply site ($x, $y) nm" }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster ir_load_[string tolower $net]] ir_load_${name}_[incr count]]
    $cell setLocation [expr {$centre - 32}] [expr {$y - 32}]
    $cell setPlacementStatus PLACED
    [lindex [$cell getITerms] 0] connect [$block findNet $net]
    set name [$cell getName]
  }
  set_pdnsim_inst_power -inst $name -power $power
}
puts "die $die: [llength $loads] load points"

# Grid resistance and supply voltages
ir_read_rc $platform
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# Feed points and analysis
# A feed point must be the centre of a pad of its net or lie on an M9 strap of
# that net, because PSM would move a point that hits no metal to the nearest
# node without a word.
set straps_m9 {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      dict lappend straps_m9 $net [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set rows {}
foreach net {VDD VSS} {
  set centres {}
  foreach centre [dict get $pads $net] { dict set centres $centre 1 }
  set points [ir_read_vsrc $inputs/$net.vsrc]
  foreach point $points {
    lassign $point x y
    set px [expr {round($x * 1000)}]
    set py [expr {round($y * 1000)}]
    set on_metal [dict exists $centres [list $px $py]]
    foreach rect [dict get $straps_m9 $net] {
      if {$on_metal} break
      lassign $rect x0 y0 x1 y1
      set on_metal [expr {$x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1}]
    }
    if {!$on_metal} { error "feed point ($x, $y) um of die $die is not on a $net pad or M9 strap" }
  }
  lassign [ir_analyze $net $inputs/$net.vsrc $out] worst total
  lappend rows [list $net $worst $total [llength $points]]
}
ir_write_result $out die $die $::env(IR_LOADING) $rows
