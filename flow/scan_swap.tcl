# Scan flops in place of the plain flops
#
# The kit's scan_replace crashes on ASAP7, and odb's swapMaster wants equal pin lists, so each
# flop is made again under its own name. SDFHxN has the pins of DFFHQNxN plus SE and SI, with the
# same QN polarity. SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL"} {
  error "scan_en drives nothing"
}

# Flops
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match DFFHQN* $cell]} {
    continue
  }
  set scan_master [$db findMaster [regsub {^DFFHQN} $cell SDFH]]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $cell"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_net
  incr swapped
}

# Clock gates
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_net} {
    error "clock gate [$inst getName] has SE on [[$enable getNet] getName], not on scan_en"
  }
  incr gates
}

# Every register is now a scan flop
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match SDFH* $cell] || [string match ICG* $cell]} {
    continue
  }
  if {[[$inst getMaster] isSequential] || [regexp {^(DFF|DHL|DLL|SDF)} $cell]} {
    error "[$inst getName] ($cell) is a register that scan does not reach"
  }
}

puts "Scan swap: $swapped flops to SDFH, $gates clock gates with SE on scan_en."
