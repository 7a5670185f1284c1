# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PLACED_DEF)

# Show cells and macros only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

# Colour each column, eight colours in turn
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^g_column\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
    gui::highlight_inst [$inst getName] [expr {$k % 8}]
    dict incr columns $k
  }
}
puts "Columns coloured: [dict size $columns]"
if {[dict size $columns] == 0} {
  error "no column cells (g_column\[k\]) in $::env(PLACED_DEF)"
}

# Save the whole die
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
exit
