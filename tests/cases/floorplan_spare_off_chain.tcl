# Placed DEF with a spare flop used but left off the chains

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# Take the scan input of island west_0's flop off its tie net, as a change that uses the flop and forgets to
# stitch it would leave it
set pin "( spare_west_0_flop_0 SI ) "
if {[string first $pin $text] < 0} {
  puts stderr "$pin not found in $source"
  exit 1
}
set text [string map [list $pin ""] $text]
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Wrote $target with spare_west_0_flop_0/SI off its tie net"
