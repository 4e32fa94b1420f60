include = "signoff/dru.limits.toml"
design = "design.json"
patience = 3

# The workload runs clk_core at the released period, with clk_cxl at 0.998 of it as the bench ties them.
power.workload = "test=workload +period_ns=0.833"

[vars]
# clk_core period in ps for the functional mode: the released 1.2 GHz grade. -D core_period=1000 times the 1.0 GHz grade.
core_period = "833"
# clk_cxl period in ps for sign-off: 0.998 of clk_core, as the power workload runs it (the link runs 1000).
cxl_period = "831"
synth_dir = "build/flow/synth"
final_dir = "build/flow/final"

[files]
synth = "$synth_dir/dru.v"
def = "$final_dir/dru.def"
gds = "$final_dir/dru.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period", CXL_PERIOD = "$cxl_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "$core_period", CXL_PERIOD = "$cxl_period" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# SCAN PORTS IN FUNCTIONAL MODE
# The tester holds the scan ports static in functional mode; half a clk_core period (833 ps) keeps them timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable", "u_apb_regs.inval_req", "u_apb_regs.snap_req", "u_core_ctrl.cfg_inval_ack", "u_core_ctrl.enable", "u_core_ctrl.snap_ack", "u_req_fifo.rd_gray", "u_req_fifo.wr_gray", "u_rsp_fifo.rd_gray", "u_rsp_fifo.wr_gray"]
reason = "four-phase level handshakes between pclk and clk_core, and the Gray pointers of both FIFOs, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.g_entry*.word"]
to = ["u_meta_cache.r0_page", "u_meta_cache.r0_seg", "u_meta_cache.r0_tag"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_rsp_fifo.g_entry*.word"]
to = ["u_host_if.high_data", "u_host_if.out_data", "u_host_if.out_line", "u_host_if.out_poison", "u_host_if.out_tag"]
reason = "response FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.table_base"]
to = ["u_core_ctrl.table_base"]
reason = "the table base is written only while enable is 0 and is captured when the synchronized enable rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.inval_page", "u_apb_regs.inval_all"]
to = ["u_core_ctrl.inval_page", "u_core_ctrl.inval_all"]
reason = "held stable from before the invalidation request rises until its acknowledge falls, and captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snapshot"]
to = ["u_apb_regs.count_data"]
reason = "the counter snapshot is held from the acknowledge until the request falls, and read after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_core_n", "rst_cxl_n"]
to = ["u_apb_reset_sync.stage1", "u_core_reset_sync.stage1", "u_core_reset_cxl_sync.stage1", "u_cxl_reset_sync.stage1", "u_cxl_reset_core_sync.stage1", "u_memory_port_reset.stage1"]
reason = "outside reset pins, each into a two-flop reset synchronizer in every domain that uses it, and rst_core_n also into the memory port's own synchronizer beside the port"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB4 protection attributes are part of the port but the registers ignore them"

# THROUGHPUT OF ALL-RAW TRAFFIC
# The all-raw run is held to the same bound as the workload, because raw segments use every chunk-bank cycle.
[[goal]]
figure = "bench_raw_cycles_per_line"
max = 4.0

# HAND-OFF VIEWS
# make handoff rebuilds these from the final layout, and the release's copies must match them.
[[rebuilt]]
committed = "views/dru.lef"
built = "build/handoff/dru.lef"

[[rebuilt]]
committed = "views/dru_slow.lib"
built = "build/handoff/dru_slow.lib"

[[rebuilt]]
committed = "views/dru_typical.lib"
built = "build/handoff/dru_typical.lib"

[[rebuilt]]
committed = "views/dru_fast.lib"
built = "build/handoff/dru_fast.lib"
