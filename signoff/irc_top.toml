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

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
reason = "each reset pin enters a two-stage synchronizer of its own domain (irc_reset)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_reg", "u_regs.request_reg"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_data[*]_reg", "u_regs.request_address[*]_reg", "u_regs.request_write_reg",
          "u_regs.rbs_clamped[*]_reg", "u_regs.rbs_field[*]_reg"]
reason = "held on the reg_clk side from the request until the acknowledge returns; the core side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data[*]_reg"]
reason = "held on the core side while the acknowledge is high; the reg_clk side takes it only after the synchronized acknowledge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 16 bits wide; the upper half of the 32-bit write bus is reserved and ignored (doc/interface.rst, register port)"
