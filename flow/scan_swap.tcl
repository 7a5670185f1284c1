# Scan flop swap

# Swap every plain flop for its scan twin, keeping name, clock, data and output. OpenROAD's scan_replace
# crashes on this platform, so the swap is done on the database. Flops with an asynchronous reset have no
# scan twin and stay as they are.
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_${suffix}"
  }
  return ""
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops first, since the loop below edits the instance list
set flops {}
foreach inst [$block getInsts] {
  set twin [$db findMaster [scan_twin_name [[$inst getMaster] getName]]]
  if {$twin ne "NULL"} {
    lappend flops $inst $twin
  }
}

# Replace each flop, with scan-in tied to its own output until the chains are stitched
set swapped 0
foreach {inst twin} $flops {
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Report what stays without scan
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr kept
  }
}
puts "Scan swap: $swapped flops swapped, $kept sequential cells without a scan twin kept"
