# ============================================================================
# electrical.sdc
# Port drivers and loads of the top level
# ============================================================================

# ---------------------------------------------------------------- drivers
set engine_driven [get_ports -filter "direction == input" {clk rst_n ing_* drn_* reg_* test_mode scan_* mbist_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $engine_driven

# ---------------------------------------------------------------- loads
set_load 10 [get_ports -filter "direction == output" {ing_* drn_*}]
set_load 5  [get_ports -filter "direction == output" {reg_*}]
set_load 5  [get_ports -filter "direction == output" {scan_* mbist_*}]
