# ------------------------------------------------------------------
# die.tcl
# Die and core areas from the slice outline
# ------------------------------------------------------------------

source $::env(DESIGN_DIR)/geometry.tcl

set ::env(DIE_AREA)  [list 0 0 $plan(die_width) $plan(die_height)]
set ::env(CORE_AREA) $plan(core)
