include = ["signoff/lfnst_top.limits.toml", "signoff/lfnst_top.bumps.toml"]
design = "design.json"

# The base top, the ECO's builds of both levels and the kit update; a run of
# other builds takes -D top_build=FOLDER, -D eco=FOLDER, -D eco_views=FOLDER
# or -D kit_update=FOLDER.
[vars]
top_build = "build/flow-top"
eco = "build/eco-top-post"
eco_views = "build/eco-slice-post/views"
kit_update = "build/kit_update"

# The synthesized netlist is the base's with each banned cell on its twin
# (flow/eco/synth_update.py), since the updated Liberty lacks the banned cells.
[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# CORNERS
# The updated kit's Liberty, without the banned cells, and its extraction
# rules, with the capacitance of M1 to M7 raised 10%. The memories keep the
# kit's views, and the slices take the views of their own ECO.
[[corner]]
name = "SS"
lib = ["$kit_update/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib*",
       "$kit_update/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit_update/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib*",
       "$kit_update/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit_update/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib*",
       "$kit_update/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib*",
       "$kit_update/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib*"]
rcx = "$kit_update/rcx_patterns.rules"

# FROZEN
# The ECO starts from the base's routed database. Standard cells may be
# swapped, resized, added, removed, moved and refilled, and nets rerouted on
# M7 and below. The slices, the memories, the pins, the outline and the
# power grid's M8 and M9 stay.
# Logic is left to equiv: the start holds the banned cells, which the
# updated Liberty lacks, so the frozen check would read them as unknown cells.
[frozen]
start = "$top_build/final.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["*_ASAP7_75t_*"]
reason = "standard cells and fill change place and size in the ECO, while the slices and memories may not move"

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
lef = "$eco_views/lfnst_slice.lef"
gds = "$eco_views/lfnst_slice.gds"
lib = { slow = "$eco_views/lfnst_slice_slow.lib", typical = "$eco_views/lfnst_slice_typ.lib", fast = "$eco_views/lfnst_slice_fast.lib" }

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
# As in the base configuration: each slice copy at the slice's own sign-off
# power on the workload at TT (run 12), which the analysis does not draw in.
[power]
macro_mw = { lfnst_slice = 38.8 }
