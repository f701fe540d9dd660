# ------------------------------------------------------------------
# pdn.tcl
# Top power grid, rails to the M8 and M9 mesh
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Top grid
# ==================================================================

# M5 and M6 straps feed the top's own rows in the bands, the spine and
# the west column, and stop at the slices, which use M1 to M6. M7
# straps run over the whole die, M8 and M9 form the mesh that the
# bumps feed, and M9 carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 5.4  -offset 2.0
# The kit's spacing table asks 1.0 um between M8 or M9 wires of 1 um
# and wider that run side by side for 1.8 um, so two straps of each
# 5.4 um pair take 1.7 um with 1.0 um on both sides. 2.0 um straps 0.7
# um apart left 327 spacing markers in the router on every strap.
add_pdn_stripe -grid core -layer M8 -width 1.7   -spacing 1.0   -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.7   -spacing 1.0   -pitch 5.4  -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays put V6 cuts 34 nm apart, and V8 cuts too close
# for the GDS checks. These pitches keep them legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==================================================================
# Slices
# ==================================================================

# Each slice brings its supply out as M6 straps across its width. The
# top's M7 straps cross every one of them and drop vias there. They
# stand every 5.4 um for each rail: the drop analysis feeds a slice's
# current into the middle of its M6 straps (0.288 um, 1.3 ohm/um), and
# with M7 every 10.8 um the last 3.4 um of M6 to the nearest strap put
# the slices at 16.7 mV, 2.4% against the top's 2%.
define_pdn_grid -name slice -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
