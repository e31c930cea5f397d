# ============================================================================
# func.sdc
# Bank partition, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 1176 [get_ports clk]
source constraints/common/margins.sdc
source constraints/sue_bank/macros.sdc

# ---------------------------------------------------------------- test pins
# Scan shift is off in operation; scan_en is also every clock gate's test
# enable, so holding it low times the gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- ports
source constraints/sue_bank/electrical.sdc
source constraints/sue_bank/boundary.sdc
