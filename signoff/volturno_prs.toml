include = "signoff/volturno_prs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

# scan shift keeps the functional budgets at the slower test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY alike, so only htrans[1] is read"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.first_stage_reg", "u_sync_core_reset.first_stage_reg"]
reason = "the core reset is an outside pin, synchronized in assertion and release into clk, and as a level into hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_host.first_stage_reg", "u_sync_host_reset.first_stage_reg"]
reason = "the host reset is an outside pin, synchronized in assertion and release into hclk, and as a level into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle_reg", "u_bridge.u_core.acknowledge_toggle_reg"]
reason = "request and acknowledge toggles of the bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_patch.build_done_reg", "u_patch.commit_refused_reg", "u_patch.graph_version_reg", "u_patch.graph_valid_reg", "u_patch.patch_busy_reg"]
reason = "STATUS levels of the patch unit, each bit independent and held for many host cycles"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write_reg", "u_bridge.held_wdata[*]_reg", "u_bridge.held_address[*]_reg"]
reason = "held stable from the request toggle until the acknowledge; the core half loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core.response_error_reg", "u_bridge.u_core.response_rdata[*]_reg"]
reason = "held stable from the acknowledge toggle until the next request; the slave loads them on the synchronized toggle"

# clock gate enables, seen only at the kit cells inside the block
[[extra_bench]]
top = "tb_volturno_prs"
files = ["tb/tb_volturno_prs.sv", "tb/tb_gate_check.sv"]
plusargs = ["+test=idle"]
