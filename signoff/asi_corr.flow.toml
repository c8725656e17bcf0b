[files]
synth = "build/asi_corr/1_synth.v"
odb = "build/asi_corr/8_final.odb"
gds = "build/asi_corr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asi_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asi_corr.shift.sdc"]

# the kit's own Liberty: the flow platform's copy gives A_DOUT a max_capacitance in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the kit's own Liberty: the flow platform's copy gives A_DOUT a max_capacitance in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the top's memories, which the bench needs around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# port budgets, derived in the budgets document for the worst of the four placements
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "hyp_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "res_in_*"
input_ns = [-0.45, 2.3]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.45, 2.3]

[[timing.port]]
name = "res_out_*"
output_ns = [0.0, 5.7]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.7]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 50.0]

# chain outputs carry nothing in functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by placement"

# hypothesis row bits that the lanes do not use
[[allow]]
what = "unread_input"
names = ["hyp_data[40]", "hyp_data[41]", "hyp_data[42]", "hyp_data[43]", "hyp_data[44]", "hyp_data[45]", "hyp_data[46]", "hyp_data[47]", "hyp_data[58]", "hyp_data[59]", "hyp_data[60]", "hyp_data[61]", "hyp_data[62]"]
reason = "bits 47:40 of a hypothesis row are the satellite number, which the sorter takes from the hypothesis table itself, and bits 62:58 are zero"

# the ring input FIFO filled past half its depth, with core_clk slowed to 100 ns
[[extra_bench]]
top = "asi_tb"
files = ["rtl/asi_async_fifo.sv", "rtl/asi_peak_stream.sv", "rtl/asi_replay.sv", "rtl/asi_reset_sync.sv", "rtl/asi_reset_ctrl.sv", "rtl/asi_ring_hub.sv", "rtl/asi_sample_writer.sv", "rtl/asi_scheduler.sv", "rtl/asi_sorter.sv", "rtl/asi_sram_2p.sv", "rtl/asi_sweep.sv", "rtl/asi_table_port.sv", "rtl/asi_top_node.sv", "rtl/asi_top.sv", "tb/asi_tb_pkg.sv", "tb/asi_tb_ring.sv", "tb/asi_tb_sample.sv", "tb/asi_tb_peak.sv", "tb/asi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ring_fill"]
