# ------------------------------------------------------------------
# net_layers.tcl
# Router layer range for chosen nets
# ------------------------------------------------------------------

# OpenROAD has no layer range for a single net. laypnr's
# set_net_routing gives one, which its estimates, repairs and routers
# keep to, and which buffers put in later pass on to their nets.
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
