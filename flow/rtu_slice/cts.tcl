# ------------------------------------------------------------------
# cts.tcl
# SRAMs on the register tree, constraints read again
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ==================================================================
# SRAM clock pins
# ==================================================================

# A leaf is a tree cell that drives register clock pins. Only leaves
# whose way up to clk_trace passes no clock gate lead to an SRAM.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return 0
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    if {[llength [$input getBTerms]] > 0} {
      return 1
    }
    set inst [driver_of $input]
    if {$inst eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![dict exists $leaves $driver]} {
    dict set leaves $driver [ungated $driver]
  }
}

set free {}
dict for {driver ungated} $leaves {
  if {$ungated} {
    lappend free $driver
  }
}
if {[llength $free] == 0} {
  utl::error FLW 162 "the register tree has no ungated leaf"
}

# Each SRAM joins the net that feeds the leaf nearest its clock pin,
# one level above the leaves. Its longer wire brings the SRAM in with
# the registers (192 to 206 ps against 195 to 199 ps, slow corner,
# extracted), and the SRAMs' 50 ps of hold on every input is met
# without buffers on the write data.
set feeds {}
foreach leaf $free {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend feeds $leaf [$iterm getNet]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 163 "[$inst getName]/clk was not taken off the clock net"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set net "NULL"
  set best_distance 1e18
  foreach {leaf feed} $feeds {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set net $feed
      set best_distance $distance
    }
  }
  $pin connect $net
  utl::info FLW 164 [format "%s/clk on %s, %.1f um from the nearest leaf" [$inst getName] [$net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ==================================================================
# Constraints and repair
# ==================================================================

# Port budgets count from the mean clock arrival at the registers,
# which the constraints can only find once the tree exists. The flow
# no longer knows its SDC here, so the path comes under a name of its
# own.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Setup is repaired in functional mode, as at placement, and hold with
# scan_en free, so that shift paths get their hold buffers too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
