# ============================================================================
# sue_engine_views.sdc
# Top level, constraints for its timing views
# ============================================================================

# No driving cell is set: a timing model would count the clock port's
# driver into every arc, which the slice then counts a second time.
# scan_en and test_mode stay free, so that the views keep their arcs.
#
# The file is kept out of constraints/sue_engine, whose every SDC is an
# input of the top's stage stamps, so that a change to it reruns the
# hand-off alone and not the layout.

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 1176 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
source constraints/common/margins.sdc

# ---------------------------------------------------------------- ports
source constraints/sue_engine/interface.sdc
source constraints/sue_engine/crossings.sdc

# ---------------------------------------------------------------- scan chains
# As in the implementation constraints, with the tester's share scaled to
# the core period.
source constraints/sue_engine/scan_ports.sdc
set_input_delay  {*}$core_clock     -max 300 $core_scan_in
set_input_delay  {*}$core_clock     -min 0   $core_scan_in
set_output_delay {*}$core_clock     -max 300 $core_scan_out
set_output_delay {*}$core_clock     -min 0   $core_scan_out
set_input_delay  {*}$register_clock -max 300 $register_scan_in
set_input_delay  {*}$register_clock -min 0   $register_scan_in
set_output_delay {*}$register_clock -max 300 $register_scan_out
set_output_delay {*}$register_clock -min 0   $register_scan_out
