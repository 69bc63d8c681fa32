# Die top: hardened partitions, bond pads and the M8/M9 supply grid
package require json

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc read_json_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [json::json2dict $text]
}

set platform $::env(PLATFORM_DIR)
set out $::env(DIE_OUT)
file mkdir $out

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(DIE_BLOCK_LEFS) { read_lef $lef }
# The routers leave pins of COVER cells out (no guides, then DRT-0218), so the
# die top reads a run-time copy of the pad master as a BLOCK.
set bump_lef $out/[file tail $::env(DIE_BUMP_LEF)]
set handle [open $::env(DIE_BUMP_LEF)]
set text [read $handle]
close $handle
set handle [open $bump_lef w]
puts -nonewline $handle [regsub -all {CLASS COVER BUMP} $text {CLASS BLOCK}]
close $handle
read_lef $bump_lef
read_verilog $::env(DIE_NETLIST)
link_design $::env(DIE_DESIGN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set placement [read_json_file $::env(DIE_PLACEMENT)]
set bumpplan [read_json_file $::env(DIE_BUMPPLAN)]
if {[dict get $placement design] ne $::env(DIE_DESIGN)} {
  error "placement is for [dict get $placement design], not $::env(DIE_DESIGN)"
}

# Die area
# Rows are only needed for the site; partitions cover the whole die.
lassign [dict get $placement size_nm] die_width die_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]] \
  -core_area [list 0 0 [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]]
foreach row [$block getRows] { odb::dbRow_destroy $row }
source $platform/openRoad/make_tracks.tcl

# Partitions
foreach entry [dict get $placement instances] {
  set name [dict get $entry name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "placement names $name, which is not in $::env(DIE_DESIGN)" }
  lassign [dict get $entry origin_nm] x y
  $inst setOrient [dict get $entry orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { error "instance [$inst getName] has no placement" }
}

# Supply nets
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  $net setSpecial
  $net setSigType $type
  set supply($name) $net
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Bond pads
set bump_master [[ord::get_db] findMaster [dict get $bumpplan bump_cell]]
if {$bump_master eq "NULL"} { error "bump cell [dict get $bumpplan bump_cell] is not in $::env(DIE_BUMP_LEF)" }
set pad [$bump_master getWidth]
set m9 [$tech findLayer M9]
set handle [open $::env(DIE_BUMPMAP)]
set supply_bumps {}
set bond_ports {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 6} { error "bump map line has [llength $line] fields: $line" }
  lassign $line name cell x y port net_name
  set cx [expr {round($x * 1000)}]
  set cy [expr {round($y * 1000)}]
  set inst [odb::dbInst_create $block $bump_master $name]
  $inst setLocation [expr {$cx - $pad / 2}] [expr {$cy - $pad / 2}]
  $inst setPlacementStatus FIRM
  set iterm [lindex [$inst getITerms] 0]
  if {[info exists supply($net_name)]} {
    $iterm connect $supply($net_name)
    lappend supply_bumps [list $net_name $cx $cy]
    continue
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "bump $name carries $port, which is no port of $::env(DIE_DESIGN)" }
  if {[dict exists $bond_ports $port]} { error "port $port has two bumps" }
  dict set bond_ports $port $name
  $iterm connect [$bterm getNet]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 [expr {$cx - $pad / 2}] [expr {$cy - $pad / 2}] \
    [expr {$cx + $pad / 2}] [expr {$cy + $pad / 2}]
  $bpin setPlacementStatus FIRM
}
close $handle
puts "die top: [dict size $bond_ports] signal bumps, [llength $supply_bumps] supply bumps"

set pattern [dict get $bumpplan bond_port_pattern]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match $pattern $name] && ![dict exists $bond_ports $name]} {
    error "bond port $name has no bump in $::env(DIE_BUMPMAP)"
  }
}

