# ------------------------------------------------------------------
# check_channels.tcl
# Channels and orientations of the slices in the top
# ------------------------------------------------------------------

set limit  $::env(CHANNEL_LIMIT)
set master rtu_slice

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "channels: $text"
}

# slices by row, split at the middle of the die
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] + [$box yMax] > 2 * $middle ? "north" : "south"}] $inst
}

set widest 0.0
set narrowest 1e9
foreach row_name {north south} wanted {R0 MX} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row_name]]
  if {[llength $row] != 4} {
    fail "FAIL, the $row_name row holds [llength $row] slices, not 4"
  }

  # gaps between neighbours
  set gaps {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    lappend gaps [format "%.2f" $gap]
    set widest    [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
    if {$gap > $limit} {
      fail [format "FAIL, %.2f um between %s and %s" $gap [$west getName] [$east getName]]
    }
  }

  # orientations
  set orients {}
  foreach inst $row {
    lappend orients "[$inst getName] [$inst getOrient]"
    if {[$inst getOrient] ne $wanted} {
      fail "FAIL, [$inst getName] is [$inst getOrient] in the $row_name row, not $wanted"
    }
  }
  puts "$row_name row: [join $orients {, }]; gaps [join $gaps {, }] um"
}

puts [format "channels: widest %.2f um, narrowest %.2f um, limit %.2f um, %s" \
  $widest $narrowest $limit [file tail $::env(FLOW_DB)]]
if {$failures > 0} {
  puts "channels: FAIL, $failures faults"
  exit 1
}
puts "channels: PASS"
