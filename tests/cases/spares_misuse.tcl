# Routed design with four spares misused

# Read the settings
foreach name {ODB OUTPUT_ODB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
puts "Reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name not found"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# Connect a spare NAND's output to the island's tie net
set nand [spare spare_column3_0_nand_0]
[$nand findITerm Y] connect [$block findNet spare_column3_0_tie_lo]
puts "Connected the output of [$nand getName]"

# Move a spare inverter by one site
set inverter [spare spare_column5_1_inv_0]
lassign [$inverter getLocation] x y
$inverter setPlacementStatus PLACED
$inverter setLocation [expr {$x + 54}] $y
$inverter setPlacementStatus FIRM
puts "Moved [$inverter getName]"

# Size a spare buffer up
set buffer [spare spare_middle_2_buf_0]
$buffer swapMaster [$db findMaster BUFx8_ASAP7_75t_L]
puts "Resized [$buffer getName]"

# Put a spare flop's clock pin on the clock net of a column register
set flop [spare spare_west_0_flop_0]
set clock_net ""
foreach inst [$block getInsts] {
  if {[string match {g_column*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
$clock_net setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net
puts "Clocked [$flop getName] from [$clock_net getName]"

# Take a spare delay cell's input off its tie cell
set delay [spare spare_column7_1_delay_2]
[$delay findITerm A] disconnect
puts "Opened the input of [$delay getName]"

write_db $::env(OUTPUT_ODB)
puts "Wrote $::env(OUTPUT_ODB)"
