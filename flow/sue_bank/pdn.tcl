# ------------------------------------------------------------------
# pdn.tcl
# Update-bank power grid
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At an offset of 0.300 the VDD strap west of the queue macro came within
# M5 spacing of the macro's halo and pdngen cut it short, which left the
# rows beside the macro fed through 5 um of rail. One track less keeps it
# 0.088 um clear.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.252
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the whole macro. Denser M5
# straps over them carry the table macros' full-rate current to M6.
define_pdn_grid -name sram -macro -cells [list $table_macro $queue_macro] -voltage_domains CORE \
  -halo [lrepeat 4 $macro_keepout]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
