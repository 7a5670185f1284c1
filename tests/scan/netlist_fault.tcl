# Netlist copies with a scan or reset fault

set usage "tclsh netlist_fault.tcl cut-chain|tie-reset|ungate-scan-out SOURCE TARGET"
if {[llength $argv] != 3 || [lindex $argv 0] ni {cut-chain tie-reset ungate-scan-out}} {
  puts stderr $usage
  exit 2
}
lassign $argv fault source target
if {![file isfile $source]} {
  puts "No netlist at $source"
  exit 1
}
set channel [open $source]
set text [read $channel]
close $channel

# Return the start and end of an instance statement, from the match of its cell and name
proc statement_range {text match} {
  set first [lindex $match 0]
  set last [string first ");" $text $first]
  if {$last < 0} {
    return {}
  }
  return [list $first [expr {$last + 1}]]
}

# Rewrite one pin of an instance statement
proc rewire {text range pin value} {
  if {$range eq ""} {
    return ""
  }
  lassign $range first last
  set statement [string range $text $first $last]
  if {[regsub "\\.${pin}\\(\[^()\]*\\)" $statement ".${pin}($value)" statement] != 1} {
    return ""
  }
  return [string replace $text $first $last $statement]
}

if {$fault eq "cut-chain"} {
  # Tie the scan input of the middle scan flop in file order to 0, which cuts its chain
  set matches [regexp -all -indices -inline "\n\\s*SDF\[HL\]x\\w+\\s+(\\S+)\\s*\\(" $text]
  set count [expr {[llength $matches] / 2}]
  if {$count == 0} {
    puts "No scan flops in $source"
    exit 1
  }
  set middle [expr {2 * ($count / 2)}]
  set name [string range $text {*}[lindex $matches [expr {$middle + 1}]]]
  set text [rewire $text [statement_range $text [lindex $matches $middle]] SI "1'b0"]
  set change "SI of $name tied to 0"
} elseif {$fault eq "ungate-scan-out"} {
  # Tie the test_mode input of every scan output gate to 1, which passes each chain's last flop to its port
  set matches [regexp -all -indices -inline "\n\\s*AND2x\\w+\\s+scan_out_gate_\\d+\\s*\\(" $text]
  if {[llength $matches] == 0} {
    puts "No scan output gates in $source"
    exit 1
  }
  foreach match [lreverse $matches] {
    set text [rewire $text [statement_range $text $match] B "1'b1"]
    if {$text eq ""} {
      break
    }
  }
  set change "B of [llength $matches] scan output gates tied to 1"
} else {
  # Tie off the reset input of the core reset synchronizer's second stage
  if {![regexp -indices "\n\\s*\\w+\\s+\\\\u_core_reset_sync\\.second_stage\\S*\\s*\\(" $text match]} {
    puts "No core reset synchronizer in $source"
    exit 1
  }
  set text [rewire $text [statement_range $text $match] RESETN "1'b1"]
  set change "RESETN of u_core_reset_sync.second_stage tied to 1"
}

if {$text eq ""} {
  puts "Could not rewire the netlist for $fault"
  exit 1
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Wrote $target with $change"
