include = ["signoff/whithorn_pkf.limits.toml", "signoff/whithorn_pkf.power.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/whithorn_pkf/synth.v"
odb = "build/whithorn_pkf/final.odb"
gds = "build/whithorn_pkf/final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the synchronizers in scan shift so that the tester drives every reset directly"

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

# die of the frozen netlist at 53% starting utilization (RTL freeze, specification)
[[goal]]
figure = "die_area_um2"
max = 2962600
