# ------------------------------------------------------------------
# macros.tcl
# Slices in two rows, the south row mirrored
# ------------------------------------------------------------------

source $::env(DESIGN_DIR)/geometry.tcl

# A slice serves the core whose record port reaches its first lane.
foreach slice $plan(slices) {
  set net [[$slice findITerm {rec_valid[0]}] getNet]
  set core ""
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      regexp {^rec([0-7])_valid\[0\]$} [$bterm getName] -> core
    }
  }
  if {$core eq ""} {
    utl::error FLW 210 "[$slice getName] takes no record port of its own"
  }

  set column [expr {$core % 4}]
  if {$core < 4} {
    set y $plan(north_y)
    set orient R0
  } else {
    set y $plan(south_y)
    set orient MX
  }
  place_macro -macro_name [$slice getName] -location [list $plan(x,$column) $y] -orientation $orient -exact
  $slice setPlacementStatus FIRM
}
