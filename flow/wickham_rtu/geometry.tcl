# ------------------------------------------------------------------
# geometry.tcl
# Die, rows and slice places from the slice outline
# ------------------------------------------------------------------

# Every hook of the top sources this file. Hooks run inside a
# procedure, so the results go to the global array plan.
global plan

# ==================================================================
# Fixed sizes
# ==================================================================

# ASAP7 rows are 0.27 um high and sites 0.054 um wide. Slices go on
# steps of 0.432 um, a multiple of the site and of the 0.144 um step of
# the slice's M3 and M5 pin slots, so that its pins stay on the top's
# tracks.
set plan(row)         0.27
set plan(slice_step)  0.432

# core inset from the die edge, 4 rows
set plan(margin)      1.08

# Band between a slice row and the die edge, 24 rows. It holds about
# 1,040 port buffers per slice width at a quarter of its rows, with
# room for two vertical wires per record bit.
set plan(band)        6.48

# Spine between the rows, 96 rows. About 500 nets run along it (funnel
# bus, register bus, timestamp, breakpoints and halts), which fill
# some 25 um of M4 and M6 at half their tracks.
set plan(spine)       25.92

# gap between slices in a row and east of the last one
set plan(channel)     2.16
set plan(east)        2.16

# The west column holds the trace FIFO (16 x 256 scan flops), the
# funnel controller, the configuration decoder and the resets.
set plan(west_least)  25.92

set plan(aspect)      1.8

# ==================================================================
# Slice outline
# ==================================================================

proc plan_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plan_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc plan_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set plan(slices) {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend plan(slices) $inst
  }
}
if {[llength $plan(slices)] != 8} {
  utl::error FLW 201 "expected 8 slice blocks, found [llength $plan(slices)]"
}
set masters [lsort -unique [lmap inst $plan(slices) {[$inst getMaster] getName}]]
if {[llength $masters] != 1} {
  utl::error FLW 202 "the slices use several masters: $masters"
}
set master [[lindex $plan(slices) 0] getMaster]

set plan(slice_width)  [plan_up [plan_um [$master getWidth]] $plan(slice_step)]
set plan(slice_height) [plan_up [plan_um [$master getHeight]] $plan(row)]

# ==================================================================
# Die
# ==================================================================

# The height is the stack of band, slice, spine, slice and band. The
# width follows from the aspect ratio, and the west column takes what
# the slices leave, but never less than its own least width.
set plan(die_height) [expr {2 * $plan(band) + 2 * $plan(slice_height) + $plan(spine)}]

set slices_width [expr {4 * $plan(slice_width) + 3 * $plan(channel) + $plan(east)}]
set plan(west) [plan_down [expr {$plan(aspect) * $plan(die_height) - $slices_width}] $plan(slice_step)]
if {$plan(west) < $plan(west_least)} {
  set plan(west) $plan(west_least)
}
set plan(die_width) [expr {$plan(west) + $slices_width}]

set plan(core) [list $plan(margin) $plan(margin) \
  [expr {$plan(die_width) - $plan(margin)}] [expr {$plan(die_height) - $plan(margin)}]]

# ==================================================================
# Slice places
# ==================================================================

# Slice c of the north row (R0) sits above slice c + 4 of the south
# row, which is mirrored about the x axis (MX) so that its records
# face the south edge.
set plan(south_y)  $plan(band)
set plan(spine_y)  [expr {$plan(band) + $plan(slice_height)}]
set plan(north_y)  [expr {$plan(spine_y) + $plan(spine)}]
for {set column 0} {$column < 4} {incr column} {
  set plan(x,$column) [expr {$plan(west) + $column * ($plan(slice_width) + $plan(channel))}]
}

utl::info FLW 200 [format "die %.3f x %.3f um (%.2f:1), slice %.3f x %.3f um, west column %.3f um" \
  $plan(die_width) $plan(die_height) [expr {$plan(die_width) / $plan(die_height)}] \
  $plan(slice_width) $plan(slice_height) $plan(west)]
