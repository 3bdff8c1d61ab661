# Top level sign-off, 1 GHz grade, revision C
include = "signoff/cep_top_1ghz-revc.limits.toml"
name = "cep_top_1ghz-revc"
design = "designs/cep_top_1ghz_revc.json"

# Revision C is the spare-cell base top with the revision C engine inside, its own layout unchanged. The top's
# layout is the base's, copied into revision C's folder, and only its GDS is merged again.
[files]
synth = "build/1ghz_spare/cep_top/1_synth.v"
def = "build/1ghz_revc/cep_top/9_final.def"
gds = "build/1ghz_revc/cep_top/9_final.gds"

# Revision C changes the top's layout in nothing. The sign-off command refuses the base's final DEF as a start,
# since it equals the final layout, so the start is the base's routed top before the filler stage, which adds
# filler cells only. Everything the ECO must leave is held: ports, netlist, clock tree, pins, pin order, outline,
# placement, and the wires and vias of every layer, the supply straps among them.
[frozen]
start = "build/1ghz_spare/cep_top/8_eco.def"
keep = ["ports", "netlist", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "revision C reuses the spare-cell base's routed top unchanged"

[[mode]]
name = "func"
sdc = ["sdc/cep_top_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cep_top_1ghz.sdc"]

[[macro]]
name = "fakeram_256x128"

# The engine is revision C's, and the predicate partition the spare-cell base's, each with its own sign-off run.
[[macro]]
name = "cep_engine"
report = "build/signoff/cep_engine_1ghz-revc/report.json"
lef = "build/1ghz_revc/cep_engine/cep_engine.lef"
gds = "build/1ghz_revc/cep_engine/9_final.gds"
lib = { slow = "build/1ghz_revc/cep_engine/cep_engine_slow.lib", typical = "build/1ghz_revc/cep_engine/cep_engine_typical.lib", fast = "build/1ghz_revc/cep_engine/cep_engine_fast.lib" }

[[macro]]
name = "cep_predicate"
report = "build/signoff/cep_predicate_1ghz-spare/report.json"
lef = "build/1ghz_spare/cep_predicate/cep_predicate.lef"
gds = "build/1ghz_spare/cep_predicate/9_final.gds"
lib = { slow = "build/1ghz_spare/cep_predicate/cep_predicate_slow.lib", typical = "build/1ghz_spare/cep_predicate/cep_predicate_typical.lib", fast = "build/1ghz_spare/cep_predicate/cep_predicate_fast.lib" }

# Ports that the specification gives no budget. rst_n is released synchronously to clk with 40% of the period
# outside, ring_rst_n like the ring data, and each scan chain has 40% of its clock's period outside. In shift
# every port has at least 40% of the 10 ns period outside.
[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Bits 127:94 of a match record are zero by the specification.
[[allow]]
what = "constant_output"
names = ["match_tdata[94]", "match_tdata[95]", "match_tdata[96]", "match_tdata[97]", "match_tdata[98]", "match_tdata[99]", "match_tdata[100]", "match_tdata[101]", "match_tdata[102]", "match_tdata[103]", "match_tdata[104]", "match_tdata[105]", "match_tdata[106]", "match_tdata[107]", "match_tdata[108]", "match_tdata[109]", "match_tdata[110]", "match_tdata[111]", "match_tdata[112]", "match_tdata[113]", "match_tdata[114]", "match_tdata[115]", "match_tdata[116]", "match_tdata[117]", "match_tdata[118]", "match_tdata[119]", "match_tdata[120]", "match_tdata[121]", "match_tdata[122]", "match_tdata[123]", "match_tdata[124]", "match_tdata[125]", "match_tdata[126]", "match_tdata[127]"]
reason = "bits 127:94 of the match record are zero by the specification"

# Bits 46:44 of a request word on the ring are zero by the specification, and nothing reads them.
[[allow]]
what = "unread_input"
names = ["ring_in_data[44]", "ring_in_data[45]", "ring_in_data[46]"]
reason = "bits 46:44 of the ring's request word are zero by the specification"

# Ring to core. The ring stop raises request and the configuration master answers with ack, each seen through a
# two-flop synchronizer on the other side. The request word stays steady while request is high, and the answer
# while ack is high, and each side takes the other's word only when its synchronized flag says so.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_master.ack", "u_ring_stop.request"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.request_write", "u_ring_stop.request_address", "u_ring_stop.request_data"]
reason = "the request word is steady while request is high, and the core takes it only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_master.answer_data", "u_config_master.answer_status"]
to = ["u_ring_stop.ring_out_data"]
reason = "the answer is steady while ack is high, and the ring stop takes it only after its synchronized ack rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties the top's and the partitions' scan_out low"
