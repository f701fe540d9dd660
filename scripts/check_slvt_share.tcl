# ------------------------------------------------------------------
# check_slvt_share.tcl
# SLVT share of the standard cells of a level
# ------------------------------------------------------------------

set limit $::env(SLVT_LIMIT)
set level $::env(CHECK_LEVEL)

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# logic cells by threshold voltage, fill, taps, decaps and macros aside
array set count {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] eq "BLOCK" ||
      [string match "CORE_SPACER*" [$master getType]] ||
      [string match "CORE_WELLTAP*" [$master getType]] ||
      [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  switch -regexp -- $name {
    {_SL$}  { incr count(SLVT) }
    {_L$}   { incr count(LVT) }
    {_R$}   { incr count(RVT) }
    default { incr count(other) }
  }
}

set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT) + $count(other)}]
if {$cells == 0} {
  puts "slvt-share $level: FAIL, no standard cells in $::env(FLOW_DB)"
  exit 1
}
set share [expr {100.0 * $count(SLVT) / $cells}]
puts [format "slvt-share %s: %.1f%% SLVT (%d of %d cells; LVT %d, RVT %d, other %d), limit %.1f%%, %s" \
  $level $share $count(SLVT) $cells $count(LVT) $count(RVT) $count(other) $limit [file tail $::env(FLOW_DB)]]
if {$share > $limit} {
  puts "slvt-share $level: FAIL, over the limit"
  exit 1
}
puts "slvt-share $level: PASS"
