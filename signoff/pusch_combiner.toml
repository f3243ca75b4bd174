include = "signoff/pusch_combiner.limits.toml"
design = "design.json"

# The routed database; -D stage=place judges the placed one while routing
# is not there yet.
[vars]
stage = "final"

[files]
synth = "build/flow/pusch_combiner/synth.v"
odb = "build/flow/pusch_combiner/$stage.odb"
gds = "build/flow/pusch_combiner/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pusch_combiner_func.sdc"]

[[mode]]
name = "func_cmb_off"
sdc = ["flow/sdc/pusch_combiner_func_cmb_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/pusch_combiner_scan_shift.sdc"]

# drivers and loads of every port, and the budgets of the test and BIST
# ports and of scan shift, no easier than the functional ones
[[timing.port]]
name = "*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# memories
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.v"]

# hardened partition, views from its own layout
[[macro]]
name = "combiner_lane"
lef = "build/flow/combiner_lane/views/combiner_lane.lef"
gds = "build/flow/combiner_lane/final.gds"
lib = { slow = "build/flow/combiner_lane/views/combiner_lane_slow.lib", typical = "build/flow/combiner_lane/views/combiner_lane_typ.lib", fast = "build/flow/combiner_lane/views/combiner_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for its scan twin and stitches chains 16 to 18 after synthesis; chains 0 to 15 run inside the partitions"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo*write_gray*", "*u_fifo*read_gray*", "g_ingress[*].u_fifo.write_pointer", "g_ingress[*].u_fifo.read_pointer"]
reason = "FIFO pointers in Gray code, one bit changing at a time, through two-flop synchronizers; synthesis merges the Gray pointer's top bit with the binary pointer's, so that bit leaves from write_pointer and read_pointer"

[[crossing]]
scheme = "qualified"
from = ["g_ingress[*].u_fifo.g_side[*].side_word"]
to = ["g_ingress[*].u_fifo.side_read"]
reason = "tlast and tuser words beside the FIFO macro, written on clk_fe and read on clk_core only once the synchronized write pointer shows them full"

[[crossing]]
scheme = "qualified"
from = ["u_bist.background"]
to = ["u_bist.fe_background"]
reason = "BIST data background, held while the clk_fe side takes it on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["*u_bist*fe_acknowledge*", "*u_bist*busy*", "*u_bist*request*"]
reason = "BIST handshake bits between the FIFO write side and the BIST controller, each held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous pin, synchronized on clk_core before its edge is detected"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func", "func_cmb_off"]
reason = "each reset pin is synchronized into each clock domain, assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["scan_shift"]
reason = "in test_mode every synchronized reset is taken straight from its pin, which the tester drives"
