# Netlist with one output inverted

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# Turn the buffer that drives latent_valid (a BUF or, since the cells of reduced drive are allowed, an HB
# cell) into an inverter
set count [regsub {\m(?:BUFx\d+\w*|HB\d+xp\d+)_ASAP7_75t_(\w+)(\s+\S+\s+\(\.A\([^()]*\),\s*\.Y\(latent_valid\)\);)} $text {INVx2_ASAP7_75t_\1\2} text]
if {$count != 1} {
  puts stderr "No buffer drives latent_valid in $source"
  exit 1
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Wrote $target with latent_valid inverted"
