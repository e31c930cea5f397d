# ============================================================================
# sue_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/sue_bank.limits.toml"
design  = "designs/sue_bank.json"

[files]
synth = "build/sue_bank/1_synth.v"
odb   = "build/sue_bank/6_final.odb"
gds   = "build/sue_bank/6_final.gds"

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

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps scan flops and stitches the chains after placement"
