# ------------------------------------------------------------------
# pins.tcl
# Top pins, records above and below their slices
# ------------------------------------------------------------------

source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]

# ==================================================================
# Records and halts
# ==================================================================

# Each record and halt port takes the layer and x of the slice pin on
# its net, so that the wire through the band runs straight. North
# slices (R0) give the north edge, mirrored ones the south edge.
set plan(lane_errors) 0

foreach slice $plan(slices) {
  set north [expr {[$slice getOrient] eq "R0"}]
  set edge_y [expr {$north ? $plan(die_height) : 0.0}]
  set placed {}

  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(rec_valid|rec_data|halt_req)} $name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 220 "[$slice getName]/$name reaches no single port"
    }
    set port [[lindex [$net getBTerms] 0] getName]

    set box [$iterm getBBox]
    set x [expr {([plan_um [$box xMin]] + [plan_um [$box xMax]]) / 2}]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]

    place_pin -pin_name $port -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    lappend placed [list $x $name $port]
  }

  # Lanes run west to east, each its valid then its data bits, and the
  # halt follows them.
  set order [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
  set lanes [llength [lsearch -all -regexp $order {^rec_valid}]]
  set bits  [expr {[llength [lsearch -all -regexp $order {^rec_data}]] / $lanes}]
  set expected {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend expected "rec_valid\[$lane\]"
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend expected "rec_data\[[expr {$lane * $bits + $bit}]\]"
    }
  }
  lappend expected halt_req
  if {$order ne $expected} {
    utl::warn FLW 221 "[$slice getName] has its record pins out of lane order"
    incr plan(lane_errors)
  }
}

if {$plan(lane_errors) > 0} {
  utl::error FLW 222 "$plan(lane_errors) slices break the lane order of the record pins"
}

# ==================================================================
# West and east edges
# ==================================================================

# Slots alternate between M4 and M6, each every 0.192 um (four M4
# tracks, three M6 tracks), from the bottom of the core upwards.
set slots {}
set first [expr {int(ceil(([lindex $plan(core) 1] - 0.012) / 0.192))}]
set last  [expr {int(floor(([lindex $plan(core) 3] - 0.144) / 0.192))}]
for {set n $first} {$n <= $last} {incr n} {
  lappend slots [list [expr {0.012 + $n * 0.192}] M4] [list [expr {0.144 + $n * 0.192}] M6]
}

proc bus_bits {name} {
  set bits {}
  for {set i 0} {[[ord::get_db_block] findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge {pins first {x 0}} {
  upvar slots slots
  foreach pin $pins {
    lassign [lindex $slots $first] y layer
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr first
  }
}

# A slice's scan ports go to the edge nearer its scan pins: the west
# edge for the two west columns, the east edge for the two east ones.
# From the west edge the east slices' chains ran up to 560 um of the
# spine, against the 450 um that the slice's scan budget allows, and
# missed setup in functional mode by up to 124 ps.
set east_scan {}
foreach slice $plan(slices) {
  set box [$slice getBBox]
  if {([plan_um [$box xMin]] + [plan_um [$box xMax]]) / 2 < $plan(die_width) / 2} {
    continue
  }
  foreach iterm [$slice getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend east_scan [$bterm getName]
    }
  }
}
set east_scan [lsort -dictionary $east_scan]

# The trace output faces the FIFO at the height of the spine, with the
# configuration above it and the fabric clock and reset below. Scan
# and the trace reset follow further south, and clk_trace enters at
# the south-west corner, where the cluster clock spine ends.
set trace_pins  [concat trace_valid [bus_bits trace_data] trace_ready]
set config_pins [concat cfg_in_valid [bus_bits cfg_in_data] cfg_in_ready \
  cfg_out_valid [bus_bits cfg_out_data] cfg_out_ready]
set fabric_pins {clk_fabric rst_fabric_n}
set scan_pins   {}
foreach pin [concat rst_trace_n scan_en [bus_bits scan_in] [bus_bits scan_out]] {
  if {$pin ni $east_scan} {
    lappend scan_pins $pin
  }
}

set gap 8
set spine_middle [expr {$plan(spine_y) + $plan(spine) / 2}]
set middle_slot  [lsearch -sorted -real -bisect -index 0 $slots $spine_middle]

set trace_first  [expr {$middle_slot - [llength $trace_pins] / 2}]
set config_first [expr {$trace_first + [llength $trace_pins] + $gap}]
set fabric_first [expr {$trace_first - $gap - [llength $fabric_pins]}]
set scan_first   [expr {$fabric_first - $gap - [llength $scan_pins]}]
if {$scan_first < 1} {
  utl::error FLW 223 "the west edge is too short for its pins"
}

place_edge $trace_pins  $trace_first
place_edge $config_pins $config_first
place_edge $fabric_pins $fabric_first
place_edge $scan_pins   $scan_first
place_edge clk_trace    0

# east-edge scan ports, centred on the spine
place_edge $east_scan [expr {$middle_slot - [llength $east_scan] / 2}] $plan(die_width)

# ==================================================================
# Every port placed
# ==================================================================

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
  utl::error FLW 224 "ports without a place: [lrange $open 0 19]"
}
