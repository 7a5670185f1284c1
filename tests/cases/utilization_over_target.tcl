# Floorplan with unconnected buffers over the outline's utilization

# Read the settings
foreach name {FLOORPLAN_ODB OUTPUT_ODB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set goal 62.6
set master_name BUFx24_ASAP7_75t_L

# Read the floorplan
puts "Reading $::env(FLOORPLAN_ODB)"
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the cells and macros as the utilization check does
set filled 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set filled [expr {$filled + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set before [expr {100.0 * $filled / $core_area}]

# Add buffers up to the goal, unplaced and unconnected, since only their area counts here
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  error "no master $master_name"
}
set buffer_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil(($goal * $core_area / 100.0 - $filled) / $buffer_area))}]
if {$count <= 0} {
  error [format "the floorplan already starts at %.2f%%" $before]
}
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master "utilization_extra_$i"
  set filled [expr {$filled + $buffer_area}]
}
puts [format "Added %d %s (%.1f um2): %.2f%% to %.2f%%" $count $master_name [expr {$count * $buffer_area}] \
  $before [expr {100.0 * $filled / $core_area}]]

# Write the copy
file mkdir [file dirname $::env(OUTPUT_ODB)]
write_db $::env(OUTPUT_ODB)
puts "Wrote $::env(OUTPUT_ODB)"
