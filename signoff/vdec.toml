# Decoder top vdec, holding the four placed copies of the channel partition
include = "signoff/vdec.limits.toml"
design = "designs/vdec.json"

[files]
synth = "build/vdec/synth.v"
def = "build/vdec/final.def"
gds = "build/vdec/final.gds"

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
sdc = ["constraints/vdec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec.shift.sdc"]

# The kit's density rules, judged on the block as the chip receives it: this GDS holds the
# partitions with their own fill.
[decks]
density = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "vdec_channel"
lef = "build/views/vdec_channel/vdec_channel.lef"
gds = "build/views/vdec_channel/vdec_channel.gds"
lib = { slow = "build/views/vdec_channel/vdec_channel_slow.lib", typical = "build/views/vdec_channel/vdec_channel_typ.lib", fast = "build/views/vdec_channel/vdec_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps in the scan flops and stitches the top's four chains after placement"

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

# resets
[[crossing]]
scheme = "reset"
from = ["vrst_n", "rrst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously into two-flop reset synchronizers that release it on a clock edge: vrst_n on vclk and on rclk, rrst_n on rclk. On rclk the video reset reaches the crossing control only through a two-flop synchronizer, so it acts there on an rclk edge"

# register port handshake between rclk and vclk
[[crossing]]
scheme = "synchroniser"
from = ["u_hub.cross_req"]
reason = "request level of the register side, taken into vclk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.video_idle", "u_hub.video_ack", "u_hub.video_seq"]
reason = "idle, acknowledge and sequence levels of the video side, taken into rclk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_hub.cross_write", "u_hub.cross_addr", "u_hub.cross_wdata", "u_hub.cross_seq"]
reason = "held from issue to acknowledge, and loaded on vclk only once the synchronized request level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_hub.rdata_hold"]
reason = "held while the acknowledge is up, and loaded on rclk only on the synchronized acknowledge"

# vrst_n swept across the phases of rclk around an access that waits for its acknowledge, and a
# video reset while rclk stands
[[extra_bench]]
top = "vdec_reset_tb"
files = ["tests/faults/vdec_reset_tb.sv"]
plusargs = ["+test=vrst_access", "+test=rclk_stop"]

# bad inputs for the project's checks of the chip views
[[fault]]
name = "model_without_arc"
build = "python3 tests/models/damage_model.py build/views/vdec/vdec_func_fast.lib build/views/vdec/vdec_func_fast.lib --pin 'adc2_data[3]' --type hold_rising"
command = "make check-models CHIP_RUNS=func_fast CHIP_BLOCKS=model"
says = "adc2_data[3] has no hold path in the model"

# The abstract check is called directly: it reads only the built abstract, DEF and GDS.
[[fault]]
name = "abstract_over_keepout"
build = "python3 tests/abstract/damage.py build/views/vdec/vdec.lef build/views/vdec/vdec.lef --case keepout"
command = "python3 scripts/check_abstract.py --lef build/views/vdec/vdec.lef --def build/vdec/final.def --gds build/views/vdec/vdec.gds --settings flow/settings/vdec.tcl"
says = "obstruction over keep-out: Metal1"
needs = ["build/views/vdec/vdec.lef", "build/views/vdec/vdec.gds", "build/vdec/final.def"]

[[fault]]
name = "abstract_fill_in_halo"
build = "python3 tests/abstract/damage.py build/views/vdec/vdec.lef build/views/vdec/vdec.gds --case fill_halo --gds build/views/vdec/vdec.gds"
command = "python3 scripts/check_abstract.py --lef build/views/vdec/vdec.lef --def build/vdec/final.def --gds build/views/vdec/vdec.gds --settings flow/settings/vdec.tcl"
says = "fill in halo: Metal3"
needs = ["build/views/vdec/vdec.lef", "build/views/vdec/vdec.gds", "build/vdec/final.def"]
