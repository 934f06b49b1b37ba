# vence_gmc release 1.1: the release 1.0 layout with the FRAME_LINES ECO, made from spare
# cells by metal alone. The RTL, bench, model and generator are the patched copy that make
# builds from eco/.
include = "signoff/vence_gmc.limits.toml"
name = "vence_gmc-eco"
design = "eco/design.json"

# cfg_clk is the chip's divide-by-two of clk, with rising edges aligned at
# the ports, and the two trees are built to the same insertion delay, so
# paths between them are synchronous.
related_clocks = [["cfg_clk", "clk"]]

# files.synth is the patched RTL synthesized afresh, since no tool maps a
# functional change onto spare cells; equiv proves the ECO's netlist against it.
[files]
synth = "build/vence_gmc_eco/synth.v"
def = "build/vence_gmc_eco/final.def"
gds = "build/vence_gmc_eco/final.gds"

# The release 1.0 layout, rebuilt from the same commit's scripts. Only spare
# pins are connected and the changed nets routed again.
[frozen]
start = "build/vence_gmc/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1 is a metal-only ECO on the release 1.0 layout, made from spare cells"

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
sdc = ["constraints/vence_gmc.sdc"]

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

# The ECO adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change is a dozen spare cells on some twenty nets
[[goal]]
figure = "nets_rerouted"
max = 40
