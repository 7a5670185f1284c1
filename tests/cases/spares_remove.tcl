# Copy of a routed database with the spare cells of some islands taken out

foreach name {ODB OUTPUT_ODB PATTERN} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match $::env(PATTERN) [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "no instance matches $::env(PATTERN)"
}
write_db $::env(OUTPUT_ODB)
puts "Removed $removed cells matching $::env(PATTERN), wrote $::env(OUTPUT_ODB)"
