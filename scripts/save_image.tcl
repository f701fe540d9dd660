# ------------------------------------------------------------------
# save_image.tcl
# Picture of a placed or routed layout
# ------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Without a window only one display option can be given: the dense M5
# straps are hidden, so that cells, SRAMs, pins and M6 straps show.
save_image -width 1400 -display_option {Layers/M5 false} $::env(FLOW_IMAGE)
