Slice placement at 891 MHz
==========================

``make slice-place`` takes the slice from the ORFS netlist through our own
stages: floorplan, macros and pins, power grid with taps, scan flop swap,
clock gate test enables, timing-driven global placement, scan stitching by
location, electrical repair and detailed placement. Timing is read at SS
with 5% OCV on cells and nets, 10% on the memories, 34 ps of setup
uncertainty and ideal clocks, in functional mode (``scan_en`` held at 0).

Runs
----

The slice RTL changed under these runs, so each row names the RTL it placed.

===  ==================  ====================  ========  =========  =========  ==========  ======
run  RTL                 outline (core, um)    WNS (ps)  TNS (ns)   failing    cell area   chains
===  ==================  ====================  ========  =========  =========  ==========  ======
1    587cda2 and edits   205.200 x 156.600     -714.0    -1,028.0   3,677      15,362 um2  10 x 736
2    41e7203 and edits   205.200 x 156.600     -795.7    -909.5     3,647      15,407 um2  10 x 736
2b   same netlist as 2   205.200 x 156.600     -1,895.9  -3,375.5   -          13,623 um2  10 x 736
3    13a0d20 (export)    193.752 x 147.690     -659.3    -532.5     -          13,183 um2  11 x 659
4    74c2dcf             193.752 x 147.690     -567.1    -471.5     2,515      12,633 um2  11 x 659
===  ==================  ====================  ========  =========  =========  ==========  ======

Cell area is the placed standard-cell area with taps and buffers, memories
left out. Hold slack at placement is +14 ps in every run, against ideal
clocks, and means little before the tree is built.

Run 1 showed two faults of the first plan. The trial flop count of about
6,600 behind ten chains had grown to 7,360, so the flow stitched ten chains
of 736 and ``check-floorplan`` failed every chain::

    FAIL chain 0: 736 flops (at most 700)
    ...
    FAIL chain 9: 736 flops (at most 700)
    ok   7360 of 7360 scan flops on chains, 0 flops without scan

The package moved to ``SLICE_CHAINS = 11`` (ede6aa5). The stitcher now takes
its chain count from the RTL's ``scan_in`` ports and the check compares it
with the package, so run 4 passes with eleven chains of at most 659.

Run 2b repeated run 2 with ``global_placement`` not timing-driven. It took
5.5 minutes against 24, and lost 1.1 ns of WNS, because the timing-driven
passes keep about 12% of resizing and buffering that ``repair_design`` alone
does not add. We kept timing-driven placement.

Run 3 took the outline down to 53% of the 13a0d20 netlist (see
``trial-synthesis``). Run 4 placed the current RTL in that outline, at 51.3%
starting utilization, inside the 51 to 55% that the check allows.

Run 4 in detail
---------------

From ``build/flow-slice/logs/3_3_place.log`` and the checks::

    3_3_place: wns -567.1 ps
    tns max -471474.9
    worst slack min 14.2
    Design area 16846 um2 59% utilization.
    [INFO GPL-1005] Routability final weighted congestion: 1.0960
    ok   starting utilization 51.3% (cells 10476 um2 + macros 4213 um2 over core 28615 um2; target 53 +- 2)
    FLOORPLAN PASS

``signoff run signoff/lfnst_slice.toml --early`` on this database gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing. Of the 109,544 placed cells, 67.8% are RVT, 24.2% LVT (the repair
buffers) and 8.1% SLVT.

``slice_placed.png`` is this placement: memories in blue with their pin edge
in orange, standard cells in grey, and the signal pins along the south edge.
The kernel memories face the column array from the north corners, and the
winner memories face each other across the output stage on the south edge.

Port paths meet their budgets: the worst, ``rec_ready`` into
``u_output.rec_count``, has 42 ps at run 2. Every failing path is inside the
slice, register to register, and is too deep for the period. The worst
endpoint group of each pair of registers, at run 4:

========  =========  =================================================================
WNS (ps)  endpoints  startpoint -> endpoint registers
========  =========  =================================================================
-567.1    60         u_loader.job_split -> u_lanes.level_magnitude
-545.9    60         u_lanes.qp_a -> u_lanes.dequant_b
-520.1    24         u_seq.active_split -> u_cost.energy
-513.1    16         u_fetch.word_tag -> u_columns.broadcast
-495.4    24         u_seq.active_split -> u_output.strip_total
-493.5    24         u_cost.u_lane.dequant_b -> u_cost.u_lane.term
-483.5    564        u_columns.product_tag -> u_inverse.accumulator
-481.6    266        u_columns.operand_tag -> u_columns.product
-472.4    38         u_seq.active_split -> u_cost.winner_running
-465.5    45         u_loader.flight_split -> u_loader.context_best
-458.4    66         u_lanes.dequant_b -> u_lanes.term
-454.4    32         u_loader.flight_split -> u_loader.context_energy
-447.3    21         u_seq.active_split -> u_cost.budget
-419.3    56         u_lanes.absolute_b -> u_lanes.square
-418.2    15         u_tree.output_tag -> u_cost.u_lane.level_magnitude
-415.0    38         u_columns.product -> u_tree.quarter
-381.1    11         u_tree.quarter -> u_tree.total
-372.1    31         u_output.strip_total -> u_output.split_total
-368.3    16         u_tree.total -> u_tree.output_value
-350.8    14         u_tree.output_value -> u_cost.output_square
-310.8    14         u_cost.u_lane.term -> u_cost.running
-309.1    5          u_winners.drain_split -> u_win_h and u_win_v macro pins
========  =========  =================================================================

By unit, the failing endpoints are 1,010 in ``u_loader``, 564 in
``u_inverse``, 282 in ``u_columns``, 259 in ``u_lanes``, 173 in ``u_cost``,
116 in ``u_output``, 73 in ``u_tree``, 17 in ``u_seq``, 11 in ``u_winners``
and 10 in ``u_fetch``. The worst path, ``u_loader.job_split`` to
``u_lanes.level_magnitude[24]``, arrives at 1,614 ps against 1,047 ps
required. These need more pipeline stages in the RTL (the quantizer's
multiply and shift, the split select ahead of the running-cost subtract, the
multiply and the accumulate), since no placement or sizing recovers half a
period. Each missing path is reported here for the RTL, which this flow does
not change.

Not done
--------

- The target of at most 56 ps negative slack at placement is missed by
  more than 500 ps.
- No clock tree, routing or parasitic extraction. Hold is not meaningful yet.
- Global placement takes about 24 minutes of the 35 that the flow takes from
  synthesis to placement, which is more than CI's 20-minute aim.
