# Copy of a routed die top for signoff
#   DIE_COPY=bare   without the pads, for timing and logic
#   DIE_COPY=cover  with the pad master back in the class of its committed LEF,
#                   for a die routed before route.tcl kept that class
read_db $::env(DIE_ODB)
set bump_master [[ord::get_db] findMaster $::env(DIE_BUMP_CELL)]
if {$bump_master eq "NULL"} { error "no master $::env(DIE_BUMP_CELL) in $::env(DIE_ODB)" }

switch $::env(DIE_COPY) {
  bare {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getMaster] ne $bump_master} continue
      odb::dbInst_destroy $inst
      incr removed
    }
    if {!$removed} { error "$::env(DIE_ODB) has no $::env(DIE_BUMP_CELL) instance" }
    puts "signoff_odb: $removed pads removed"
  }
  cover {
    if {[$bump_master getType] eq "COVER_BUMP"} {
      puts "signoff_odb: $::env(DIE_BUMP_CELL) is COVER_BUMP already, so no copy is needed"
      exit
    }
    $bump_master setType COVER_BUMP
    puts "signoff_odb: $::env(DIE_BUMP_CELL) is now [$bump_master getType]"
  }
  default { error "DIE_COPY is bare or cover, not $::env(DIE_COPY)" }
}

write_db $::env(DIE_OUT_ODB)
