# ------------------------------------------------------------------
# port_buffers.tcl
# Port buffers kept through the router's repairs
# ------------------------------------------------------------------

# laypnr's repairs take out a lone buffer behind a port where that
# gains time. set_opt_config -keep_port_buffers keeps one buffer at
# every port and still lets the repairs size it.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
