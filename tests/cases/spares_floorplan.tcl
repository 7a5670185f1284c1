# Floorplan with a spare script of choice

# Read the settings
foreach name {ODB SPARES_SCRIPT OUTPUT_ODB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Place the islands on the floorplan with its taps and write the copy
puts "Reading $::env(ODB)"
read_db $::env(ODB)
source $::env(SPARES_SCRIPT)
write_db $::env(OUTPUT_ODB)
puts "Wrote $::env(OUTPUT_ODB)"
