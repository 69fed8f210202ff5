include = "signoff/mizar_sdp.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/mizar_sdp/synth/mizar_sdp.v"
def = "build/mizar_sdp/5_finish.def"
gds = "build/mizar_sdp/5_finish.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mizar_sdp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mizar_sdp.shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift mode only. In functional
# mode scan_en is low and the ports are timed on clk_core with 1 ns outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_pix_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"
