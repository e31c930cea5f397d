# ============================================================================
# crossings.sdc
# Clock-domain crossings and asynchronous pins
# ============================================================================

# Every bound below is one core period. A word held under the register
# port's handshake is sampled at least two destination cycles after its
# request enters a synchronizer, so settling within one core period leaves
# a full cycle of margin in either direction.
set crossing_bound 1176

# ---------------------------------------------------------------- clk and reg_clk
# clk and reg_clk are asynchronous. Every path between them enters a two-flop
# synchronizer or carries a word held stable under the request and
# acknowledge handshake, so it is bounded and has no hold relation.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ---------------------------------------------------------------- asynchronous inputs
# rst_n and reg_rst_n assert asynchronously into their reset synchronizers,
# and mbist_start enters a two-flop synchronizer, so each is bounded and has
# no hold relation. The zero delay on the sampling clock only gives the
# paths a clocked start.
set asynchronous_inputs [get_ports {rst_n reg_rst_n mbist_start}]
set_input_delay 0 -clock clk     [get_ports {rst_n mbist_start}]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay  $crossing_bound -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# ---------------------------------------------------------------- BIST status
# mbist_done and mbist_fail are levels that hold from the end of a run until
# the next start, read by the tester or through a synchronizer outside, so
# they are bounded rather than timed to a clock edge.
set_output_delay 0 -clock clk [get_ports {mbist_done mbist_fail}]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
