# ------------------------------------------------------------------
# cells.tcl
# Barred cells for a step that sets none itself
# ------------------------------------------------------------------

# The floorplan step repairs timing before any list is set, and would
# otherwise move flip-flops to RVT.
set_dont_use $::env(DONT_USE_CELLS)
