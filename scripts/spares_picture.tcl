# Spare island picture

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
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Labels" visible true

# Highlight the spares and label each island
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+\d*_([gd]?)\d+)_} [$inst getName] -> island mix]} {
    # Full islands in the first colour, gate islands in the second, delay islands in the third
    gui::highlight_inst [$inst getName] [dict get {"" 0 g 1 d 2} $mix]
    set box [$inst getBBox]
    dict lappend islands $island [$box xMin] [$box yMax]
  }
}
if {![dict size $islands]} {
  error "no spare cells in $::env(PLACED_DEF)"
}
dict for {island corners} $islands {
  # Gate islands are left unlabelled, since they would crowd the picture
  if {[regexp {_g\d+$} $island]} {
    continue
  }
  set xs {}
  set ys {}
  foreach {x y} $corners {
    lappend xs $x
    lappend ys $y
  }
  set name [string map {column c middle m west w _ .} $island]
  gui::add_label [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 0.6}] $name
}
puts "Islands labelled: [dict size $islands]"

# Save the whole die
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
exit
