# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed slice against its floorplan and scan targets
# ------------------------------------------------------------------

set utilization_target  0.52
set utilization_margin  0.03
set halo                1.08
set chains              4
set signal_layers       {M3 M5}
set supply_layer        M6
set top_signal_layer    M6

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend srams $inst
  } elseif {![string match "CORE_SPACER*" [$master getType]] &&
            ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# ==================================================================
# Utilization
# ==================================================================

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_area 0.0
foreach sram $srams {
  set box [$sram getBBox]
  set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core getDX]] * [um [$core getDY]]}]
set utilization [expr {$cell_area / ($core_area - $sram_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, SRAMs %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $core_area $sram_area]
if {abs($utilization - $utilization_target) > $utilization_margin} {
  fail [format "utilization %.1f%% is off the target of %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
}

# ==================================================================
# SRAMs: pairs, orientation, keep-outs
# ==================================================================

if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs, not 8"
}

# A (MY) faces B (R0) across a channel to its east, in the same row.
set pairs 0
foreach sram_a $srams {
  if {[$sram_a getOrient] ne "MY"} {
    continue
  }
  set box_a [$sram_a getBBox]
  foreach sram_b $srams {
    set box_b [$sram_b getBBox]
    set channel [um [expr {[$box_b xMin] - [$box_a xMax]}]]
    if {[$sram_b getOrient] eq "R0" && $channel > 2.0 && $channel < 20.0 &&
        abs([um [expr {[$box_b yMin] - [$box_a yMin]}]]) < 1.0} {
      incr pairs
      puts [format "pair %s | %s, channel %.2f um" [$sram_a getName] [$sram_b getName] $channel]
    }
  }
}
if {$pairs != 4} {
  fail "$pairs SRAM pairs face each other (A in MY, B in R0), not 4"
}

set lowest 1e12
set highest 0
foreach sram $srams {
  set box [$sram getBBox]
  set lowest  [expr {min($lowest, [$box yMin])}]
  set highest [expr {max($highest, [$box yMax])}]
}
if {[um [expr {$lowest - [$core yMin]}]] > 0.5} {
  fail "the SRAMs do not stand on the south edge of the core"
}
if {[um [expr {$highest - [$core yMin]}]] > 0.8 * [um [$core getDY]]} {
  fail "the SRAMs reach into the northern fifth of the core"
}

set intruders 0
set margin [expr {round(($halo - 0.01) * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        puts "cell [$inst getName] inside the keep-out of [$sram getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside the SRAM keep-outs of $halo um"
}

# ==================================================================
# Pins
# ==================================================================

proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$::die yMax]} {
    return north
  } elseif {[$box yMin] == [$::die yMin]} {
    return south
  } elseif {[$box xMin] == [$::die xMin]} {
    return west
  } elseif {[$box xMax] == [$::die xMax]} {
    return east
  }
  return inside
}

proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wanted [expr {[regexp {^(rec_valid|rec_data)\[|^halt_req$} $name] ? "north" : "south"}]
  set found [side $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$found ne $wanted || $layer ni $signal_layers} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "pin $name on the $found edge on $layer, wanted the $wanted edge on $signal_layers"
    }
  }
}
if {$misplaced > 0} {
  fail "$misplaced pins off their edge or layer"
}

# records in lane order, the halt east of them
set lanes 0
while {[$block findBTerm "rec_valid\[$lanes\]"] ne "NULL"} {
  incr lanes
}
set data_bits 0
while {[$block findBTerm "rec_data\[$data_bits\]"] ne "NULL"} {
  incr data_bits
}
set record [expr {$lanes ? $data_bits / $lanes : 0}]
set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend order "rec_valid\[$lane\]"
  for {set bit 0} {$bit < $record} {incr bit} {
    lappend order "rec_data\[[expr {$lane * $record + $bit}]\]"
  }
}
lappend order halt_req
set previous -1
set out_of_order 0
foreach name $order {
  set x [pin_x $name]
  if {$x <= $previous} {
    incr out_of_order
  }
  set previous $x
}
if {$lanes == 0 || $out_of_order > 0} {
  fail "record pins not in lane order ($out_of_order out of place, $lanes lanes)"
}

# ==================================================================
# Scan chains
# ==================================================================

# The cells that repair puts on a chain pass the scan data on.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]
}

# Scan successors of a net: SI pins and scan outputs, through repeaters.
proc successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [successors [$output getNet]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops registers are not scan flip-flops"
}

set lengths {}
set visited 0
for {set k 0} {$k < $chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$k\] drives nothing"
    continue
  }
  set next [successors [$port getNet]]
  set length 0
  set last ""
  while {[llength $next] == 1 && [string match "*dbInst*" [lindex $next 0]]} {
    set flop [lindex $next 0]
    incr length
    set last [$flop getName]
    set next [successors [[$flop findITerm QN] getNet]]
    if {$length > $scan_flops} {
      break
    }
  }
  if {[llength $next] != 1 || [[lindex $next 0] getName] ne "scan_out\[$k\]"} {
    fail "chain $k breaks after $length flip-flops at $last"
  }
  if {[string match "*sync*stage1*" $last]} {
    fail "chain $k ends on the synchronizer stage $last"
  }
  lappend lengths $length
  incr visited $length
  puts "chain $k: $length flip-flops, ends at $last"
}
if {[llength $lengths] == $chains} {
  set sorted [lsort -integer $lengths]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    fail "chain lengths $lengths differ by more than one"
  }
}
if {$visited != $scan_flops} {
  fail "chains hold $visited of $scan_flops scan flip-flops"
}

# ==================================================================
# Routing layers
# ==================================================================

foreach {name wanted} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $top_signal_layer] {
  if {![info exists ::env($name)] || $::env($name) ne $wanted} {
    fail "flow setting $name is not $wanted"
  }
}
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has wires above $top_signal_layer"
        break
      }
    }
  }
}

# ==================================================================
# Verdict
# ==================================================================

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
