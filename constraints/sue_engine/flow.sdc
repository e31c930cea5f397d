# ============================================================================
# flow.sdc
# Top level, implementation constraints for every mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 1176 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
source constraints/common/margins.sdc

# ---------------------------------------------------------------- ports
source constraints/sue_engine/electrical.sdc
source constraints/sue_engine/interface.sdc
source constraints/sue_engine/crossings.sdc

# ---------------------------------------------------------------- test pins
# scan_en and test_mode are left free here, so that placement and repair see
# the shift paths and the reset bypass as well as the functional paths. Both
# change only between test phases, so they are bounded to one core period
# with no hold relation; sign-off holds them by case analysis in each mode.
set static_test_inputs [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk $static_test_inputs
set_max_delay  $crossing_bound -ignore_clock_latency -from $static_test_inputs
set_false_path -hold -from $static_test_inputs

# ---------------------------------------------------------------- scan chains
# Timed on their shift clocks as in shift mode, with the tester's share
# scaled to the core period, so that their hold is repaired here.
source constraints/sue_engine/scan_ports.sdc
set_input_delay  {*}$core_clock     -max 300 $core_scan_in
set_input_delay  {*}$core_clock     -min 0   $core_scan_in
set_output_delay {*}$core_clock     -max 300 $core_scan_out
set_output_delay {*}$core_clock     -min 0   $core_scan_out
set_input_delay  {*}$register_clock -max 300 $register_scan_in
set_input_delay  {*}$register_clock -min 0   $register_scan_in
set_output_delay {*}$register_clock -max 300 $register_scan_out
set_output_delay {*}$register_clock -min 0   $register_scan_out
