# ============================================================================
# shift.sdc
# Top level, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source constraints/common/margins.sdc

# ---------------------------------------------------------------- test pins
# Shift: every scan flop takes SI, the clock gates are held open by their
# test enable, and the reset synchronizers pass rst_n and reg_rst_n straight
# through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- ports
source constraints/sue_engine/electrical.sdc
source constraints/sue_engine/interface.sdc
source constraints/sue_engine/crossings.sdc

# ---------------------------------------------------------------- scan chains
# The tester has 3,000 ps on each side of a 10,000 ps shift cycle.
source constraints/sue_engine/scan_ports.sdc
set_input_delay  {*}$core_clock     -max 3000 $core_scan_in
set_input_delay  {*}$core_clock     -min 0    $core_scan_in
set_output_delay {*}$core_clock     -max 3000 $core_scan_out
set_output_delay {*}$core_clock     -min 0    $core_scan_out
set_input_delay  {*}$register_clock -max 3000 $register_scan_in
set_input_delay  {*}$register_clock -min 0    $register_scan_in
set_output_delay {*}$register_clock -max 3000 $register_scan_out
set_output_delay {*}$register_clock -min 0    $register_scan_out
