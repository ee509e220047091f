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

![routed top level](runs/top_routed.png)

**Status: not signed off.** The slice of run 9 (RTL of 57a6e67) is routed to
GDS with no router violations and passes 23 sign-off checks, hold, slew and
port skew among them. It misses setup by 70.7 ps at SS on three logic depths
in the RTL, and the static VDD drop by 0.031 points (0.431% against 0.4%).
The current RTL adds a register stage to each of those three paths (placed
at -3.6 ps, with none of them among the 20 worst), which has not been routed
yet. The top is routed to GDS on the slice's routed views
with no router violations. Sign-off reads setup -8.0 ps and hold -39.2 ps at
SS through the views, and 168 pins over the slew limit. Flat timing passes
every path across the slice boundary, and its misses lie inside the slices and
in the top's own hold. Scan shift passes on all 73 chains. Every open item is listed in `signoff/pending`. The RTL is
not frozen yet: the new register stages and the top's hold repair still
have to go through a routed run.

## Targets and measured results

Figures come from the runs named, on the commit named in each run record.
Figures that rest on the typical-only SRAM views are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slice | 891 MHz (1.122 ns) at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | placement -4.0 ps; routed and extracted -70.7 ps, TNS -19.7 ns (run 9, 57a6e67) | runs/slice_place.rst, runs/slice_route.rst |
| core clock, top | as above | routed on the slice views of run 9: -7.3 ps in the flow, -8.0 ps in sign-off (2 endpoints); flat with the slices' netlists and SPEF -62.6 ps, all inside the slices | runs/top_route.rst |
| fabric clock | 400 MHz, asynchronous | constrained; timed only inside the top runs above | runs/top_route.rst |
| hold | 8 ps uncertainty, SS and FF | slice (run 9): +0.9 ps at FF in sign-off; top: -39.2 ps at SS through the views, flat -36.2 ps at FF, boundary paths pass flat | runs/slice_route.rst, runs/top_route.rst |
| throughput | at least 27.7 strips per 1000 cycles | 27.778 | bench run workload |
| latency, idle slice | at most 180 cycles | 171 | bench run latency |
| loaded latency | at most 324 cycles (plan) | 307 | bench run latency |
| columns | 16 planned, 12 to 16 accepted | 16 (12 gives 192 cycles a strip and misses both goals) | runs/trial-synthesis.rst |
| slice cells | 29,000 planned, size check at 87,000 without buffers and ties | 80,205 without buffers and ties, 86,966 in all, 8,598 flops (current RTL, placed only); run 9: 78,392 and 84,921 | runs/slice_place.rst runs 8 and 9 |
| top cells | 14,000 planned, size check at 42,000 | 38,895 without buffers and ties, 40,906 in all (3c9678d) | runs/top_place.rst |
| outline | rectangle 1.2:1, 53% starting utilization in the slice, channels at most 12 um | slice 195.318 x 149.850 um at 53.0% (run 9); die 456.840 x 380.700 um (173,919 um2), 1.200:1; channels 10.044 um | runs/slice_place.rst run 9, runs/top_route.rst |
| keep-out | 25 x 25 um at the northeast corner | blockage on M1 to M9, no cell or wire inside | make check-floorplan-top |
| pin edges | coef_, recon_ west, rate_ east, AHB-Lite south | as required | make check-floorplan-top |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required in the flow settings; the routed top has no signal wire above M7 | check-floorplan, runs/top_route.rst |
| SLVT share | at most 35% of cells | slice 21.0% synthesized and 17.8% in the final netlist (run 9), every flop RVT; 383 clock dummy loads not RVT; top 5.8% synthesized | scripts/vt_share.py in make ci and make signoff |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice: VDD 0.431% on run 9 (0.639% on run 7), top not judged yet | signoff/pending, runs/slice_route.rst |
| scan chains | at most 700 flops a chain, every chain shifts | slice 13 chains of at most 649 (run 9); top 20 core chains and 1 fabric chain of at most 650 (run on the routed slice of run 9); scan shift passes on all 73 chains at placement | make scan-shift, check-floorplan, check-floorplan-top |
| coverage | 90% of lines and branches | lines 100%, branches 99.5% | make ci |
| mutants | 26 of 30 drawn, 14 of 20 in control | top draw 29 of 30 and 16 of 20 in CI; slice draw 29 of 30 and 18 of 20 (run 9 sign-off) | make ci, runs/slice_route.rst |
| sign-off | SIGNOFF PASS at every level | not reached; see `signoff/pending` | signoff/pending |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (the specification, with floorplan and clocking), interface, verification, integration notes, design review |
| `rtl/` | SystemVerilog: `lfnst_top.sv`, `lfnst_slice.sv`, `top/`, `slice/`, `common/` (SRAM, clock-gate and synchronizer wrappers) |
| `tb/` | top-level testbench, four-state reset bench, simulation models of the macros and the ICG |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, functional and scan-shift modes |
| `flow/` | synthesis settings and the project's own stages from floorplan to GDS and views, one rules file a level |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, threshold-voltage share, flat timing |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items |
| `runs/` | run table and records, with layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of every
level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, KLayout,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3.11.
Nothing else is installed; the model uses the Python standard library only.

## Commands

The test command, run by CI (about 30 minutes on 15 cores):

    make ci

It checks the model and regenerates the test cases, runs
`signoff run signoff/lfnst_top.toml --only lock,design,bench,coverage,mutants`,
takes the slice through synthesis and a quick global placement, places the
top on the slice's views, runs `signoff run --early` on both levels, holds
both placed levels and the flow settings to the floorplan and scan targets,
and runs the four-state reset simulation and the threshold-voltage check,
each of the project's own checks also on a bad input that it must reject.

Other targets:

| target | what it builds |
|---|---|
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-final`, `make top-gds` | each level through clock tree, routing, fill, final database, GDS (and the slice's views) |
| `make slice-trial` | the slice at 16 and at 12 columns |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed levels |
| `make scan-shift` | scan shift simulation through every chain of both levels, and the broken-chain cases |
| `make flat-timing` | the top with every slice from its own netlist and SPEF in sta, at SS, TT and FF in both modes, and the bad-SPEF cases |
| `make signoff` | every level from its sources to GDS, `signoff run` on each, and the project's own checks (hours, outside CI) |

`build/` holds every generated file and can be deleted at any time.