# Package pins
# Ports that do not cross the bond leave on the west edge on M8, between the
# supply stripes, one track apart in a group about each bump row. A group
# reaches to 640 nm short of the gap line, which gives five slots a row at a
# 1920 nm pitch and nine at 2560 nm.
set pitch [dict get $bumpplan pitch_nm]
set m8 [$tech findLayer M8]
set reach [expr {($pitch / 2 - 640) / 160 * 2}]
set slots {}
for {set row_y [expr {$pitch / 2}]} {$row_y < $die_height} {incr row_y $pitch} {
  for {set step -$reach} {$step <= $reach} {incr step 2} {
    lappend slots [expr {((($row_y + $step * 80 - 116) / 80) * 80) + 116}]
  }
}
set clock_names {}
dict for {die_name clock} [dict get $bumpplan timing clocks] { lappend clock_names [dict get $clock name] }
set package_ports {}
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[dict exists $bond_ports [$bterm getName]]} continue
  if {[$bterm getName] in $clock_names} {
    lappend clock_ports $bterm
    continue
  }
  lappend package_ports $bterm
}
if {[llength $package_ports] > [llength $slots]} {
  error "[llength $package_ports] package ports but [llength $slots] slots on the west edge"
}
foreach bterm $package_ports y [lrange $slots 0 [expr {[llength $package_ports] - 1}]] {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m8 0 [expr {$y - 20}] 400 [expr {$y + 20}]
  $bpin setPlacementStatus FIRM
}
puts "die top: [llength $package_ports] package pins on the west edge"

# Supply grid
# M8 stripes run in the gaps between bump rows where both neighbouring rows
# hold supply pads of one net only, and drop V7 cuts onto the partitions' M7
# straps. Each supply pad drops an M9 tab into the gap of its own net, and a
# via stack wherever a strap of its net lies under the pad itself.
set stripe_half 160
set rows {}
foreach bump $supply_bumps {
  lassign $bump net cx cy
  dict lappend rows $cy $net
}
set gaps {}
dict for {cy nets} $rows {
  foreach gap_y [list [expr {$cy - $pitch / 2}] [expr {$cy + $pitch / 2}]] {
    foreach net [lsort -unique $nets] { dict set gaps $gap_y $net 1 }
  }
}
set stripes {}
dict for {gap_y nets} $gaps {
  if {[dict size $nets] == 1} { dict set stripes $gap_y [dict keys $nets] }
}

set straps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
    foreach geometry [$iterm getGeometries] {
      if {[[lindex $geometry 0] getName] ne "M7"} continue
      set box [lindex $geometry 1]
      lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set via78 [$tech findVia VIA78]
set via89 [$tech findVia VIA89]
foreach name {VDD VSS} { set wire($name) [odb::dbSWire_create $supply($name) ROUTED] }

# Cuts on a grid inside a rectangle, kept clear of its edges by the enclosure.
proc cut_array {wire via x0 y0 x1 y1 margin step} {
  set count 0
  for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $step} {
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $step} {
      odb::dbSBox_create $wire $via $x $y STRIPE
      incr count
    }
  }
  return $count
}

set cut_count 0
dict for {gap_y net} $stripes {
  set y0 [expr {max(0, $gap_y - $stripe_half)}]
  set y1 [expr {min($die_height, $gap_y + $stripe_half)}]
  odb::dbSBox_create $wire($net) $m8 0 $y0 $die_width $y1 STRIPE
  foreach strap $straps {
    lassign $strap strap_net x0 sy0 x1 sy1
    if {$strap_net ne $net || $sy0 > $y1 || $sy1 < $y0} continue
    incr cut_count [cut_array $wire($net) $via78 $x0 [expr {max($y0, $sy0)}] $x1 [expr {min($y1, $sy1)}] 40 80]
  }
}

