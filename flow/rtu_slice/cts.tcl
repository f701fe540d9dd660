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

# Each SRAM's clock gate stands one level above the leaves, where a
# register's way down has a feed buffer, and drives a leaf buffer of
# its own beside the clock pin. Gate and leaf buffer thus take the
# place of feed and leaf, so the SRAM is clocked with the registers
# and its 50 ps of hold on every input is met without buffers on the
# write data. A gate in series below the feed would make every SRAM
# clock 17 to 34 ps late. A gate cannot drive the 25 fF pin itself
# within the clock slew. Hung on a feed net directly, a pair of SRAMs
# slowed the feed and every leaf behind it by up to 58 ps (run
# slice_clock_sram).
set uppers {}
foreach leaf $free {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set feed [driver_of [$iterm getNet]]
    if {$feed eq "NULL"} {
      continue
    }
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isInputSignal] && [$feed_iterm getNet] ne "NULL" &&
          [[$feed_iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend uppers $leaf [$feed_iterm getNet]
      }
    }
  }
}
if {[llength $uppers] == 0} {
  utl::error FLW 166 "no register leaf has a feed buffer above it"
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set units [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  set gated [$pin getNet]
  set gate [expr {$gated eq "NULL" ? "NULL" : [driver_of $gated]}]
  if {$gate eq "NULL" || ![string match "ICG*" [[$gate getMaster] getName]]} {
    utl::error FLW 163 "[$inst getName]/clk is not driven by a clock gate"
  }
  if {[[$gate findITerm CLK] getNet] ne "NULL"} {
    utl::error FLW 167 "[$gate getName] was not taken off the clock net"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set upper "NULL"
  set best_distance 1e18
  foreach {leaf net} $uppers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set upper $net
      set best_distance $distance
    }
  }
  set source [driver_of $upper]
  if {[llength [$upper getBTerms]] == 0 && ($source eq "NULL" || ![ungated $source])} {
    utl::error FLW 174 "[$upper getName] for [$gate getName] lies below another clock gate"
  }

  # gate and leaf buffer just west of the pin, legalized below
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  $pin disconnect
  [$gate findITerm CLK] connect $upper
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {$y - $units / 2}]
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {[$box xMin] - 4 * $units}] [expr {$y - $units / 2}]
  $gate setPlacementStatus PLACED
  incr index
  utl::info FLW 164 [format "%s/clk through %s and its own buffer from %s, %.1f um from the nearest leaf" \
    [$inst getName] [$gate getName] [$upper getName] [expr {$best_distance / double($units)}]]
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
source $::env(CTS_SRAM_REPORT)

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
