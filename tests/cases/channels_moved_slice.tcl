# ------------------------------------------------------------------
# channels_moved_slice.tcl
# Placed top with a wide channel and an unmirrored slice
# ------------------------------------------------------------------

read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slices are FIRM after placement, so each is unlocked first.

# u_slice3 moves 10.8 um east, so its channel grows to 12.96 um
set slice [$block findInst u_slice3]
set location [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[lindex $location 0] + round(10.8 * $dbu)}] [lindex $location 1]

# u_slice6 keeps its place but loses its mirror
set slice [$block findInst u_slice6]
set location [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setLocation {*}$location

write_db $::env(CASE_DB_OUT)
