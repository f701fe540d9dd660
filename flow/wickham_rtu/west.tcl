# ------------------------------------------------------------------
# west.tcl
# West column region for the trace FIFO and resets
# ------------------------------------------------------------------

source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The trace FIFO and both reset synchronizers face the west-edge pins.
# Left free, the placer spread half the FIFO along the spine, where the
# funnel bus needs the tracks. The region keeps them in the column,
# centred on the spine, through global placement (ports.tcl takes it
# away after that).
#
# Every net between the column and the rest leaves through the spine,
# whose 25.92 um hold some 1,100 tracks at the router's settings. With
# the funnel controller and the configuration decoder inside as well,
# 1,609 nets crossed and global routing failed there. These two talk
# more to the funnel and register stops than to the FIFO and the pins,
# so they stay outside and the placer puts them at the west end of the
# spine, which leaves a cut of 576 nets.
set modules {u_trace_fifo u_trace_reset u_fabric_reset}

set member [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $modules [lindex [split [$inst getName] .] 0]] >= 0} {
    dict set member [$inst getName] 1
  }
}
if {[dict size $member] == 0} {
  utl::error FLW 240 "no cell of $modules found for the west column"
}
set named [dict size $member]

# Synthesis names the registers of these modules, not their logic. The
# FIFO's read multiplexer alone is some 2,500 cells: left out, it went
# into the spine, and 3,700 nets had to leave the column through the
# spine and the bands, over twice their tracks. A cell of the top level
# joins when more of its nets lead only to members (or to west-edge
# ports) than lead only to other cells, which is a cut of fewer nets
# across the column's edge. Nets of over 40 pins are left out. Cells
# join until none is left that would.
set ::die_west [[$block getDieArea] xMin]
proc west_port {bterm} {
  set bpins [$bterm getBPins]
  expr {[llength $bpins] > 0 && [[[lindex $bpins 0] getBBox] xMin] == $::die_west}
}

for {set pass 0} {$pass < 20} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $member $name] || [string first . $name] >= 0 ||
        [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      set in 0
      set out 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $member [$other_inst getName]]} {
          incr in
        } else {
          incr out
        }
      }
      foreach bterm [$net getBTerms] {
        if {[west_port $bterm]} {
          incr in
        } else {
          incr out
        }
      }
      if {$in > 0 && $out == 0} {
        incr inside
      } elseif {$out > 0 && $in == 0} {
        incr outside
      }
    }
    if {$inside > $outside} {
      lappend joined $name
    }
  }
  if {[llength $joined] == 0} {
    break
  }
  foreach name $joined {
    dict set member $name 1
  }
}

set members {}
set area 0.0
foreach name [dict keys $member] {
  set inst [$block findInst $name]
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 242 "$named cells of the column's modules, [expr {[llength $members] - $named}] cells of their logic"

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
