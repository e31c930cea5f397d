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
