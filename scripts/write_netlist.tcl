# ------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a flow stage, physical cells left out
# ------------------------------------------------------------------

read_db $::env(FLOW_DB)
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(FLOW_NETLIST)
