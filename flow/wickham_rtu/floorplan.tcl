# ------------------------------------------------------------------
# floorplan.tcl
# Top scan flip-flops, LVT clock gates and scan wires
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# DFFHQN is the only flop of the library with a scan twin (SDFH, same
# drive). The slices are blocks and keep their own chains.
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name] && ![regexp {^(DFFHQNx[123]|SDFHx[1-4])_} $name]} {
    lappend others "[$inst getName] ($name)"
  }
}
if {[llength $others] > 0} {
  utl::error FLW 250 "registers without a scan twin: [lrange $others 0 9]"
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

# SDFH has two pins more than DFFHQN, so each flop is made again under
# its own name, which equivalence pairs by. Every scan flop is LVT, as
# the clock tree. SI stays open until the chains are stitched after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name {SDFH\1_ASAP7_75t_L} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 251 "no master $scan_name for [$inst getName]"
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
utl::info FLW 252 "scan flip-flops swapped in: $swapped"

# ==================================================================
# Clock gates
# ==================================================================

# The gate wrapper names the RVT cell. Gates take the Vt of the clock
# tree, and the pins match, so the master is swapped in place.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^(ICGx[0-9]+)_ASAP7_75t_(R|SL)$} $master_name {\1_ASAP7_75t_L} lvt_name]} {
    $inst swapMaster [$db findMaster $lvt_name]
  }
}

# ==================================================================
# Scan wires of the slices
# ==================================================================

# A slice's scan pins lie up to 560 um from their ports on the west
# edge. Buffered for the estimates' mean wire (32 ohm/um), scan_in[15]
# took 390 ps to its slice against the 300 ps of its budget. These
# nets are held to M6 and M7 (12 ohm/um) before the first buffer goes
# in, so that every buffer behind them takes the range over.
source $::env(PROJECT_DIR)/tools/net_layers.tcl

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slices $inst
  }
}

set scan_nets {}
foreach slice $slices {
  set name [$slice getName]
  lappend scan_nets {*}[get_nets -of_objects [get_pins [list $name/scan_in* $name/scan_out*]]]
}
route_on_layers $scan_nets M6-M7
utl::info FLW 253 "[llength $scan_nets] slice scan nets kept to M6 and M7"
