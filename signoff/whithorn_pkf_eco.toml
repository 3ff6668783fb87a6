include = ["signoff/whithorn_pkf_eco.limits.toml", "signoff/whithorn_pkf.power.toml", "signoff/whithorn_pkf_eco.frozen.toml"]
design = "eco/design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

# the ECO's output folder and the release 1.1 database that it starts from
[vars]
build = "build/whithorn_pkf_eco"
base = "build/whithorn_pkf"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/whithorn_pkf.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/whithorn_pkf.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset pin is taken through its own two-stage synchronizer, whose output asserts and releases the domain"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access is answered OKAY, since unmapped addresses read as zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "registers are whole 32-bit words with at most 12 bits written, and input bits 15:14 are reserved"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# scan ports, and the functional ports while shifting
[[timing.port]]
name = "scan_in*"
modes = ["func", "scan_shift"]
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
modes = ["func", "scan_shift"]
output_pct = [0, 25]

# the tester's window for the resets while shifting
[[timing.port]]
name = "rst_n"
modes = ["scan_shift"]
input_pct = [25, 75]

[[timing.port]]
name = "axil_rst_n"
modes = ["scan_shift"]
input_pct = [25, 75]

[[timing.port]]
name = "s_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["scan_shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "m_peak_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axil_*"
modes = ["scan_shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[rebuilt]]
committed = "views/whithorn_pkf.lef"
built = "$build/views/whithorn_pkf.lef"

[[rebuilt]]
committed = "views/eco/whithorn_pkf_slow_1p08V_125C.lib"
built = "$build/views/whithorn_pkf_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco/whithorn_pkf_fast_1p32V_m40C.lib"
built = "$build/views/whithorn_pkf_fast_1p32V_m40C.lib"

# The ECO's own bounds on what it changes in release 1.1's layout, as
# sign-off counts it from the [frozen] start (fill and the decap taken out to
# make room are not counted).
# Cells added: the patch's copied cones and registers, the selects' copies,
# clock leaves and timing repair, at most 2% of release 1.1's 63,591 logic
# cells.
[[goal]]
figure = "cells_added"
max = 1270

# Cells removed: the gates that drove only the replaced logic and the
# selects' buffer trees, and nothing else of the layout.
[[goal]]
figure = "cells_removed"
max = 600

# Cells of release 1.1 that timing repair resized, and that the legaliser
# moved: each is a change to a placement that the chip team holds, so a
# handful at most.
[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 20

# Nets routed again: the changed nets and the router's neighbours, at most
# 5% of release 1.1's 80,000 or so signal nets.
[[goal]]
figure = "nets_rerouted"
max = 4000
