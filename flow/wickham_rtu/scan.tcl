# ------------------------------------------------------------------
# scan.tcl
# Top scan chains stitched by clock leaf and location
# ------------------------------------------------------------------

# The chains are stitched once the tree is built, so that the flops of
# one leaf follow each other and share their clock. Stitched by
# location alone after global placement, every second link crossed
# leaves up to 140 ps apart, and shift-mode hold repair put in 2,861
# buffers. The timer gives each flop's clock arrival, so the parasitics
# must be estimated before this script runs.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chain 32 holds the clk_trace flops, chain 33 the clk_fabric flops.
set chains {32 clk_trace 33 clk_fabric}

# ==================================================================
# Flops of each clock
# ==================================================================

set total 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr total
  }
}

set counted 0
dict for {chain clock} $chains {
  set flops($chain) {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set leaf [[$inst findITerm CLK] getNet]
    set arrival [get_property [get_pins -of_objects $cell -filter is_register_clock] arrival_max_rise]
    lappend flops($chain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $leaf $arrival]
  }
  incr counted [llength $flops($chain)]
}
if {$counted != $total} {
  utl::error FLW 260 "$counted of $total scan flip-flops are on clk_trace or clk_fabric alone"
}

# ==================================================================
# Order
# ==================================================================

# The chain follows the clock tree depth first, so that most links join
# flops of one leaf or of sibling leaves, whose clocks share all but
# their last stage. Links between distant branches lose the tree's
# derates to hold: ordered by location alone, 835 of 1,288 links
# between leaves needed hold buffers. A leaf's flops, and the branches
# under one node, follow each other in strips of 2.16 um, each swept
# up and down in turn.
set strip [expr {round(2.16 * $dbu)}]

proc sweep {items strip} {
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set column [expr {int($x) / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# flops under a clock net, in chain order
proc branch {net flop_of strip} {
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $flop_of [$inst getName]]} {
      lappend sinks [dict get $flop_of [$inst getName]]
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set flops [branch [$output getNet] $flop_of $strip]
          if {[llength $flops] > 0} {
            set x 0.0
            set y 0.0
            foreach flop $flops {
              set x [expr {$x + [lindex $flop 1]}]
              set y [expr {$y + [lindex $flop 2]}]
            }
            lappend branches [list $flops [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
          }
        }
      }
    }
  }
  set order [sweep $sinks $strip]
  foreach item [sweep $branches $strip] {
    lappend order {*}[lindex $item 0]
  }
  return $order
}

proc first_stage {inst} {
  string match {*.stage1$*} [$inst getName]
}

dict for {chain clock} $chains {
  set flop_of [dict create]
  set sum 0.0
  foreach flop $flops($chain) {
    dict set flop_of [[lindex $flop 0] getName] $flop
    set sum [expr {$sum + [lindex $flop 4]}]
  }
  set mean [expr {$sum / [llength $flops($chain)]}]

  set root [[$block findBTerm $clock] getNet]
  set order [branch $root $flop_of $strip]
  if {[llength $order] != [llength $flops($chain)]} {
    utl::error FLW 264 "the tree of $clock reaches [llength $order] of its [llength $flops($chain)] flops"
  }

  # The first and the last flop are port registers, which must be
  # clocked near the mean arrival: the nearest of the first and of the
  # last 200 take these places. A chain must not end on the first stage
  # of a synchronizer, whose capture would be unsafe.
  set span [expr {min(200, [llength $order] / 2)}]
  set best 0
  for {set i 1} {$i < $span} {incr i} {
    if {abs([lindex $order $i 4] - $mean) < abs([lindex $order $best 4] - $mean)} {
      set best $i
    }
  }
  set order [linsert [lreplace $order $best $best] 0 [lindex $order $best]]
  set best end
  for {set i [expr {[llength $order] - $span}]} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    if {![first_stage [lindex $flop 0]] &&
        ($best eq "end" || abs([lindex $flop 4] - $mean) < abs([lindex $order $best 4] - $mean))} {
      set best $i
    }
  }
  if {$best eq "end"} {
    utl::error FLW 261 "chain $chain ends in first stages of synchronizers alone"
  }
  set order [concat [lreplace $order $best $best] [list [lindex $order $best]]]
  set orders($chain) $order

  set leaves [dict create]
  foreach flop $order {
    dict set leaves [lindex $flop 3] 1
  }
  set leaf_count($chain) [dict size $leaves]
}

# ==================================================================
# Stitch
# ==================================================================

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Cells left without loads (the tie that held a scan output low, and
# any buffer behind it) go, with their nets.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# Each chain port gets a buffer of its own at its pin, which sign-off
# asks of every port that switches. The ports had none, since they
# were open or tied low when the ports were buffered.
proc port_buffer {block bterm} {
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "${name}_buffer"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block $name]
    $bterm connect $outer
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm Y] connect $inner
    [$buffer findITerm A] connect $outer
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [expr {[$bterm getIoType] eq "INPUT" ? $inner : $outer}]
}

dict for {chain clock} $chains {
  set order $orders($chain)

  # chain input
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      utl::error FLW 263 "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
    }
  }
  [[lindex $order 0 0] findITerm SI] connect [port_buffer $block $port]

  # flop to flop
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}] 0]
    [[lindex $order $i 0] findITerm SI] connect [output_net $block $previous]
  }

  # chain output, freed from the tie cell that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unloaded $old
  }
  $port connect [output_net $block [lindex $order end 0]]
  port_buffer $block $port

  utl::info FLW 262 "scan chain $chain ($clock): [llength $order] flip-flops on $leaf_count($chain) clock leaves, ends at [[lindex $order end 0] getName]"
}

# ==================================================================
# Scan wires of the slices
# ==================================================================

# The repeaters between the slices' scan pins and their ports run up
# to 560 um of M6 and M7. The repairs size them on estimated wires and
# left BUFx2 and BUFx3 on them (55 to 75 ps a stage), which read 14 ps
# short on extracted wires (scan_out[29]). After the setup repair of
# the clock-tree stage, size_scan_repeaters makes each a BUFx8 at least
# and keeps it from later repairs. Held before that repair, the
# repeaters kept a poor spacing too, and scan_in[15] missed by 81 ps.
proc scan_repeaters {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set next "NULL"
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq [$iterm getInst] || ![string match "BUF*" [[$inst getMaster] getName]]} {
        continue
      }
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend found $inst
        set pin [expr {[$iterm isInputSignal] ? "A" : "Y"}]
        set next [[$inst findITerm $pin] getNet]
      }
    }
    set net $next
  }
  return $found
}

proc size_scan_repeaters {block} {
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
        lappend repeaters {*}[scan_repeaters $iterm]
      }
    }
  }
  set resized 0
  foreach inst $repeaters {
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive] && $drive < 8} {
      replace_cell [$inst getName] BUFx8_ASAP7_75t_SL
      incr resized
    }
  }
  set_dont_touch [get_cells [lmap inst $repeaters {$inst getName}]]
  utl::info FLW 265 "[llength $repeaters] repeaters on the slices' scan wires, $resized made BUFx8"
}
