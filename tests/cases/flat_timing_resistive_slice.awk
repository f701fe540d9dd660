# ------------------------------------------------------------------
# flat_timing_resistive_slice.awk
# Slice parasitics with every resistance twenty times larger
# ------------------------------------------------------------------

/^\*RES/ {
  resistances = 1
  print
  next
}

/^\*(CAP|CONN|END|D_NET|I |P )/ {
  resistances = 0
}

resistances && NF == 4 {
  $4 = $4 * 20
}

{
  print
}
