# Partition grid with M7 supply straps under the bump supply columns

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# M7 straps
# Each strap is centred 320 nm west of the M7 track nearest its bump column
# centre, so that track stays free for a signal pin at the non-supply rows of
# the same column and keeps 96 nm to the strap. The track lies 16 nm east of
# the centre at the 1920 and 2560 nm pitches and 16 nm west of it at 2880 nm.
# pdngen takes the offset to the strap centre, from the core edge.
set pitch $::env(BLOCK_PITCH_NM)
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set strap_width 0.416
foreach {net column} [list VDD $::env(BLOCK_VDD_COLUMN) VSS $::env(BLOCK_VSS_COLUMN)] {
  set bump [expr {$pitch / 2 + $pitch * $column}]
  set track [expr {16 + 64 * round(($bump - 16) / 64.0)}]
  set offset [expr {($track - 320) / 1000.0 - $core_x}]
  add_pdn_stripe -grid {top} -layer {M7} -nets $net -width $strap_width \
    -pitch [expr {4 * $pitch / 1000.0}] -offset [format %.3f $offset]
}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, below the deck's 45 nm.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
