# ------------------------------------------------------------------
# ports.tcl
# Port buffers placed at their pins after global placement
# ------------------------------------------------------------------

# Buffered before global placement, about half the record buffers of
# the east slices stayed in the spine, 130 um from both their pins,
# because the slices lie between the centre and the bands. They go in
# after it instead, each at its pin, and detailed placement takes them
# to the nearest free sites in the band or the west column.

source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The west column's region has served once global placement is done.
# Cells of no group are kept out of a region, so it goes before the
# port buffers: left in place, it pushed the buffers of the west pins,
# the clock leaves of the FIFO and the repair buffers into the end of
# the spine, where 1,481 nets then crossed the column's edge.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Port buffers start LVT, as the repairs left most of them. Chosen by
# the tool they were SLVT, 8,556 of them, and held so, SLVT rose to
# 36.6% of the top's cells against 35%.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

lassign [lmap value $plan(core) {expr {round($value * $dbu)}}] core_lx core_ly core_ux core_uy

set count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }

  # the port on the buffer's input or output net
  set bterm "NULL"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set bterm [lindex [$net getBTerms] 0]
    }
  }
  if {$bterm eq "NULL"} {
    continue
  }

  # the pin's centre, brought inside the core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, $core_lx), $core_ux - $width)}]
  set y [expr {min(max($y, $core_ly), $core_uy - $height)}]

  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

utl::info FLW 230 "$count port buffers placed at their pins"

# ==================================================================
# Port buffers kept
# ==================================================================

# Sign-off wants a buffer at every port that switches. The setup
# repair after the tree took out the lone buffers behind cfg_in_valid
# and cfg_out_ready (one of them put in by the timing-driven placer),
# so the repairs are told to keep one buffer at each port. Held
# unchanged instead, the record buffers could not be sized, and a
# record bit missed setup by 4.7 ps.
source $::env(PROJECT_DIR)/tools/port_buffers.tcl
keep_port_buffers
