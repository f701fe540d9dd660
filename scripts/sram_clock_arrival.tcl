# ------------------------------------------------------------------
# sram_clock_arrival.tcl
# SRAM clock arrival against the registers that launch into it
# ------------------------------------------------------------------

# Each SRAM's clock arrival (mean of early and late, rising edge) is
# printed per corner beside the mean arrival at the registers whose
# paths end at its input pins, and beside the mean of every register.
# An SRAM further than CTS_SRAM_WINDOW ps from its own launching
# registers stops the run, since its hold or its read path would then
# pay for the tree.
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk_trace ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set window $::env(CTS_SRAM_WINDOW)
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "fakeram*" [[$inst getMaster] getName]]} {
    lappend rams [$inst getName]
  }
}
if {[llength $rams] != 8} {
  utl::error FLW 170 "[llength $rams] SRAMs found, not 8"
}

# launching registers of each SRAM
set launch_pins [dict create]
foreach ram $rams {
  set inputs [get_pins "$ram/*" -filter "direction == input && name != clk"]
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend clocks $pin
    }
  }
  if {[llength $clocks] == 0} {
    utl::error FLW 172 "no register launches into $ram"
  }
  dict set launch_pins $ram $clocks
}

set outside 0
foreach scene [sta::scenes] {
  set corner [$scene name]
  set mean [mean_clock_arrival clk_trace $corner]
  set offsets {}
  foreach ram $rams {
    set arrival [clock_arrival_at [get_pins "$ram/clk"] $corner]
    if {$arrival eq ""} {
      utl::error FLW 168 "no clk_trace arrival at $ram/clk in corner $corner"
    }
    set sum 0.0
    set count 0
    foreach pin [dict get $launch_pins $ram] {
      set launch [clock_arrival_at $pin $corner]
      if {$launch ne ""} {
        set sum [expr {$sum + $launch}]
        incr count
      }
    }
    set launch_mean [expr {$sum / $count}]
    set offset [expr {$arrival - $launch_mean}]
    lappend offsets $offset
    if {abs($offset) > $window} {
      incr outside
    }
    utl::info FLW 169 [format "sram clock %s %s %.1f ps: %+.1f ps from its %d launching registers (%.1f ps), %+.1f ps from all registers (%.1f ps)" \
      $corner $ram $arrival $offset $count $launch_mean [expr {$arrival - $mean}] $mean]
  }
  utl::info FLW 171 [format "sram clock %s offset from the launching registers: %+.1f to %+.1f ps, window %s ps" \
    $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $window]
}
if {$outside > 0} {
  utl::error FLW 173 "$outside SRAM clock arrivals lie outside the window of $window ps"
}
