# ------------------------------------------------------------------
# floorplan.tcl
# Scan flip-flops and LVT clock gates after the floorplan
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# The library's only flop with a scan twin is DFFHQN (to SDFH of the
# same drive, in LVT like the clock tree). A flop of any other kind
# would break a chain.
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && ![regexp {^(DFFHQNx[123]|SDFHx[1-4])_} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others] > 0} {
  utl::error FLW 110 "registers without a scan twin: [lrange $others 0 9]"
}

# ==================================================================
# Scan enable net
# ==================================================================

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ==================================================================
# Swap
# ==================================================================

# SDFH has two more pins than DFFHQN, so the master can't be swapped in
# place: each flop is made again under its own name, which keeps the
# register names that equivalence pairs by. SI stays open until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name {SDFH\1_ASAP7_75t_L} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 111 "no master $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 112 "scan flip-flops swapped in: $swapped"

# ==================================================================
# Clock gates
# ==================================================================

# The gate wrapper names the RVT cell. Gates belong to the clock tree,
# so they take its Vt (LVT); the pins are the same, so the master is
# swapped in place.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^(ICGx[0-9]+)_ASAP7_75t_(R|SL)$} $master_name {\1_ASAP7_75t_L} lvt_name]} {
    $inst swapMaster [$db findMaster $lvt_name]
  }
}