set tab_half 300
set drops 0
foreach bump $supply_bumps {
  lassign $bump net cx cy
  set joined 0
  foreach gap_y [list [expr {$cy - $pitch / 2}] [expr {$cy + $pitch / 2}]] {
    if {![dict exists $stripes $gap_y] || [dict get $stripes $gap_y] ne $net} continue
    set y0 [expr {max(0, min($cy, $gap_y - $stripe_half))}]
    set y1 [expr {min($die_height, max($cy, $gap_y + $stripe_half))}]
    odb::dbSBox_create $wire($net) $m9 [expr {$cx - $tab_half}] $y0 [expr {$cx + $tab_half}] $y1 STRIPE
    cut_array $wire($net) $via89 [expr {$cx - $tab_half}] [expr {max(0, $gap_y - $stripe_half)}] \
      [expr {$cx + $tab_half}] [expr {min($die_height, $gap_y + $stripe_half)}] 60 120
    set joined 1
    break
  }
  foreach strap $straps {
    lassign $strap strap_net sx0 sy0 sx1 sy1
    set x0 [expr {max($sx0, $cx - $pad / 2)}]
    set x1 [expr {min($sx1, $cx + $pad / 2)}]
    set y0 [expr {max($sy0, $cy - $pad / 2)}]
    set y1 [expr {min($sy1, $cy + $pad / 2)}]
    if {$strap_net ne $net || $x1 - $x0 < 160 || $y1 - $y0 < 160} continue
    odb::dbSBox_create $wire($net) $m8 $x0 $y0 $x1 $y1 STRIPE
    cut_array $wire($net) $via78 $x0 $y0 $x1 $y1 40 80
    cut_array $wire($net) $via89 $x0 $y0 $x1 $y1 60 120
    set joined 1
    incr drops
  }
  if {!$joined} { error "$net pad at ($cx, $cy) has neither a $net stripe beside it nor a $net strap under it" }
}
puts "die top: [dict size $stripes] M8 stripes, $cut_count V7 cuts onto straps, $drops pad drops onto straps"

# North-south M9 straps
# A strap of each supply net runs in the column gap east of every column of
# its pads, over the whole die width at the supply period, so the lsu, which
# has no pads above it, is fed from the north and south edges too. The column
# gaps are the only way north or south for die-top signals, so every supply
# period keeps DIE_STRAP_SIGNAL_TRACKS M9 tracks for them. The gaps without a
# strap count first, and the rest is left free on both sides of each strap
# (at a 1920 nm pitch one track a side and 440 nm straps, at 2560 nm none and
# straps that fill the gap). Straps of 500 nm or more are wide metal, legal
# beside single pads but not beside the other net's tab-joined pad pairs, so
# a column of those east of a strap stops the floorplan.
if {[env_or DIE_M9_STRAPS 1]} {
  set period [expr {$pitch * [lindex [dict get $bumpplan supply_pattern period] 0]}]
  set signal_tracks [env_or DIE_STRAP_SIGNAL_TRACKS 20]
  set m9_spacing [$m9 getSpacing]
  set m9_width [$m9 getWidth]
  set gap_half [expr {($pitch - $pad) / 2}]
  set clear [expr {$m9_width / 2 + $m9_spacing}]
  lassign [[$block findTrackGrid $m9] getGridPatternX 0] track_origin track_count track_step
  set column_nets {}
  foreach bump $supply_bumps {
    lassign $bump net cx cy
    dict set column_nets [expr {$cx % $period}] $net 1
  }
  set phases {}
  dict for {phase nets} $column_nets {
    if {[dict size $nets] != 1} { error "supply column at $phase nm (mod $period) holds [dict keys $nets]" }
    set net [dict keys $nets]
    set east [expr {($phase + $pitch) % $period}]
    if {[dict exists $column_nets $east] && [dict keys [dict get $column_nets $east]] ne $net} {
      error "$net strap east of the column at $phase nm (mod $period) would face [dict keys [dict get $column_nets $east]] pads"
    }
    dict lappend phases $net [expr {($phase + $pitch / 2) % $period}]
  }

  # Free tracks beside each strap
  set gap_x [expr {[lindex [concat {*}[dict values $phases]] 0] + $period}]
  set first [expr {$gap_x - $gap_half + $clear}]
  set last [expr {$gap_x + $gap_half - $clear}]
  set first_track [expr {$track_origin + (($first - $track_origin + $track_step - 1) / $track_step) * $track_step}]
  set last_track [expr {$track_origin + (($last - $track_origin) / $track_step) * $track_step}]
  set gap_tracks [expr {($last_track - $first_track) / $track_step + 1}]
  set strap_gaps [llength [concat {*}[dict values $phases]]]
  set open_gaps [expr {$period / $pitch - $strap_gaps}]
  set short [expr {max(0, $signal_tracks - $open_gaps * $gap_tracks)}]
  set free_tracks [expr {($short + 2 * $strap_gaps - 1) / (2 * $strap_gaps)}]

  set strap_count 0
  set strap_cuts 0
  set strap_widths {}
  dict for {net strap_phases} $phases {
    foreach phase $strap_phases {
      for {set x $phase} {$x + $gap_half <= $die_width} {incr x $period} {
        if {$x < $gap_half} continue
        set first [expr {$x - $gap_half + $clear}]
        set last [expr {$x + $gap_half - $clear}]
        set first_track [expr {$track_origin + (($first - $track_origin + $track_step - 1) / $track_step) * $track_step}]
        set last_track [expr {$track_origin + (($last - $track_origin) / $track_step) * $track_step}]
        if {$free_tracks > 0} {
          set x0 [expr {$first_track + ($free_tracks - 1) * $track_step + $clear}]
          set x1 [expr {$last_track - ($free_tracks - 1) * $track_step - $clear}]
        } else {
          set x0 [expr {$x - $gap_half + $m9_spacing}]
          set x1 [expr {$x + $gap_half - $m9_spacing}]
        }
        if {$x1 - $x0 < $m9_width} {
          error "no room for a $net strap at x $x nm with $free_tracks free tracks on either side ($signal_tracks signal tracks a supply period)"
        }
        odb::dbSBox_create $wire($net) $m9 $x0 0 $x1 $die_height STRIPE
        dict set strap_widths [expr {$x1 - $x0}] 1

        set joins 0
        dict for {gap_y stripe_net} $stripes {
          if {$stripe_net ne $net} continue
          incr joins [cut_array $wire($net) $via89 $x0 [expr {max(0, $gap_y - $stripe_half)}] \
            $x1 [expr {min($die_height, $gap_y + $stripe_half)}] 60 120]
        }
        if {!$joins} { error "$net M9 strap at x $x nm crosses no $net stripe" }
        incr strap_count
        incr strap_cuts $joins
      }
    }
  }
  puts "die top: $strap_count M9 straps [join [dict keys $strap_widths] /] nm wide, $free_tracks free tracks beside each, $strap_cuts V8 cuts onto stripes"
  puts "die top: $gap_tracks M9 tracks a column gap, [expr {$open_gaps * $gap_tracks + 2 * $strap_gaps * $free_tracks}] of them free for signals a supply period"
}

