# ----------------------------------------------------------------------------
# irc_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/irc_top.limits.toml"
design  = "designs/irc_top.json"

[files]
synth = "build/irc_top/1_synth.v"
odb   = "build/irc_top/6_final.odb"
gds   = "build/irc_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/irc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_top.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "irc_slice"
lef  = "build/irc_slice/irc_slice.lef"
gds  = "build/irc_slice/6_final.gds"
lib  = { slow = "build/irc_slice/irc_slice_SS.lib", typical = "build/irc_slice/irc_slice_TT.lib", fast = "build/irc_slice/irc_slice_FF.lib" }

# Scan chains are stitched by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by location after placement"
