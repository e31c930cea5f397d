# ============================================================================
# sue_bank_spare_eco.toml
# Sign-off of the bank's spare inverter patch
# ============================================================================

include = "signoff/sue_bank.limits.toml"
design  = "designs/sue_bank.json"

# base is the build folder of the bank's final database, eco the folder
# that scripts/spare_eco.tcl wrote the patched bank into.
[vars]
base = "build/sue_bank"
eco  = "build/spare_eco/sue_bank"

[files]
synth = "$base/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ---------------------------------------------------------------- frozen
# Two spare inverters, renamed eco_*, are joined into one net as a pair.
[frozen]
start  = "$base/6_final.odb"
keep   = ["base_layers", "logic"]
reason = "a metal-only patch: only wires and the spare pair's connections may change"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sue_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sue_bank/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sue_bank/mbist.sdc"]

# ---------------------------------------------------------------- ports
# Flop to flop across the partition boundary: 560 ps outside in each
# direction, as derived in constraints/sue_bank/boundary.sdc.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- checkers
# The top's bench with checkers bound into the clock gates, the table macros
# and the banks' ports. Sign-off keeps binds out of the main bench.
[[extra_bench]]
top      = "sue_tb"
files    = ["rtl/sue_sync.sv",
            "rtl/sue_reset_sync.sv",
            "rtl/sue_reset_tree.sv",
            "rtl/sue_ingress.sv",
            "rtl/sue_crossbar.sv",
            "rtl/sue_drain.sv",
            "rtl/sue_column_control.sv",
            "rtl/sue_reg_block.sv",
            "rtl/sue_reg_file.sv",
            "rtl/sue_sequencer.sv",
            "rtl/sue_bist.sv",
            "rtl/sue_engine.sv",
            "tb/sue_fault_pkg.sv",
            "tb/sue_check_pkg.sv",
            "tb/sue_checks.sv",
            "tb/sue_ref_pkg.sv",
            "tb/sue_tb.sv"]
plusargs = ["+test=idle", "+test=core_reset"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps scan flops and stitches the chains after placement"
