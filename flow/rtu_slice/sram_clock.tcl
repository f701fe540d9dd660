# ------------------------------------------------------------------
# sram_clock.tcl
# SRAM clock gates off the net while the tree is built
# ------------------------------------------------------------------

# The tree builder gives macros a branch of their own, balanced apart
# from the registers, which clocked SRAMs up to 150 ps early in other
# blocks. Each ring SRAM is clocked through its own clock gate, and
# the gates leave the clock net here. cts.tcl hangs each gate one level
# above the register leaves, beside its SRAM.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_trace] getNet]

set count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set macros 0
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      incr macros
    }
  }
  if {$macros == 0} {
    continue
  }
  if {$macros != 1 || [llength [$gated getITerms]] != 2} {
    utl::error FLW 165 "[$inst getName] drives [llength [$gated getITerms]] pins, not one SRAM clock pin"
  }
  $iterm disconnect
  incr count
}
if {$count != 8} {
  utl::error FLW 160 "$count SRAM clock gates on clk_trace, not 8"
}
utl::info FLW 161 "SRAM clock gates taken off clk_trace: $count"
