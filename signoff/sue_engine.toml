# ============================================================================
# sue_engine.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/sue_engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/sue_engine/1_synth.v"
odb   = "build/sue_engine/6_final.odb"
gds   = "build/sue_engine/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sue_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sue_engine/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sue_engine/mbist.sdc"]

# ---------------------------------------------------------------- ports
# The locked entries cover the data ports in func and mbist; these cover the
# clocks, resets and test pins, and every port in scan shift.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "sue_bank"
lef  = "build/sue_bank/views/sue_bank.lef"
gds  = "build/sue_bank/6_final.gds"
lib  = { slow = "build/sue_bank/views/sue_bank_slow.lib", typical = "build/sue_bank/views/sue_bank_typical.lib", fast = "build/sue_bank/views/sue_bank_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps scan flops and stitches the chains after placement"
