# ============================================================================
# func.sdc
# Top level, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 1176 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
source constraints/common/margins.sdc

# ---------------------------------------------------------------- test pins
# Scan shift and the reset synchronizers' bypass are off in operation;
# scan_en is also every clock gate's test enable, so holding it low times
# the gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- ports
source constraints/sue_engine/electrical.sdc
source constraints/sue_engine/interface.sdc
source constraints/sue_engine/crossings.sdc

# ---------------------------------------------------------------- scan pins
# With scan_en low, scan_in reaches only deselected scan inputs and scan_out
# carries no function, so both are bounded like the other static test pins,
# with no hold relation at the inputs. The zero delays only give the paths a
# clocked start or end.
source constraints/sue_engine/scan_ports.sdc
set_input_delay  0 -clock clk     $core_scan_in
set_input_delay  0 -clock reg_clk $register_scan_in
set_output_delay 0 -clock clk     $core_scan_out
set_output_delay 0 -clock reg_clk $register_scan_out
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay  $crossing_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
