# ============================================================================
# interface.sdc
# Port budgets of the ingress, drain and register port
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# ---------------------------------------------------------------- ingress
set ingress_inputs [get_ports {ing_valid ing_data[*]}]
set_input_delay  {*}$core_clock -max 530 $ingress_inputs
set_input_delay  {*}$core_clock -min 0   $ingress_inputs
set_output_delay {*}$core_clock -max 590 [get_ports ing_ready]
set_output_delay {*}$core_clock -min 0   [get_ports ing_ready]

# ---------------------------------------------------------------- drain
set drain_outputs [get_ports {drn_valid drn_data[*] drn_last}]
set_input_delay  {*}$core_clock -max 530 [get_ports drn_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports drn_ready]
set_output_delay {*}$core_clock -max 590 $drain_outputs
set_output_delay {*}$core_clock -min 0   $drain_outputs

# ---------------------------------------------------------------- register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -max 1600 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 1600 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs
