# Macro clock pins off the clock net before the tree is built
#
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the flops.
# Their clock pins are taken off here and hung on the register tree in cts_post.tcl.

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      $iterm disconnect
      incr count
    }
  }
}
puts "Clock tree: $count macro clock pins taken off"
