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

**Status: not signed off.** The slice (run 9, RTL of 57a6e67) is routed to
GDS with no router violations and passes 23 sign-off checks, hold, slew and
port skew among them. It misses setup by 70.7 ps at SS on three logic depths
in the RTL that need one more register stage each, and the static VDD drop
by 0.031 points (0.431% against 0.4%). TOP_STATUS Every open item is listed
in `signoff/pending`. The RTL is not frozen yet, because the routed slice
still calls for those three register stages.

## Targets and measured results

Figures come from the runs named, on the commit named in each run record.
Figures that rest on the typical-only SRAM views are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slice | 891 MHz (1.122 ns) at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | placement -4.0 ps; routed and extracted -70.7 ps, TNS -19.7 ns (run 9, 57a6e67) | runs/slice_place.rst, runs/slice_route.rst |
| core clock, top | as above | placement +10.7 ps, ideal clocks (3c9678d); routed on placed slice views -599.8 ps at global route (older netlist) | runs/top_place.rst, runs/top_route.rst |
| fabric clock | 400 MHz, asynchronous | constrained; timed only inside the top runs above | runs/top_route.rst |
| hold | 8 ps uncertainty, SS and FF | routed slice (run 9): +0.9 ps at FF in sign-off | runs/slice_route.rst |
| throughput | at least 27.7 strips per 1000 cycles | 27.778 | bench run workload |
| latency, idle slice | at most 180 cycles | 171 | bench run latency |
| loaded latency | at most 324 cycles (plan) | 307 | bench run latency |
| columns | 16 planned, 12 to 16 accepted | 16 (12 gives 192 cycles a strip and misses both goals) | runs/trial-synthesis.rst |
| slice cells | 29,000 planned, size check at 87,000 without buffers and ties | 78,392 without buffers and ties, 84,921 in all (57a6e67) | runs/slice_place.rst runs 8 and 9 |
| top cells | 14,000 planned, size check at 42,000 | 38,895 without buffers and ties, 40,906 in all (3c9678d) | runs/top_place.rst |
| outline | rectangle 1.2:1, 53% starting utilization in the slice, channels at most 12 um | slice 194.832 x 149.580 um at 52.9%; die 456.192 x 380.160 um (173,426 um2), 1.200:1; channels 10.08 um | runs/slice_place.rst run 7, runs/top_place.rst |
| keep-out | 25 x 25 um at the northeast corner | blockage on M1 to M9, no cell or wire inside | make check-floorplan-top |
| pin edges | coef_, recon_ west, rate_ east, AHB-Lite south | as required | make check-floorplan-top |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required in the flow settings; the routed top has no signal wire above M7 | check-floorplan, runs/top_route.rst |
| SLVT share | at most 35% of cells | slice 21.0% synthesized and 17.8% in the final netlist (run 9), every flop RVT; 383 clock dummy loads not RVT; top 5.8% synthesized | scripts/vt_share.py in make ci and make signoff |
| static IR drop | 2% per rail (0.4% slice, 1.6% top) | slice: VDD 0.431% on run 9 (0.639% on run 7) TOP_IR | signoff/pending, runs/slice_route.rst |
| scan chains | at most 700 flops a chain, every chain shifts | slice 13 chains of at most 649 (run 9); top 20 core chains and 1 fabric chain TOP_SCAN | make scan-shift, check-floorplan, check-floorplan-top |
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
