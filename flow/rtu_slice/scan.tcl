# ------------------------------------------------------------------
# scan.tcl
# Four scan chains stitched by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set chains 4

# Every port is placed by the floorplan, so the flow skips its own
# first global placement: this one gives the flops their rough places.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ==================================================================
# Flops and their places
# ==================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 140 "only $total scan flip-flops"
}

# ==================================================================
# Order
# ==================================================================

# Equal counts go to four bands from west to east. Each chain climbs
# the west half of its band and comes back down the east half, so it
# starts and ends at its pins on the south edge. Inside a half it
# snakes across bins of about four rows.
set bin [expr {round(4 * 0.27 * [$block getDbUnitsPerMicron])}]

proc snake {flops bin upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $bin}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $sweep $flop]
  }
  set order [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set result {}
  foreach item $order {
    lappend result [lindex $item 2]
  }
  return $result
}

set by_x [lsort -real -index 1 $flops]
set orders {}
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last  [expr {($k + 1) * $total / $chains - 1}]
  set band  [lrange $by_x $first $last]
  set split [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$split - 1}]] $bin 1] \
                    [snake [lrange $band $split end] $bin 0]]

  # A chain must not end on the first stage of a synchronizer, whose
  # capture would be unsafe: the flop before it takes the last place.
  set tail [lindex $order end 0]
  if {[string match "*sync*stage1*" [$tail getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
}

# ==================================================================
# Stitch
# ==================================================================

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

for {set k 0} {$k < $chains} {incr k} {
  set order [lindex $orders $k]

  # chain input
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $net
  }
  [[lindex $order 0 0] findITerm SI] connect $net

  # flop to flop
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}] 0]
    [[lindex $order $i 0] findITerm SI] connect [output_net $block $previous]
  }

  # chain output, first freed from the tie cell that held it low
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect [output_net $block [lindex $order end 0]]

  utl::info FLW 141 "scan chain $k: [llength $order] flip-flops, ends at [[lindex $order end 0] getName]"
}
