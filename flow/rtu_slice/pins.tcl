# ------------------------------------------------------------------
# pins.tcl
# Slice pins by interface on the north and south edges
# ------------------------------------------------------------------

# Hooks run inside a procedure: the procedures below read these.
global block dbu core_lx core_ux pitch straps

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set die_ly  [um [$die yMin]]
set die_uy  [um [$die yMax]]

# ==================================================================
# Pin slots
# ==================================================================

# Pins alternate between M3 and M5, each layer every 0.144 um (four M3
# tracks, three M5 tracks, the least common step). Neighbouring pins
# are then 0.072 um apart on average, and each pin keeps free tracks
# on both sides on its own layer. M5 slots beside a power strap are
# left out.
set pitch 0.144

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}

proc clear_of_straps {x} {
  foreach strap $::straps {
    lassign $strap low high
    if {$x > $low - 0.1 && $x < $high + 0.1} {
      return 0
    }
  }
  return 1
}

# M3 tracks lie at 0.009 + 0.036 n, M5 tracks at 0.012 + 0.048 n.
proc make_slots {} {
  set slots {}
  set first [expr {int(ceil(($::core_lx - 0.009) / $::pitch))}]
  set last  [expr {int(floor(($::core_ux - 0.2) / $::pitch))}]
  for {set n $first} {$n <= $last} {incr n} {
    set x3 [expr {0.009 + $n * $::pitch}]
    set x5 [expr {0.060 + $n * $::pitch}]
    lappend slots [list $x3 M3]
    if {[clear_of_straps $x5]} {
      lappend slots [list $x5 M5]
    }
  }
  return $slots
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc port_width {name} {
  set width 0
  while {[$::block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

# Puts a group of pins on the free run of slots nearest to a centre.
proc place_group {edge_y slots_name used_name pins center} {
  upvar $slots_name slots
  upvar $used_name used
  set count [llength $pins]
  set best -1
  set best_distance 1e9
  for {set start 0} {$start + $count <= [llength $slots]} {incr start} {
    set free 1
    for {set i $start} {$i < $start + $count} {incr i} {
      if {[info exists used($i)]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set middle [expr {([lindex $slots $start 0] + [lindex $slots [expr {$start + $count - 1}] 0]) / 2}]
    set distance [expr {abs($middle - $center)}]
    if {$distance < $best_distance} {
      set best $start
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 130 "no room for [llength $pins] pins at $center"
  }
  set i $best
  foreach pin $pins {
    lassign [lindex $slots $i] x layer
    place_pin -pin_name $pin -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    set used($i) 1
    incr i
  }
}

set core_center [expr {($core_lx + $core_ux) / 2}]

# ==================================================================
# North edge: records in lane order, then the halt
# ==================================================================

set lanes  [port_width rec_valid]
set record [expr {[port_width rec_data] / $lanes}]
set north_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend north_pins "rec_valid\[$lane\]"
  for {set bit 0} {$bit < $record} {incr bit} {
    lappend north_pins "rec_data\[[expr {$lane * $record + $bit}]\]"
  }
}
lappend north_pins halt_req

set north_slots [make_slots]
array set north_used {}
place_group $die_uy north_slots north_used $north_pins $core_center

# ==================================================================
# South edge: drain under the SRAM channels, control in the middle
# ==================================================================

# The channel of each SRAM column holds its pairs' read multiplexers.
# Column 0 (west) holds line bits 127:0, column 1 bits 255:128.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend sram_boxes [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set edges [lsort -unique -real -index 0 $sram_boxes]
if {[llength $edges] != 4} {
  utl::error FLW 131 "SRAMs stand in [llength $edges] columns, not 4"
}
set channels {}
foreach {a b} $edges {
  lappend channels [expr {([lindex $a 1] + [lindex $b 0]) / 2}]
}

set drain_bits [port_width drain_data]
set half [expr {$drain_bits / 2}]
set drain_west {}
set drain_east {}
for {set bit 0} {$bit < $drain_bits} {incr bit} {
  if {$bit < $half} {
    lappend drain_west "drain_data\[$bit\]"
  } else {
    lappend drain_east "drain_data\[$bit\]"
  }
}

set register_pins [concat reg_valid reg_write [bits reg_addr [port_width reg_addr]] \
  [bits reg_wdata [port_width reg_wdata]] reg_rvalid [bits reg_rdata [port_width reg_rdata]]]
set control_pins [concat rst_n scan_en halt_in [bits bp_hit [port_width bp_hit]] \
  drain_valid drain_last [bits drain_lines [port_width drain_lines]] drain_grant \
  ts_sync [bits ts_value [port_width ts_value]]]

set south_slots [make_slots]
array set south_used {}

# The clock pin stands alone in the middle, where the slice's own tree
# is balanced from.
place_group $die_ly south_slots south_used clk_trace $core_center
place_group $die_ly south_slots south_used $drain_west [lindex $channels 0]
place_group $die_ly south_slots south_used $drain_east [lindex $channels 1]
place_group $die_ly south_slots south_used $register_pins [expr {$core_center - 6.0}]
place_group $die_ly south_slots south_used $control_pins  [expr {$core_center + 6.0}]

# Chain k runs in the k-th quarter of the slice, west to east.
set chains [port_width scan_in]
set quarter [expr {($core_ux - $core_lx) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set center [expr {$core_lx + ($k + 0.5) * $quarter}]
  place_group $die_ly south_slots south_used [list "scan_in\[$k\]" "scan_out\[$k\]"] $center
}

# every port placed
set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend open [$bterm getName]
  }
}
if {[llength $open] > 0} {
  utl::error FLW 132 "ports without a place: [lrange $open 0 19]"
}
