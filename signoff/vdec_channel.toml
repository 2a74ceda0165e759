# Channel partition vdec_channel, hardened once and placed four times
include = "signoff/vdec_channel.limits.toml"
design = "designs/vdec_channel.json"

[files]
synth = "build/vdec_channel/synth.v"
def = "build/vdec_channel/final.def"
gds = "build/vdec_channel/final.gds"

# Release 1.5 puts register groups that mostly hold behind clock gates (design plan, section Next base
# revision, Power estimate): the partition's power at the workload, typical corner, at least 20%
# under release 1.4's 31.4 mW (run R9).
[[goal]]
figure = "power_mw"
max = 25.1

# Sign-off reads the kit's own views, as synthesis and layout do. Its default platform copies
# are an older release of the cells, with other via rules and Liberty tables.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/vdec_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_channel.shift.sdc"]

# Density is judged at vdec, whose GDS holds this partition with its fill. Alone the partition
# would fail TopMetal2, which it leaves to the top.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps in the scan flops and stitches the four chains after placement"

# the partition at its own ports: reset replay, a missing half B, configuration protocol and BIST
[[extra_bench]]
top = "vdec_channel_tb"
files = ["tb/vdec_channel_tb.sv"]
plusargs = ["+test=replay", "+test=replay_slow", "+test=halfb", "+test=early_a", "+test=cfg", "+test=tip_reset", "+test=bist"]

# SEAM read back to back through the start of half B: cleared at the line start, unchanged until the
# solve of the 16 half-B overlap pixels can have ended, and solved after it, which checks the overlap
# sample group behind its clock gate. bist_ready and STATUS through a BIST session with ENABLE clear,
# which no other run reads while bist_mode is high.
[[extra_bench]]
top = "vdec_channel_gating_tb"
files = ["tests/gating/vdec_channel_gating_tb.sv"]
plusargs = ["+test=seam", "+test=bist_idle"]

# Carrier loop from start errors next to the boundaries between a fine correction, a quarter turn
# and a half turn, at both rates, and the chroma gain line by line at +/-200 ppm and near 0 ppm, each
# judged from the half A of the tenth burst under lock. The gain runs give the half-A bursts 0.5% more
# and less by turns, hold the gain's steps within a frame to a quarter of the error, and compare the
# mean Cb and Cr over a colour ramp on which they are equal.
[[extra_bench]]
top = "vdec_channel_chroma_tb"
files = ["tests/faults/vdec_channel_chroma_tb.sv"]
plusargs = ["+test=chroma_band", "+test=chroma_gain"]

# PHASE_INC and half B's grid across the vertical sync with half B at its own offset or gain,
# LINES after a reset that ends near the tag read before a half A, or after a spurious pulse read
# as half A, and LOCKED within 18 line intervals of the level update after two pulses one period
# apart, where the level search ends just after the slicer confirmed a dip in the video.
[[extra_bench]]
top = "vdec_channel_lock_tb"
files = ["tests/faults/vdec_channel_lock_tb.sv"]
plusargs = ["+test=halfb_level", "+test=reset_index", "+test=spurious_a", "+test=watchdog_dip"]

# Channel registers take write data only in bits 2:0 (CTRL, EQ_STEP), so bits 31:3 of the 32-bit
# cfg bus are unread inside the partition.
[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the cfg bus is 32 bits wide for every channel, and the channel's writable fields use bits 2:0 only"

# port budgets from the partition budget table (rebudgeted once from the flat run), the top's share of each vclk cycle
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# scan pins in functional mode, held to the share they get in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20
