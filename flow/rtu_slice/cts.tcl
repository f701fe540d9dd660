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

# Each SRAM gets a clock buffer of its own beside its clock pin, fed
# from the net that feeds the leaf nearest the pin, one level above the
# leaves. The buffer is a leaf like the others, so the SRAM is clocked
# with the registers and its 50 ps of hold on every input is met
# without buffers on the write data. Hung on that net directly, a pair
# of SRAMs (25 fF each) slowed the feed and every leaf behind it by up
# to 58 ps (run slice_clock_sram).
set feeds {}
foreach leaf $free {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend feeds $leaf [$iterm getNet]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set units [$block getDbUnitsPerMicron]
set index 0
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

  set feed "NULL"
  set best_distance 1e18
  foreach {leaf net} $feeds {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set feed $net
      set best_distance $distance
    }
  }

  # buffer just west of the pin, legalized below
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {$y - $units / 2}]
  $buffer setPlacementStatus PLACED
  incr index
  utl::info FLW 164 [format "%s/clk on its own buffer from %s, %.1f um from the nearest leaf" \
    [$inst getName] [$feed getName] [expr {$best_distance / double($units)}]]
}
global_connect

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
# scan_en free, so that shift paths get their hold buffers too. The
# hold margin covers what sign-off reads below the flow (route.tcl).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]

# The top launches records from its own port registers, whose mean
# arrival lies earlier than that of the slices' registers, so a record
# bit reaches the slice sooner than its budget of 0 ps after the
# slice's mean. The slice repairs its record inputs with 25 ps more,
# on the branches into the late, gated lane registers, where the
# delay costs no setup; the top's repair put it on the whole bit and
# missed setup on the address logic (run flat_hold_views).
set reference [at_mean_arrival clk_trace]
set_input_delay {*}$reference -min -25 [get_ports {rec_valid[*] rec_data[*]}]
repair_timing -hold -hold_margin 16
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
