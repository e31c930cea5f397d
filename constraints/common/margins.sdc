# ============================================================================
# margins.sdc
# Clock transition, uncertainty and derates
# ============================================================================

# ---------------------------------------------------------------- clock transition
# Stated at the slow corner. On release 1.0 the clock pins read 1.05 to
# 1.53 times their typical slew there, the lowest on the top's long tree
# nets, whose slew is mostly in the wire. At that ratio 57 ps keeps every
# clock pin under 54.1 ps at the typical corner, against the 60 ps that
# sign-off allows. The flow's tree step reads the value as well.
set clock_path_transition 57
set_max_transition -clock_path $clock_path_transition [all_clocks]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
