# The macro clock pins of the block and the enable of each, by query on the database
#
# Sets ::lp_ports, one entry a clock pin: macro instance, clock pin and enable pin (full names), the
# leaf buffer that drives the pin, and the name of its clock gate. The kit's macros name their ports'
# pins as below: the bank's single port, and the buffer's read and write ports. Each gate is named
# as in the patched wrapper, beside the macro: u_clock_gate for the bank, u_read_gate and
# u_write_gate for the buffer, each holding the cell u_icg.
set lp_enables {clk ce_in u_clock_gate rclk ren_in u_read_gate wclk wen_in u_write_gate}

set lp_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach {clock enable gate} $lp_enables {
    set clock_iterm [$inst findITerm $clock]
    if {$clock_iterm eq "NULL"} {
      continue
    }
    set enable_iterm [$inst findITerm $enable]
    if {$enable_iterm eq "NULL" || [$enable_iterm getNet] eq "NULL"} {
      error "LP: [$inst getName] has a pin $clock but no connected $enable"
    }
    set net [$clock_iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      error "LP: [$inst getName]/$clock is not on a clock net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "LP: the clock net [$net getName] of [$inst getName]/$clock has no leaf buffer"
    }
    set name [$inst getName]
    set parent [join [lrange [split $name .] 0 end-1] .]
    lappend lp_ports [list $name $name/$clock $name/$enable [[$driver getInst] getName] $parent.$gate.u_icg]
    incr found
  }
  if {!$found} {
    error "LP: the macro [$inst getName] ([[$inst getMaster] getName]) has no known clock pin"
  }
}
