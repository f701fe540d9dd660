# ------------------------------------------------------------------
# check_utilization.tcl
# Standard-cell utilization of the slice core
# ------------------------------------------------------------------

set target $::env(UTILIZATION_TARGET)
set margin $::env(UTILIZATION_MARGIN)
set level  $::env(CHECK_LEVEL)

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {box} {
  expr {double([$box getDX]) * [$box getDY] / $::dbu / $::dbu}
}

# cells with taps, fill and decaps aside; SRAM footprints
set cell_area 0.0
set sram_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + [area [$inst getBBox]]}]
  } elseif {![string match "CORE_SPACER*" [$master getType]] &&
            ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}

set core_area [area [$block getCoreArea]]
if {$cells == 0 || $core_area <= $sram_area} {
  puts "utilization $level: FAIL, no cells or no free core in $::env(FLOW_DB)"
  exit 1
}
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
puts [format "utilization %s: %.1f%% (%d cells, %.0f um2; core %.0f um2 less SRAMs %.0f um2), target %.0f%% +- %.0f, %s" \
  $level $utilization $cells $cell_area $core_area $sram_area $target $margin [file tail $::env(FLOW_DB)]]
if {abs($utilization - $target) > $margin} {
  puts "utilization $level: FAIL, off the target"
  exit 1
}
puts "utilization $level: PASS"
