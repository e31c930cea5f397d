# ============================================================================
# shift.sdc
# Bank partition, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 10000 [get_ports clk]
source constraints/common/margins.sdc
source constraints/sue_bank/macros.sdc

# ---------------------------------------------------------------- test pins
# Shift: every scan flop takes SI, and the clock gates are held open by
# their test enable.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- ports
source constraints/sue_bank/electrical.sdc
source constraints/sue_bank/boundary.sdc
