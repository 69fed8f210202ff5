include = "signoff/mizar_sdp.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

# RELEASE 2.0
# The block is laid out again from synthesis of the repository's RTL, and
# its last timing misses are repaired by a timing ECO on the routed block.
[files]
synth = "build/mizar_sdp/synth/mizar_sdp.v"
def = "build/mizar_sdp/6_timing.def"
gds = "build/mizar_sdp/6_timing.gds"

# POWER
# The workload run's window holds whole frames of the product's use case after the set-up.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# RELEASED LAYOUT
# The chip keeps release 1.2's pins, pin order, outline and supply straps, so
# release 2.0 is laid out inside them.
[frozen]
start = "build/release_1.2_tree/build/release_1.2/mizar_sdp/7_eco2.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "the chip already uses release 1.2's pins and its TopMetal1 supply straps; release 2.0 is a new implementation from synthesis, so its logic and clock trees are new"

# POWER TARGET
# At most 30.0 mW at the typical corner on the workload's window, as the
# sign-off prices it.
[[goal]]
figure = "power_mw"
max = 30.0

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

# CORNERS
# Flow, views and sign-off read one Liberty set: the kit's cells and SRAMs
# at each sign-off corner (power plan, Timing models).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MACROS
# The 512x64 SRAM's view is the kit's, as for the other three.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so the slave ignores the byte address bits 1:0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_pix_n"]
modes = ["func"]
reason = "in functional mode each reset port reaches only the two flops of its own reset synchronizer, which it clears at once and which release it two edges later in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.async_stages[1]", "u_rst_axi.async_stages[1]", "u_rst_pix.async_stages[1]"]
modes = ["func"]
reason = "each synchronized reset clears registers of its own domain at once and enters another domain only as the data of a two-flop synchronizer (the FIFO's core and pixel reset synchronizers and the pixel side's AXI reset synchronizer). The core state and bus-side registers that another domain reads, and the registers behind every macro pin that can write, are cleared by their domain's srst_n or not at all. The AXI side learns of a core reset from the core's srst_n and waits for it before it hands on a core-side transfer. Pixel-side registers that other domains read (the FIFO's read pointer, the aligned status, the update acknowledgement and the error toggles) each pass a two-flop synchronizer, and the FIFO's read port, which cannot write, is the only macro port that a reset reaches between clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.pix_update_req", "u_out.update_ack", "u_fifo.read_ptr_gray", "u_fifo.write_ptr_gray", "u_out.aligned", "u_out.event_toggle"]
reason = "pixel-side update request and acknowledgement toggles, the FIFO's Gray pointers, the aligned status and the pixel-side error toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.h_active", "u_csr.h_total", "u_csr.hsync_start", "u_csr.hsync_end", "u_csr.v_active", "u_csr.v_total", "u_csr.vsync_start", "u_csr.vsync_end", "u_csr.underflow_colour", "u_csr.out_enable"]
to = ["u_out.*"]
reason = "pixel-side settings are held while PIX_UPDATE is pending and loaded on clk_pix only when the synchronized request arrives"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_pix_n"]
to = ["*"]
modes = ["shift"]
reason = "in shift mode scan_mode takes each reset straight from its port to every register and clock gate enable of its domain, and the tester holds the resets steady through shift and capture, so no reset edge crosses a clock; with scan_en free the mode times these paths in the capture cycle"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["shift"]
reason = "in shift mode the tester runs every clock at 40 ns on aligned edges and reads the scan outputs against them as one system; with scan_en free the mode also times each chain's last flop to its output in the capture cycle"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "in functional mode scan_en is low and the scan outputs carry the last flop of each chain, which nothing outside reads until shift mode"
