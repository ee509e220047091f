include = "signoff/lfnst_slice.limits.toml"
design = "designs/lfnst_slice.json"

# The base build, the ECO's build and the kit update; a run of other builds
# takes -D slice=FOLDER, -D eco=FOLDER or -D kit_update=FOLDER.
[vars]
slice = "build/flow-slice"
eco = "build/eco-slice-post"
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
# kit's views.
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
# swapped, resized, added, removed, moved and refilled, and nets rerouted
# below M7. The memories, the pins, the outline and everything above M6 stay.
# Logic is left to equiv: the start holds the banned cells, which the
# updated Liberty lacks, so the frozen check would read them as unknown cells.
[frozen]
start = "$slice/final.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["*_ASAP7_75t_*", "skew_*", "clkbuf_leaf_*"]
reason = "standard cells and fill change place and size in the ECO, while the memories may not move; the ECO adds useful-skew stages (skew_N) ahead of some leaf buffers of the clock tree (clkbuf_leaf_*), which then hang on the stage's net"

[[mode]]
name = "func"
sdc = ["constraints/lfnst_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lfnst_slice.sdc"]
vars = { SDC_MODE = "shift" }

# Slice port budgets: 40% of the period is left outside the slice in
# every mode, with both ends registered.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, on the RTL's tied scan ports"

# BENCH
# The design files hold twelve runs, so the held-drain, idle-latency, kernel
# write, level hand-over, loaded-drain, reset-edge, replay-latency and
# slot-reuse runs are listed here. The late cost0 strips run inside the aborts
# run and the deferred discard inside the review run.
[[extra_bench]]
top = "lfnst_tb"
files = ["rtl/common/reset_sync.sv", "rtl/common/sram_64x256.sv", "rtl/common/sync_2ff.sv",
         "rtl/top/ahb_slave.sv", "rtl/top/cdc_handshake.sv", "rtl/top/coef_ingress.sv",
         "rtl/top/core_regs.sv", "rtl/top/cu_buffer.sv", "rtl/top/decision_ctrl.sv",
         "rtl/top/pipeline_stage.sv", "rtl/top/rate_egress.sv", "rtl/top/recon_egress.sv",
         "rtl/top/slice_return.sv", "rtl/top/strip_feeder.sv", "rtl/lfnst_top.sv",
         "tb/lfnst_tb.sv", "tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram7_64x256.v",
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
what = "constant_output"
names = ["dec_total[38]", "dec_total[39]", "dec_total[40]", "dec_total[41]", "dec_total[42]", "dec_total[43]", "dec_total[44]", "dec_total[45]", "dec_total[46]", "dec_total[47]"]
reason = "the interface note fixes bits 47:38 of the split total at zero"
