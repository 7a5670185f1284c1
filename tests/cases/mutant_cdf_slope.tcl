# Mutated copies of the CDF lookup for the mutant proof

lassign $argv variant source target

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Copy the lookup and its table
set lookup [read_text $source/edec_cdf_pwl.sv]
set table [read_text $source/edec_cdf_table.svh]

# Invert bit 5 of one slope constant
# The survivor's constant is the slope chosen at segment 64, which only position 2,048 selects. The fault's
# constant is the slope of segment 63, which positions 2,016 to 2,047 multiply by fractions of 0 to 31.
switch -- $variant {
  survivor {
    set count [regsub {(segment\[6\] \? )8'd0( : CDF_SLOPE)} $lookup {\18'd32\2} lookup]
  }
  fault {
    set count [regsub {8'd0(\s*\};\s*)$} $table {8'd32\1} table]
  }
  default {
    puts stderr "Unknown variant $variant, expected survivor or fault"
    exit 1
  }
}
if {$count != 1} {
  puts stderr "The constant of variant $variant was not found exactly once in $source"
  exit 1
}

# Write the copy
file mkdir $target
write_text $target/edec_cdf_pwl.sv $lookup
write_text $target/edec_cdf_table.svh $table
puts "Wrote the $variant copy of edec_cdf_pwl in $target"
