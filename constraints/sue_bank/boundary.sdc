# ============================================================================
# boundary.sdc
# Port budgets of the bank partition
# ============================================================================

# Every bank port is flop to flop across the edge: a top flop at the bank's
# column drives each input and another captures each output. After 35 ps of
# setup uncertainty a core cycle leaves 1,141 ps, split about in half:
#
#   outside the bank  560 ps   top flop clock to output   about  60 ps
#                              buffered wire, up to 100 um about  50 ps
#   inside the bank   581 ps   wire to the boundary flop  about  40 ps
#                              boundary flop setup         about  25 ps
#
# Each side keeps over 400 ps for clock skew between the levels. Minimum
# delays are zero, so the bank alone covers hold at its edge.
set boundary_outside 560

source /opt/signoff/sdc.tcl
set bank_clock [at_mean_arrival clk]

# ---------------------------------------------------------------- inputs
set bank_inputs [get_ports -filter "direction == input" {rst_n in_* cfg_* cmd_* bist_* scan_in*}]
set_input_delay {*}$bank_clock -max $boundary_outside $bank_inputs
set_input_delay {*}$bank_clock -min 0                 $bank_inputs

# ---------------------------------------------------------------- outputs
set bank_outputs [get_ports -filter "direction == output" {in_* cmd_* out_* bist_* scan_out*}]
set_output_delay {*}$bank_clock -max $boundary_outside $bank_outputs
set_output_delay {*}$bank_clock -min 0                 $bank_outputs
