# Decoder top vdec with functional ECO 1: release 1.3's top layout around the ECO'd partition
include = "signoff/vdec.limits.toml"
design = "eco/eco1/vdec.json"

# The top's RTL and layout are release 1.3's (its DEF copied into the ECO's tree). Its GDS is merged anew
# with the ECO'd partition inside.
[files]
synth = "build/vdec/synth.v"
def = "build/eco1/vdec/final.def"
gds = "build/eco1/vdec/final.gds"

# The sign-off command refuses a [frozen] start that equals the final layout ("frozen.start is the
# final layout itself"), and the top's DEF is release 1.3's unchanged. So the start is release 1.3's
# netlist of the top, which holds ports and netlist, and make eco1-top-unchanged holds the rest
# (pins, outline, placement, base layers): the ECO's top DEF must equal release 1.3's byte for byte.
[frozen]
start = "build/views/vdec/vdec.v"
keep = ["ports", "netlist"]

# The top takes no change: nothing added, removed or resized. Moved cells and rerouted nets have no
# figure from a netlist start, and eco1-top-unchanged holds them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# the ECO'd partition, which vdec_channel_eco1 signs off
[[macro]]
name = "vdec_channel"
lef = "build/eco1/views/vdec_channel/vdec_channel.lef"
gds = "build/eco1/views/vdec_channel/vdec_channel.gds"
lib = { slow = "build/eco1/views/vdec_channel/vdec_channel_slow.lib", typical = "build/eco1/views/vdec_channel/vdec_channel_typ.lib", fast = "build/eco1/views/vdec_channel/vdec_channel_fast.lib" }
report = "build/signoff/vdec_channel_eco1/report.json"

# The ECO's own runs of vdec_tb are make eco1-bench (see signoff/vdec_channel_eco1.toml).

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
reason = "each reset pin asserts asynchronously and is released through its own two-flop reset synchronizer"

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

# bad inputs for the project's checks of the ECO tree's chip views
[[fault]]
name = "model_without_arc"
build = "python3 tests/models/damage_model.py build/eco1/views/vdec/vdec_func_fast.lib build/eco1/views/vdec/vdec_func_fast.lib --pin 'adc2_data[3]' --type hold_rising"
command = "make check-models CHIP_RUNS=func_fast CHIP_BLOCKS=model VIEWS=build/eco1/views CHECKS=build/eco1/checks CHIP=build/eco1/checks/chip"
says = "adc2_data[3] has no hold path in the model"

# The abstract is release 1.3's, linked into the ECO tree, so only the merged GDS is damaged here.
# The keep-out case on the abstract stays with vdec's own faults.
[[fault]]
name = "abstract_fill_in_halo"
build = "python3 tests/abstract/damage.py build/eco1/views/vdec/vdec.lef build/eco1/views/vdec/vdec.gds --case fill_halo --gds build/eco1/views/vdec/vdec.gds"
command = "python3 scripts/check_abstract.py --lef build/eco1/views/vdec/vdec.lef --def build/vdec/final.def --gds build/eco1/views/vdec/vdec.gds --settings flow/settings/vdec.tcl"
says = "fill in halo: Metal3"
needs = ["build/eco1/views/vdec/vdec.lef", "build/eco1/views/vdec/vdec.gds", "build/vdec/final.def"]
