# Copy of a clock-tree database with one flop's clock behind a chain of buffers
#
# Run as: ODB=in.odb NETLIST=out.v BAD_ODB=out.odb VICTIM=out.txt \
#         openroad -no_init -no_splash -exit -threads 2 tests/selftest/delay_flop_clock.tcl
# NETLIST gets the unchanged netlist, VICTIM the name of the delayed flop.

set buffers 30

foreach name {ODB NETLIST BAD_ODB VICTIM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
write_verilog $::env(NETLIST)

# First scan flop on a clock net
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL" && [[$clock_pin getNet] getSigType] eq "CLOCK"} {
      set victim $inst
      break
    }
  }
}
if {$victim eq ""} {
  puts "ERROR: no scan flop on a clock net in $::env(ODB)"
  exit 1
}

set buffer_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match BUFx2_ASAP7_75t_* [$master getName]] && $buffer_master eq ""} {
      set buffer_master $master
    }
  }
}
if {$buffer_master eq ""} {
  puts "ERROR: no BUFx2 master in the database"
  exit 1
}

# Buffer chain from the leaf net to the clock pin, placed on the flop
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set index 0} {$index < $buffers} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master selftest_clock_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block selftest_clock_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

write_db $::env(BAD_ODB)
set file [open $::env(VICTIM) w]
puts $file [$victim getName]
close $file
puts "delayed [$victim getName] behind $buffers [$buffer_master getName] buffers"
