# ------------------------------------------------------------------
# eco.tcl
# Revision 2 patched into the routed slice
# ------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)

# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick when they are read. Read before
# the extracted parasitics, they picked one 3 ps early at the top, and
# the 1,000 record pins into the slices missed hold. They are read
# again after each extraction.
proc constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

constrain
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Start
# ==================================================================

# Places of the base cells, to count what the placer moves.
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [$inst getLocation]
}
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ==================================================================
# Patch
# ==================================================================

set touched_nets [dict create]
set new_cells {}
set new_flops {}
set removed_cells {}
set new_names [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 300 "no net $name"
  }
  return $net
}

proc make_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 301 "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  dict for {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
  dict set ::new_names $name 1
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_gate {name master pins} {
  make_cell $name $master $pins
}

# A flop's name keeps its brackets escaped, as the base flops read
# from the netlist do, or the DEF writes them as bus bits and the new
# flops lose their pairing with the netlist's registers.
proc eco_flop {name master pins} {
  lappend ::new_flops [make_cell [string map {[ \\[ ] \\]} $name] $master $pins]
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# The loads of a base net move to the new net that replaces it. New
# cells that read the base net stay on it.
proc eco_move_loads {old_name new_name} {
  set old [find_net $old_name]
  set new [find_net $new_name]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $::new_names [[$iterm getInst] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $new
  }
  foreach bterm [$old getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $new
    }
  }
  touch $old
  touch $new
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed_cells $inst_name
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH_TCL)

# nets that the sweep left without pins
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# ==================================================================
# Places of the new cells
# ==================================================================

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean of the placed cells it connects to.
# A few rounds let chains of new cells settle between their ends.

# New flops are placed first, at the centre of the base flops of their
# own module, so that the write-enable flops stay beside the base
# write-enable logic between the SRAM pairs.
set placed [dict create]
foreach flop $new_flops {
  set module [string range [$flop getName] 0 [string last . [$flop getName]]]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $module [$inst getName]] == 0 && [string match "SDFH*" [[$inst getMaster] getName]] &&
        [lsearch -exact $new_flops $inst] < 0} {
      lassign [center_of $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 307 "no base flop in module $module"
  }
  $flop setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $flop setPlacementStatus PLACED
  dict set placed [$flop getName] 1
}

for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] getType] eq "BLOCK"} {
          continue
        }
        if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [center_of $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 302 "no place found for [$inst getName]"
  }
}

# ==================================================================
# Clock and scan of the new flops
# ==================================================================

# Each new flop takes the clock leaf and scan enable net of the
# nearest base flop of its own clock, so the tree gets no new cell.
proc nearest_flop {inst peers} {
  lassign [center_of $inst] x y
  set best "NULL"
  set best_distance 0
  foreach peer $peers {
    lassign [center_of $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  return $best
}

set base_flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend base_flops $inst
  }
}

foreach flop $new_flops {
  set peers {}
  foreach name [dict get $eco_clock_peers [string map {\\[ [ \\] ]} [$flop getName]]] {
    lappend peers [$block findInst $name]
  }
  set peer [nearest_flop $flop $peers]
  foreach pin {CLK SE} {
    set net [[$peer findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  utl::info FLW 303 "[$flop getName]: clock [[[$peer findITerm CLK] getNet] getName] from [$peer getName]"
}

# Every new flop goes into the chain of the nearest base flop, right
# after it, and flops that share that flop follow each other. The way
# from a flop to the next scan input can pass repeaters (hold buffers
# and inverters), so the net that feeds the next flop is searched for.
proc scan_net_after {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $net
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return $net
    }
  }
  if {$depth > 6} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_net_after [$output getNet] [expr {$depth + 1}]]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return "NULL"
}