# Clock package pins
# Clocks enter on M9 at the middle of the south edge, in the column gap
# nearest the die centre that no supply shape takes, so the die-level wire
# to the farthest partition is half the die wide.
set m9_grid [$block findTrackGrid $m9]
set m9_tracks [lsort -integer -unique [$m9_grid getGridX]]
set taken {}
foreach name {VDD VSS} {
  foreach swire [$supply($name) getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend taken [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set pin_depth 400
set lattice_x [lindex [dict get $bumpplan lattice_origin_nm] 0]
set gaps {}
for {set gap_x [expr {$lattice_x + $pitch / 2}]} {$gap_x < $die_width} {incr gap_x $pitch} {
  lappend gaps [list [expr {abs($gap_x - $die_width / 2)}] $gap_x]
}
set clock_ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_ports]
foreach bterm $clock_ports {
  set placed 0
  foreach gap [lsort -integer -index 0 [lsort -integer -index 1 $gaps]] {
    lassign $gap distance gap_x
    set track [lindex $m9_tracks [lsearch -bisect -integer $m9_tracks $gap_x]]
    set box [list [expr {$track - 20}] 0 [expr {$track + 20}] $pin_depth]
    set clear [expr {abs($track - $gap_x) <= 80}]
    foreach shape $taken {
      lassign $shape x0 y0 x1 y1
      if {[lindex $box 0] - 80 < $x1 && [lindex $box 2] + 80 > $x0 && $y0 < $pin_depth + 80} { set clear 0 }
    }
    if {!$clear} continue
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 {*}$box
    $bpin setPlacementStatus FIRM
    lappend taken $box
    set gaps [lsearch -inline -all -not -exact $gaps $gap]
    puts "die top: clock [$bterm getName] enters on M9 at x = [expr {$track / 1000.0}] um on the south edge"
    set placed 1
    break
  }
  if {!$placed} { error "no free column gap on the south edge for clock [$bterm getName]" }
}

write_db $out/1_floorplan.odb
