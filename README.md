# Macrame-LFNST

Macrame-LFNST is the LFNST search engine of a VVC intra encoder. For every
strip of an intra sub-partition coding unit it costs index 0, then both
kernels of the mode's LFNST set, aborts a candidate once its running
rate-distortion cost reaches the best, inverse-transforms the winner and sends
the strip's reconstruction coefficients on a 256-bit port. The split of each
CU with the lower total is picked, logged and drained to the rate stage on a
192-bit port. Kernel matrices are loaded over AHB-Lite.

The top level `lfnst_top` holds four copies of the hardened slice
`lfnst_slice` (16 multiplier columns, two kernel and two winner SRAMs each),
two CU buffers and the decision log: 19 SRAMs. It is built on ASAP7 at
891 MHz (`clk_core`) with a 400 MHz fabric clock.

![placed top level](runs/top_placed.png)

**Status: not signed off.** The design is at the trial-netlist stage: both
levels are synthesized and placed at 891 MHz on the designed floorplan, and
the top meets setup at placement, but the slice misses its clock by 249 ps at
placement. Nothing is routed yet. Every open item is listed
in `signoff/pending` and `tb/pending`.

## Targets and measured results

Figures come from the runs named, on the commit named in each run record. Figures that rest on the typical-only SRAM views are
estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 891 MHz (1.122 ns) at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | top: +10.7 ps at placement (ideal clocks); slice: -248.8 ps at placement (run 6, commit 92c7418) | runs/top_place.rst, runs/slice_place.rst |
| fabric clock | 400 MHz, asynchronous | constrained; not yet timed after placement | runs/top_place.rst |
| throughput | at least 27.7 strips per 1000 cycles | 27.778 | bench run workload |
| latency, idle slice | at most 180 cycles | 171 | bench run latency |
| loaded latency | at most 324 cycles (plan) | 307 | bench run latency |
| columns | 16 planned, 12 to 16 accepted | 16 (12 gives 192 cycles a strip and misses both goals) | runs/trial-synthesis.rst |
| slice cells | 29,000 planned, size check at 87,000 without buffers | 90,387 in all (synthesis of commit 92c7418) | make ci, synth_summary |
| top cells | 14,000 planned, size check at 42,000 | 39,197 (37,401 without buffers and ties) | make ci, synth_summary |
| outline | rectangle 1.2:1, 53% starting utilization in the slice, channels at most 12 um | die 1.200:1, slice at 53% (derived from each netlist), channels 10.0 um | runs/top_floorplan.rst, make check-floorplan |
| keep-out | 25 x 25 um at the northeast corner | blockage on M1 to M9, no cell or wire inside | make check-floorplan-top |
| pin edges | coef_, recon_ west, rate_ east, AHB-Lite south | as required | make check-floorplan-top |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required in the flow settings | make check-floorplan, check-floorplan-top |
| SLVT share | at most 35% of cells | slice 18.5% synthesized (92c7418), top 6.6% synthesized, every flop RVT | scripts/vt_share.py in make ci |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | not run | none |
| scan chains | at most 700 flops a chain | slice 12 chains; top 20 core and 1 fabric chain | make check-floorplan |
| sign-off | SIGNOFF PASS at every level | lock, design, bench and mutants pass; the rest is open | signoff/pending |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (the specification, with floorplan and clocking), interface, verification, integration notes, design review |
| `rtl/` | SystemVerilog: `lfnst_top.sv`, `lfnst_slice.sv`, `top/`, `slice/`, `common/` (SRAM, clock-gate and synchronizer wrappers) |
| `tb/` | top-level testbench, four-state reset bench, simulation models of the macros and the ICG |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, functional and scan-shift modes |
| `flow/` | synthesis settings and the project's own floorplan, macro, pin, grid, scan and placement stages |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state reset, threshold-voltage share |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items |
| `runs/` | run table and records, with layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of every
level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13 and Python 3.11. Nothing else is
installed; the model uses the Python standard library only.

## Commands

The test command, run by CI (about 29 minutes on 15 cores):

    make ci

It checks the model and regenerates the test cases, runs
`signoff run signoff/lfnst_top.toml --only lock,design,bench,mutants`, takes
the slice through synthesis and global placement, runs `signoff run --early`
on both levels, holds the placed slice and the flow settings to the floorplan
and scan targets, and runs the four-state reset simulation and the
threshold-voltage check, each of the project's own checks also on a bad input
that it must reject.

Other targets:

| target | what it builds |
|---|---|
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-trial` | the slice at 16 and at 12 columns |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed levels |
| `make signoff` | not yet written: the flow stops at placement |

`build/` holds every generated file and can be deleted at any time.
