# ------------------------------------------------------------------
# macros.tcl
# Ring SRAM placement as four facing pairs
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# ==================================================================
# Find the pairs
# ==================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 8} {
  utl::error FLW 101 "expected 8 ring SRAMs, found [llength $srams]"
}

# SRAM k of both halves holds the same line bits, so the two SRAMs of
# a pair share their write data. The half that sorts first by name is A.
set by_data [dict create]
foreach sram $srams {
  set net [[$sram findITerm {wd_in[0]}] getNet]
  dict lappend by_data [expr {$net eq "NULL" ? [$sram getName] : [$net getName]}] $sram
}
set pairs {}
dict for {net members} $by_data {
  if {[llength $members] == 2} {
    lappend pairs $members
  }
}
if {[llength $pairs] != 4} {
  utl::warn FLW 102 "no SRAMs share write data; SRAM i pairs with SRAM i+4 by name"
  set pairs {}
  for {set k 0} {$k < 4} {incr k} {
    lappend pairs [list [lindex $srams $k] [lindex $srams [expr {$k + 4}]]]
  }
}
set pairs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]

# ==================================================================
# Place them
# ==================================================================

# Pair k sits in column k/2 (west, east) and row k%2 (south, north),
# A mirrored (MY) and B upright, pins facing the channel between them.
# The columns lie against the core's sides and the south row against
# its bottom, so no short rows are left outside them. The channel
# (8.1 um) holds the pair's read multiplexer, address and enables.
set sram_w     16.72
set sram_h     42.0
set channel    8.1
set row_gap    4.32
set site       0.054

# B sits three M4 tracks higher, so that the pins of A and B meet the
# channel on alternate tracks.
set b_lift     0.144

proc on_site {x origin site} {
  expr {$origin + floor(($x - $origin) / $site + 1e-6) * $site}
}

set pair_w [expr {2 * $sram_w + $channel}]
for {set k 0} {$k < 4} {incr k} {
  lassign [lindex $pairs $k] sram_a sram_b
  set column [expr {$k / 2}]
  set row    [expr {$k % 2}]

  if {$column == 0} {
    set x_a $core_lx
  } else {
    set x_a [on_site [expr {$core_ux - $pair_w}] $core_lx $site]
  }
  set x_b [on_site [expr {$x_a + $sram_w + $channel}] $core_lx $site]
  set y   [expr {$core_ly + $row * ($sram_h + $row_gap)}]

  place_macro -macro_name [$sram_a getName] -location [list $x_a $y] -orientation MY -exact
  place_macro -macro_name [$sram_b getName] -location [list $x_b [expr {$y + $b_lift}]] -orientation R0 -exact
  $sram_a setPlacementStatus LOCKED
  $sram_b setPlacementStatus LOCKED
  puts "pair $k: A [$sram_a getName] at $x_a $y MY, B [$sram_b getName] at $x_b R0"
}
