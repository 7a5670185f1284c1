# Placed DEF with the outline moved

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# Widen the die by one site, as a floorplan sized again from a changed netlist would
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text line width height]} {
  puts stderr "DIEAREA not found in $source"
  exit 1
}
set wider "DIEAREA ( 0 0 ) ( [expr {$width + 54}] $height ) ;"
set text [string map [list $line $wider] $text]
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Wrote $target with the die one site wider"
