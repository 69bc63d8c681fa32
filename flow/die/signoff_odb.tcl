# Copy of a routed die top for signoff
# The extractor stops on a port pin inside an instance pin (ODB-0420), and the
# bond port pin is the pad itself. With DIE_DETACH=1 the signal pads leave
# their nets, and each net keeps the port as its driver or load.
# With DIE_BUMP_CLASS=COVER_BUMP the pad master gets back the class of its
# committed LEF, which the flow turns into BLOCK for the routers.
read_db $::env(DIE_ODB)
set bump_master [[ord::get_db] findMaster $::env(DIE_BUMP_CELL)]
if {$bump_master eq "NULL"} { error "no master $::env(DIE_BUMP_CELL) in $::env(DIE_ODB)" }

if {$::env(DIE_DETACH)} {
  set detached 0
  foreach iterm [[ord::get_db_block] getITerms] {
    if {[[$iterm getInst] getMaster] ne $bump_master} continue
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      $iterm disconnect
      incr detached
    }
  }
  puts "signoff_odb: $detached signal pads taken off their nets"
}

if {$::env(DIE_BUMP_CLASS) ne ""} {
  $bump_master setType $::env(DIE_BUMP_CLASS)
  puts "signoff_odb: $::env(DIE_BUMP_CELL) is now [$bump_master getType]"
}

write_db $::env(DIE_OUT_ODB)
