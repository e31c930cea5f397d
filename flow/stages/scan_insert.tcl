# ============================================================================
# scan_insert.tcl
# Scan swap or chain stitching as a stage of its own
# ============================================================================

source [file join [file dirname [info script]] .. lib scan.tcl]

read_db $::env(SCAN_INPUT)

switch $::env(SCAN_STEP) {
    swap {
        scan_swap_flops
    }
    stitch {
        scan_stitch_chains $::env(BLOCK)
    }
    default {
        error "scan_insert: SCAN_STEP is swap or stitch, not $::env(SCAN_STEP)"
    }
}

write_db $::env(SCAN_OUTPUT)
