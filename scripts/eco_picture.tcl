# ECO picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Show cells, macros and signal wires, dimmed
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true

# Highlight the used spares, and the nets that the change routed: new ones in the first colour, rerouted ones in
# the second
set channel [open $::env(USED_SPARES)]
set used 0
set islands [dict create]
set xs {}
set ys {}
foreach line [split [read $channel] "\n"] {
  if {[llength $line] < 2} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "no used spare [lindex $line 0] in $::env(ROUTED_DEF)"
  }
  gui::highlight_inst [$inst getName] 3
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  regexp {^spare_(.+)_[a-z]+_\d+$} [$inst getName] -> island
  dict lappend islands $island [$box xMin] [$box yMax]
  incr used
}
close $channel

# Label each island of the used spares once, with their count
dict for {island corners} $islands {
  set x [tcl::mathfunc::min {*}[lmap {px py} $corners {set px}]]
  set y [tcl::mathfunc::max {*}[lmap {px py} $corners {set py}]]
  gui::add_label [expr {$x / $dbu}] [expr {$y / $dbu + 0.5}] "$island ([expr {[llength $corners] / 2}])"
}
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(ROUTED_DEF)"
  }
  select -type Net -name $name -highlight [expr {[string match eco2_* $name] ? 0 : 1}]
}
puts "Highlighted $used used spares and [llength $::env(NETS)] nets"

# Save the region of the change
set margin [expr {5.0 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - 4 * $margin) / $dbu}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$xs] + 4 * $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "Wrote $::env(PICTURE) of the area $area um"
exit
