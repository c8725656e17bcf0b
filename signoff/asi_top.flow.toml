[vars]
corr_views = "build/asi_corr/views"

[files]
synth = "build/asi_top/1_synth.v"
odb = "build/asi_top/8_final.odb"
gds = "build/asi_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asi_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asi_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's own Liberty: the flow platform's copy gives A_DOUT a max_capacitance in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the kit's own Liberty: the flow platform's copy gives A_DOUT a max_capacitance in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the hardened partition, by the views that its own flow writes
[[macro]]
name = "asi_corr"
lef = "$corr_views/asi_corr.lef"
gds = "build/asi_corr/final.gds"
lib = { slow = "$corr_views/asi_corr_slow.lib", typical = "$corr_views/asi_corr_typ.lib", fast = "$corr_views/asi_corr_fast.lib" }

# scan ports, held to the budgets of the shift constraints in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]

# chain outputs carry nothing in functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 10.0]

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "sample_t*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "peak_t*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 12.5]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_writer.full_toggle*", "u_replay.free_toggle*"]
reason = "snapshot handshake, one toggle for each half through a three-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hub.u_out_fifo.read_*[4]_reg", "u_ring_hub.u_*_fifo.write_gray*", "u_ring_hub.u_*_fifo.read_gray*"]
reason = "Gray pointers of both ring FIFOs through three-stage synchronizers; the top bit of a Gray count equals that of its binary count, and synthesis keeps one register for the two, named after either (the output FIFO's read_pointer[4] or read_gray[4])"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.u_in_fifo.memory*", "u_ring_hub.u_out_fifo.memory*"]
reason = "FIFO words are written before the write pointer moves and read only behind the synchronized pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
to = ["u_reset_ctrl.u_core_reset.*", "u_reset_ctrl.u_core_hold.*", "u_reset_ctrl.u_sample_reset.*", "u_reset_ctrl.u_ring_reset.*"]
reason = "each reset pin is asserted at once and released through the two-stage reset synchronizer of its own domain; the top's core registers take the assertion of core_rst_n through a second two-stage synchronizer (u_core_hold), so that they enter the reset at a core_clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
to = ["u_reset_ctrl.u_core_in_sample.*", "u_reset_ctrl.u_core_in_ring.*", "u_reset_ctrl.u_sample_in_core.*", "u_reset_ctrl.u_ring_in_core.*"]
reason = "a reset pin reaches each other domain through a two-stage synchronizer, both edges, as a synchronous clear of its half of the crossings"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
reason = "with test_mode at 1 the reset pins bypass the synchronizers and drive their registers directly, and the tester holds them inactive while it shifts"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by placement"

# zero bits of the peak word
[[allow]]
what = "constant_output"
names = ["peak_tdata[60]", "peak_tdata[61]", "peak_tdata[62]"]
reason = "bits 62:60 of a peak word are zero, as the specification defines the word"

# the ring input FIFO filled past half its depth, with core_clk slowed to 100 ns
[[extra_bench]]
top = "asi_tb"
files = ["tb/asi_tb_pkg.sv", "tb/asi_tb_ring.sv", "tb/asi_tb_sample.sv", "tb/asi_tb_peak.sv", "tb/asi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ring_fill"]
