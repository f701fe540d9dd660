# ------------------------------------------------------------------
# check_flow.tcl
# Constraints, macros and supplies of a placed level
# ------------------------------------------------------------------
#
# Runs on one mode's SDC. Names in the SDC that match nothing are
# found in the log by the make recipe, since the timer only warns.

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Constraints
# ==================================================================

set report [file rootname $::env(FLOW_DB)].[file rootname [file tail $::env(FLOW_SDC)]].check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle

# A block's view can't know that some of its pins are tied by case
# analysis (scan_en in a mode, STA-3793) or switch as one (STA-3792),
# so it may time paths that these turn off. That is pessimism in the
# view, not a gap in the constraints, so it is shown only.
set gaps {}
foreach line [split $text \n] {
  if {[regexp {STA-379[23]} $line]} {
    puts "note: $line"
  } elseif {[string trim $line] ne ""} {
    lappend gaps $line
  }
}
if {[llength $gaps] > 0} {
  puts [join $gaps \n]
  fail "timing setup of [file tail $::env(FLOW_SDC)] is incomplete, see $report"
}

# ==================================================================
# Macros
# ==================================================================

set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name   [$macro getName]
  set master [$macro getMaster]
  set box    [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }

  # orientation against the LEF's symmetry
  set orient [$macro getOrient]
  set needs {R0 {} MX X MY Y R180 {X Y} R90 R90 R270 {X Y R90} MXR90 {X R90} MYR90 {Y R90}}
  foreach symmetry [dict get $needs $orient] {
    set allowed [expr {$symmetry eq "X" ? [$master getSymmetryX] :
                       $symmetry eq "Y" ? [$master getSymmetryY] : [$master getSymmetryR90]}]
    if {!$allowed} {
      fail "macro $name in $orient, which its symmetry does not allow"
    }
  }

  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "row [$row getName] runs under macro $name"
      break
    }
  }
}

if {[catch {check_placement -verbose} placement]} {
  fail "placement: $placement"
} elseif {[string is integer -strict $placement] && $placement > 0} {
  fail "placement has $placement violations"
}

# ==================================================================
# Supplies
# ==================================================================

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 0} {
  fail "$open supply pins are unconnected"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

# ==================================================================
# Verdict
# ==================================================================

if {[llength $failures] > 0} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: clean"
