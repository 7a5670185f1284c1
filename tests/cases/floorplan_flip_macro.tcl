# Placed DEF with one macro flipped

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# Turn P0 upside down (MX), which puts its pins on the wrong side of the channel
set count [regsub {(u_param_buffer\.u_sram_p0\.u_macro fakeram_256x64 \+ \S+ \( -?\d+ -?\d+ \) )\S+} $text {\1FS} text]
if {$count != 1} {
  puts stderr "P0 not found in $source"
  exit 1
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Wrote $target with P0 flipped"
