# ============================================================================
# flow.sdc
# Bank partition, implementation constraints for every mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 1176 [get_ports clk]
source constraints/common/margins.sdc
source constraints/sue_bank/macros.sdc

# ---------------------------------------------------------------- ports
source constraints/sue_bank/electrical.sdc
source constraints/sue_bank/boundary.sdc

# ---------------------------------------------------------------- scan enable
# scan_en is left free here, so that placement and repair see the shift
# paths and their hold as well as the functional ones. It changes only
# between shift and capture, so it is bounded to one core period with no
# hold relation; sign-off holds it by case analysis in each mode. The zero
# delay only gives its paths a clocked start.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay  1176 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
