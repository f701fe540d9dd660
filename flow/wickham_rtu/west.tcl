# ------------------------------------------------------------------
# west.tcl
# West column region for FIFO, funnel controller and decoder
# ------------------------------------------------------------------

source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The trace FIFO, the funnel controller at the west end of the bus,
# the configuration decoder and both reset synchronizers face the
# west-edge pins. Left free, the placer spread half the FIFO along the
# spine, where the funnel bus needs the tracks, and put the decoder
# 150 um from its pins. The region keeps them in the column, centred
# on the spine, and lets other cells in too.
set modules {u_trace_fifo u_funnel_control u_config_decoder u_trace_reset u_fabric_reset}

set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[lsearch -exact $modules [lindex [split [$inst getName] .] 0]] >= 0} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $members] == 0} {
  utl::error FLW 240 "no cell of $modules found for the west column"
}

# The column's rows end where the rows beside the north slices end.
lassign $plan(core) core_lx core_ly core_ux core_uy
set east $core_lx
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {double([$box yMin]) / $dbu}]
  if {$y > $plan(north_y) && $y < $plan(north_y) + $plan(slice_height)} {
    set east [expr {max($east, double([$box xMax]) / $dbu)}]
  }
}

# Half full at first, so that scan flops, repair and the tree fit.
set height [expr {max($area / 0.5 / ($east - $core_lx), $plan(spine))}]
set middle [expr {$plan(spine_y) + $plan(spine) / 2}]
set low    [expr {max($core_ly, $middle - $height / 2)}]
set high   [expr {min($core_uy, $low + $height)}]

set region [odb::dbRegion_create $block west_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($low * $dbu)}] \
  [expr {round($east * $dbu)}] [expr {round($high * $dbu)}]
set group [odb::dbGroup_create $region west_column]
foreach inst $members {
  $group addInst $inst
}

utl::info FLW 241 [format "%d cells, %.0f um2, kept in the west column from y %.2f to %.2f um" \
  [llength $members] $area $low $high]
