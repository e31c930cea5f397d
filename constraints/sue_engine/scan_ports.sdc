# ============================================================================
# scan_ports.sdc
# Scan ports of each shift clock
# ============================================================================

# Chains 0 to 15 shift on clk and chain 16 on reg_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in      [get_ports $core_scan_in]
set core_scan_out     [get_ports $core_scan_out]
set register_scan_in  [get_ports {scan_in[16]}]
set register_scan_out [get_ports {scan_out[16]}]
