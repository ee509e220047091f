include = ["signoff/lfnst_top.limits.toml", "signoff/lfnst_top.bumps.toml"]
design = "design.json"

[vars]
slice_views = "build/flow-slice/views"
top_build = "build/flow-top"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfnst_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lfnst_top.sdc"]
vars = { SDC_MODE = "shift" }

# Reverse direction of each handshake, our own budgets beside the locked ones.
[[timing.port]]
name = "coef_ready"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 3.0

[[timing.port]]
name = "recon_ready"
modes = ["func"]
input_ns = [0.0, 0.505]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rate_ready"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"

# HRESETn comes from the bus's reset register, a fifth of the fabric period outside.
[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
driver = "BUFx2_ASAP7_75t_R"

# Scan pins are not sampled in functional mode, so they get a nominal 100 ps there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Tester budget in shift mode, a fifth of the shift period each way.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Every other port keeps its functional budget in shift mode, the tightest of
# which is 450 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "lfnst_slice"
lef = "$slice_views/lfnst_slice.lef"
gds = "$slice_views/lfnst_slice.gds"
lib = { slow = "$slice_views/lfnst_slice_slow.lib", typical = "$slice_views/lfnst_slice_typ.lib", fast = "$slice_views/lfnst_slice_fast.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, taken into the core through reset_sync and into the fabric domain through the handshake's core-up synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.*"]
modes = ["func"]
reason = "HRESETn of the fabric domain, taken into the core through its own reset_sync; in the fabric domain it is a synchronous input timed against clk_fabric"

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request"]
reason = "four-phase request, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.ack"]
reason = "four-phase acknowledge, core to fabric"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.request_write", "u_handshake.request_addr", "u_handshake.request_wdata"]
reason = "request payload, held stable from before the request rises until its acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.response_error", "u_handshake.response_rdata"]
reason = "response payload, held stable by the core while the acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and its chains stitched after synthesis, on the RTL's tied scan ports; the slice chains pass through"

# BENCH
# The design files hold twelve runs, so the held-drain, idle-latency, kernel
# write, level hand-over, loaded-drain, reset-edge, replay-latency and
# slot-reuse runs are listed here. The late cost0 strips run inside the aborts
# run and the deferred discard inside the review run.
[[extra_bench]]
top = "lfnst_tb"
files = ["tb/lfnst_tb.sv", "tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram7_64x256.v",
         "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]
timescale = "1ns/1ps"
plusargs = ["+test=drain", "+test=idle", "+test=kernel_reset", "+test=level_handover", "+test=drain_latency",
            "+test=reset_edges", "+test=replay_latency", "+test=slot_reuse"]

# COVERAGE
[[coverage.exclude]]
module = "strip_loader"
text = ["if (order_count == 2'd1)"]
reason = "the else arm, a last load beat meeting a pop with two strips waiting, cannot occur: two waiting strips hold both strip slots of the slice, because a slot is freed only by its strip's replay, which comes after the strip has left the queue, so no third strip can be loaded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the register slave takes NONSEQ and SEQ transfers alike and needs neither burst nor protection information, as AHB-Lite allows (the interface note marks burst and protection as unused)"

# SLICE POWER
# The slices' own sign-off power is not drawn into the top's analysis (0 mW
# each in its instance list on the slice's views), so the IR drop at the
# top would leave out most of its load. Each copy is given the slice's power
# on the workload at TT from the slice's sign-off of run 13.
[power]
macro_mw = { lfnst_slice = 39.3 }
