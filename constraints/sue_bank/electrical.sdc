# ============================================================================
# electrical.sdc
# Port drivers and loads of the bank partition
# ============================================================================

# ---------------------------------------------------------------- drivers
set bank_driven [get_ports -filter "direction == input" {clk rst_n in_* cfg_* cmd_* bist_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $bank_driven

# ---------------------------------------------------------------- loads
set bank_loaded [get_ports -filter "direction == output" {in_* cmd_* out_* bist_* scan_*}]
set_load 10 $bank_loaded
