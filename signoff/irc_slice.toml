# ----------------------------------------------------------------------------
# irc_slice.toml : sign-off configuration of the slice partition
# ----------------------------------------------------------------------------

include = "signoff/irc_slice.limits.toml"
design  = "designs/irc_slice.json"

[files]
synth = "build/irc_slice/1_synth.v"
odb   = "build/irc_slice/6_final.odb"
gds   = "build/irc_slice/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/irc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_slice.shift.sdc"]

# Slice port budgets: a quarter of the period inside the slice
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.707]
output_ns = [0.0, 0.707]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Tester ports in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# Scan chains are stitched by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by location after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["out_data[255]"]
reason = "bit 255 of a slice word is reserved and always low (doc/interface.rst, slice word)"
