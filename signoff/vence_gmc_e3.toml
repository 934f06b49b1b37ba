# vence_gmc_e3, the three-engine derivative, hardened flat at 1.125 GHz. It is
# a new outline, so nothing is frozen against a released layout.
include = "signoff/vence_gmc_e3.limits.toml"
design = "designs/vence_gmc_e3.json"

# cfg_clk is the chip's divide-by-two of clk, with rising edges aligned at
# the ports, and the two trees are built to the same insertion delay, so
# paths between them are synchronous.
related_clocks = [["cfg_clk", "clk"]]

# The layout's build folder
[vars]
layout = "build/vence_gmc_e3"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# AXI4-Lite decodes word addresses, so the byte offset is never read, and
# every read answers OKAY (interface specification, Registers).
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are decoded by word address; addr[1:0] is ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every read answers OKAY"

[[mode]]
name = "func"
sdc = ["constraints/vence_gmc_clocks.sdc", "constraints/vence_gmc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vence_gmc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vence_gmc_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after placement; the RTL ties scan_out low and leaves scan_in unread"

# Runs of the derivative's testbench on the cases of tests/gen_extra_cases.py
[[extra_bench]]
top = "vence_gmc_e3_tb"
files = ["tb/vence_gmc_e3_tb.sv"]
plusargs = ["+test=short_lines", "+test=cut_level", "+test=cusp_carry"]
