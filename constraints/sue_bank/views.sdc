# ============================================================================
# views.sdc
# Bank partition, constraints for its timing views
# ============================================================================

# No driving cell is set: a timing model would count the clock port's
# driver into every arc, which the top level then counts a second time.
# scan_en stays free, so that the views keep its arcs for the top's flow.

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 1176 [get_ports clk]
source constraints/common/margins.sdc
source constraints/sue_bank/macros.sdc

# ---------------------------------------------------------------- ports
source constraints/sue_bank/boundary.sdc
