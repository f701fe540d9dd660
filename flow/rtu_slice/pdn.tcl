# ------------------------------------------------------------------
# pdn.tcl
# Slice power grid, M1 to M6
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Standard cells
# ==================================================================

# M6 straps end on the die edge as the slice's supply pins, where the
# top's M7 straps reach them.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M2 rails are 18 nm wide, so the drop in a row grows with the
# square of the run to the next M5 strap. With straps every 5.4 um the
# cells in the channels between an SRAM pair, fed from one side only,
# dropped 1.02% against the slice's 1% (run slice_grid); every 2.7 um
# halves the run.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==================================================================
# SRAMs
# ==================================================================

# The SRAMs' supply pins are M4 bars across the whole macro, 0.768 um
# apart. M5 straps at half the core pitch cross every bar, and the
# core's M6 straps pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
