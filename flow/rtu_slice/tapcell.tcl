# ------------------------------------------------------------------
# tapcell.tcl
# Rows cut round the SRAMs, taps in every row piece
# ------------------------------------------------------------------

# The halo is the SRAMs' keep-out for cells: 1.08 um (20 sites, four
# rows) leaves the M4 pins room for vias and the grid room for straps.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 1.08

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_w  [$master getWidth]

# Taps every 25 um, staggered by half a step from row to row. A row
# piece shorter than a step (in the channels between SRAMs) still
# gets one at its start, which the stock tap command leaves out.
set step  [expr {round(25.0 * $dbu)}]
set count 0
set index 0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set orient [$row getOrient]
  set x_min  [$box xMin]
  set x_max  [expr {[$box xMax] - $tap_w}]
  set offset [expr {($index % 2) * $step / 2}]

  set places [list $x_min]
  for {set x [expr {$x_min + $offset + $step}]} {$x <= $x_max} {incr x $step} {
    lappend places [expr {$x_min + (($x - $x_min) / $site_w) * $site_w}]
  }
  foreach x $places {
    set tap [odb::dbInst_create $block $master "tap_${index}_$count"]
    $tap setOrient $orient
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr count
  }
  incr index
}
utl::info FLW 120 "taps placed: $count in [llength [$block getRows]] row pieces"
