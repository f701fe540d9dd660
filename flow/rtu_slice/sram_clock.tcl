# ------------------------------------------------------------------
# sram_clock.tcl
# SRAM clock pins off the net while the tree is built
# ------------------------------------------------------------------

# The tree builder gives macros a branch of their own, balanced apart
# from the registers, which clocked SRAMs up to 150 ps early in other
# blocks. The ring SRAMs leave the clock net here, and cts.tcl hangs
# each on the nearest leaf of the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_trace] getNet]

set count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $iterm disconnect
    incr count
  }
}
if {$count != 8} {
  utl::error FLW 160 "$count SRAM clock pins on clk_trace, not 8"
}
utl::info FLW 161 "SRAM clock pins taken off clk_trace: $count"
