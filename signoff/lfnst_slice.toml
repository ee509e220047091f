include = "signoff/lfnst_slice.limits.toml"
design = "designs/lfnst_slice.json"

# The slice's build folder; a run of another build takes -D slice=FOLDER.
[vars]
slice = "build/flow-slice"

[files]
synth = "$slice/1_synth.v"
odb = "$slice/final.odb"
gds = "$slice/final.gds"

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
