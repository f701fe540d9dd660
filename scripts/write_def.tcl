# ------------------------------------------------------------------
# write_def.tcl
# Database of a flow stage written as DEF
# ------------------------------------------------------------------

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