set followers [dict create]
foreach flop $new_flops {
  dict lappend followers [[nearest_flop $flop $base_flops] getName] $flop
}
dict for {previous_name flops} $followers {
  set previous [$block findInst $previous_name]
  set scan_net [scan_net_after [[$previous findITerm QN] getNet] 0]
  if {$scan_net eq "NULL"} {
    utl::error FLW 308 "no scan path after $previous_name"
  }
  set next_si {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next_si $iterm
    }
  }
  set next_out {}
  foreach bterm [$scan_net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend next_out $bterm
    }
  }
  set tail_net $scan_net
  foreach flop $flops {
    [$flop findITerm SI] connect $tail_net
    touch $tail_net
    set tail_net [[$flop findITerm QN] getNet]
  }
  foreach iterm $next_si {
    $iterm disconnect
    $iterm connect $tail_net
  }
  foreach bterm $next_out {
    $bterm disconnect
    $bterm connect $tail_net
  }
  touch $tail_net
  utl::info FLW 304 "scan: [llength $flops] new flops after $previous_name"
}

global_connect

# ==================================================================
# Legalize and route
# ==================================================================

# Only new and resized cells may move: every other cell is locked for
# the placer and set free again after it. The wires of each net whose
# pins changed or moved are routed again.
proc changed_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_masters $name] ||
        [dict get $::base_masters $name] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc reroute {round} {
  set changed [changed_cells]
  set free [dict create]
  foreach inst $changed {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  set ::touched_nets [dict create]
}

# Parasitics as sign-off extracts them, one file for both corners.
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  constrain
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

reroute patch
extract

# ==================================================================
# Repair
# ==================================================================

# The new cones load base nets of the prefix sums and the read mux, so
# the repair runs on the routed parasitics. Hold is repaired without
# the base tree's 16 ps margin: with it, 999 buffers went to base
# endpoints that the ECO had not touched, four times the ECO's budget.
# The repair weighs area against period as the tool's settings in
# tools/repair_effort.tcl say.
if {$::env(ECO_REPAIR)} {
  source $::env(PROJECT_DIR)/tools/repair_effort.tcl
  eco_repair_effort
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold
  reroute repair
}

# ==================================================================
# Hold endpoints
# ==================================================================

# A level without the repair round mends its few hold misses with one
# delay cell in front of each failing pin. The count is bounded, since
# more misses than that call for a repair round instead. A pin without
# the setup slack for the cell keeps its miss, which stays in the report.
if {[info exists ::env(ECO_HOLD_CELL)] && $::env(ECO_HOLD_CELL) ne ""} {
  # The router's extraction reads the record pins into the slices about
  # 2 ps worse in hold than sign-off's on the same base top (-6.3 ps on
  # 882 pins against -4.4 ps on 104). Where the ECO leaves those nets
  # as they are, the pins are picked on the base's sign-off parasitics.
  # Both corners take them, because the reference register of the port
  # budgets is picked on both: with the slow corner left on the router's
  # extraction, 247 pins missed.
  if {[info exists ::env(ECO_HOLD_SPEF)] && $::env(ECO_HOLD_SPEF) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_HOLD_SPEF)
    }
    constrain
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
  }

  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin   [$path_end pin]
    set setup [get_property $pin slack_max]
    if {$setup < $::env(ECO_HOLD_SETUP)} {
      utl::warn FLW 311 "hold: [get_full_name $pin] keeps its slack, setup slack $setup"
      continue
    }
    lappend hold_pins [get_full_name $pin]
  }
  set hold_pins [lsort -unique $hold_pins]
  if {[llength $hold_pins] > $::env(ECO_HOLD_MOST)} {
    utl::error FLW 309 "[llength $hold_pins] hold endpoints, more than $::env(ECO_HOLD_MOST)"
  }
  if {[llength $hold_pins] > 0} {
    remove_fillers
    global_route -start_incremental
    # Each cell goes beside its pin, so that the long wire keeps its own
    # driver. Left to the tool, the cell took the wire and cost setup.
    set index 0
    foreach pin $hold_pins {
      set slash [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [center_of $inst] x y
      }
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      utl::info FLW 310 "hold: $::env(ECO_HOLD_CELL) before $pin"
      incr index
    }
    reroute hold
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ==================================================================
# Figures
# ==================================================================

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $base_places $name]} {
    incr added
  } else {
    if {[dict get $base_places $name] ne [$inst getLocation]} {
      incr moved
    }
    if {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
utl::info FLW 306 "eco cells added $added moved $moved resized $resized removed [llength $removed_cells]"

# ==================================================================
# Timing
# ==================================================================

extract
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_DB)
