Slice placement at 891 MHz
==========================

``make slice-place`` takes the slice from the ORFS netlist through our own
stages: floorplan, macros and pins, power grid with taps, scan flop swap,
clock gate test enables, timing-driven global placement, scan stitching by
location, electrical repair, a setup repair of the worst path and detailed
placement. Timing is read at SS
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
4r   run 4, repaired     193.752 x 147.690     -484.5    -396.8     -          12,641 um2  11 x 659
5    dcb27d9 (export)    186.138 x 141.750     -534.3    -406.8     1,576      11,836 um2  11 x 659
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
with the package, so runs 3 to 5 pass with eleven chains of at most 659.

Run 2b repeated run 2 with ``global_placement`` not timing-driven. It took
5.5 minutes against 24, and lost 1.1 ns of WNS, because the timing-driven
passes keep about 12% of resizing and buffering that ``repair_design`` alone
does not add. We kept timing-driven placement.

Run 3 took the outline down to 53% of the 13a0d20 netlist (see
``trial-synthesis``). Run 4 placed the next RTL in that outline at 51.3%.

Run 4r tried ``repair_timing -setup`` on the run 4 database before
legalization. Chasing the worst path only (``-repair_tns 0``) took 110 s,
mostly threshold swaps (2,177 of 2,363 resized cells), and gained 83 ps of
WNS and 75 ns of TNS. Repairing every endpoint (``-repair_tns 100``) took
297 s and ended at -474.2 ps WNS but -428.9 ns TNS. The first went into
``flow/slice/place.tcl``.

Run 5 is the current flow on dcb27d9, whose 143 added clock gates cut the
cell area to 9,770 um2. Run 4's outline would then have started at 48.9%,
so the outline was derived again for 53%.

Run 5 in detail
---------------

From ``build/flow-slice/logs/3_3_place.log`` and the checks::

    [INFO RSZ-0051] Resized 2751 instances: 202 up, 0 up match, 0 down, 2549 VT
    3_3_place: wns -534.3 ps
    tns max -406811.7
    worst slack min 14.9
    Design area 16049 um^2 61% utilization.
    [INFO GPL-1005] Routability final weighted congestion: 1.0423
    ok   starting utilization 53.0% (cells 9768 um2 + macros 4213 um2 over core 26385 um2; target 53 +- 2)
    ok   11 scan_in ports (SLICE_CHAINS 11)
    ok   7245 of 7245 scan flops on chains, 0 flops without scan
    FLOORPLAN PASS

On a copy of this database with ``strip_valid`` moved to the north edge, and
on a copy of run 1 with ``u_kern1`` turned to R0, the check failed as it
should (exit 1)::

    FAIL 1132 signal pins, 1 off the south edge strip_valid
    FAIL u_fetch.u_kern1.u_macro orientation R0 (designed MY)
    FAIL u_fetch.u_kern1.u_macro pins face west, towards the core centre east

The clock gate stage found all 146 ICGs with SE on ``scan_en``. The flow
took 22 minutes from floorplan to the check, after 4 minutes of synthesis.
``signoff run signoff/lfnst_slice.toml --early`` on this database gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing. Of the 100,998 placed cells, 64.7% are RVT, 23.7% LVT (mostly the
repair buffers) and 11.6% SLVT.

``slice_placed.png`` is this placement: memories in blue with their pin edge
in orange, standard cells in grey, and the signal pins along the south edge.
The kernel memories face the column array from the north corners, and the
winner memories face each other across the output stage on the south edge.

Port paths meet their budgets: the worst, ``rec_ready`` into
``u_output.rec_count``, had 42 ps at run 2. Every failing path is inside the
slice, register to register, and is too deep for the period. The worst
endpoint of each pair of register groups, at run 5:

========  =========  =================================================================
WNS (ps)  endpoints  startpoint -> endpoint registers
========  =========  =================================================================
-534.3    26         u_cost.u_lane.absolute_b -> u_cost.u_lane.term
-508.9    40         u_loader.job_group -> u_lanes.level_magnitude
-501.0    256        u_columns.operand_tag -> u_columns.product
-492.9    20         u_loader.job_split -> u_lanes.level_magnitude
-490.9    15         u_lanes.dequant_b -> u_lanes.term
-476.8    16         u_fetch.word_tag -> u_columns.broadcast
-472.8    43         u_loader.flight_split -> u_loader.context_best
-472.8    67         u_lanes.absolute_b -> u_lanes.term
-469.4    2          u_seq.active_split -> u_cost.pass_abort
-468.9    465        u_columns.product_tag -> u_inverse.accumulator
-464.9    60         u_lanes.qp_a -> u_lanes.dequant_b
-463.5    38         u_seq.active_split -> u_cost.winner_running
-462.8    15         u_lanes.term -> u_output.strip_total
-462.3    15         u_tree.output_tag -> u_cost.u_lane.level_magnitude
-461.9    13         u_tree.quarter -> u_tree.total
-460.8    20         u_seq.active_split -> u_cost.energy
-450.9    20         u_seq.active_split -> u_cost.budget
-449.2    34         u_loader.flight_split -> u_loader.context_energy
-448.5    62         u_lanes.absolute_b -> u_lanes.square
-432.9    7          u_seq.active_split -> u_output.strip_total
-427.9    10         u_winners.drain_split -> u_win_h and u_win_v macro pins
========  =========  =================================================================

By unit, the 1,576 failing endpoints are 465 in ``u_inverse``, 272 in
``u_columns``, 264 in ``u_lanes``, 188 in ``u_cost``, 175 in ``u_output``, 81
in ``u_tree``, 80 in ``u_loader``, 21 in ``u_seq``, 19 in ``u_fetch`` and 11
in ``u_winners``. The worst path, ``u_cost.u_lane.absolute_b`` to
``u_cost.u_lane.term[28]``, is the quantizer's term in one cycle. These need
more pipeline stages in the RTL (the quantizer's multiply and shift and its
square, the split select ahead of the running-cost subtract, the column
multiply and the accumulate, the drain split select into the winner
memories), since placement and sizing recover only tens of ps of the half
period that is missing.

Not done
--------

- The target of at most 56 ps negative slack at placement is missed by
  more than 500 ps.
- No clock tree, routing or parasitic extraction. Hold is not meaningful yet.
- Synthesis and the flow to placement take about 26 minutes together, more
  than CI's 20-minute aim; timing-driven global placement is most of it.

Run 6: re-pipelined RTL
-----------------------

Run 6 placed commit 92c7418, where the quantizer lanes take the QP decode and
rate price a stage earlier, the cost unit reads late copies of the active
split's cost0 and Ex, the column operands are registered and the inverse
level is read with the memory. The outline is now derived by the floorplan
stage from the netlist (53.0%). From ``build/flow-slice/logs/3_3_place.log``::

    3_1_gplace: wns -309.9 ps
    3_3_place: wns -248.8 ps
    tns max -136301.8
    worst slack min 14.1
    Design area 16926 um2 59% utilization.
    FLOORPLAN PASS (12 chains of at most 672 flops)

The worst path is still the cost unit's quantizer term stage
(``u_cost.u_lane.dequant_b`` to ``u_cost.u_lane.term``). The miss is about
190 ps beyond the -56 ps aimed for. The layout picture was not taken again
for this run.

Run 7: stages cut to one carry-propagate add
--------------------------------------------

Run 6 showed that synthesis options do not recover the depth (see
``slice_synth_options``): ABC works without a delay target and turns each deep
add into ripple carries. Commits 1cec342 to c997056 cut every failing stage so
that it holds at most one carry-propagate add and sums the rest in
carry-save form. The quantizer lanes now take four stages, their terms leave
as carry-save pairs that feed the running sums, the budget test stays one add
and a sign test a cycle, and kernel 2 issues in the cycle that kernel 1's
abort is seen, so the latency stays at 171 cycles. The interim netlist had
9,759 flops, more than twelve chains of 700 can hold, so products and squares
were added within their stage again and duplicated registers removed (8,161
flops).

Run 7 placed commit c997056 in a fresh outline derived from its netlist. From
the logs of that build::

    outline: cells 10438.6 um2, macros 4213.4 um2, core 190.512 x 145.260 um
    3_1_gplace: ... worst slack max -23.2
    3_3_place: wns -2.1 ps
    tns max -4.3
    worst slack min 14.4
    ok   starting utilization 52.9% (cells 10439 um2 + macros 4213 um2 over core 27674 um2; target 53 +- 2)
    ok   chain 11: 670 flops (at most 700)
    ok   8161 of 8161 scan flops on chains, 0 flops without scan
    FLOORPLAN PASS

=====================================  ==========  ==========
figure                                 run 6       run 7
=====================================  ==========  ==========
synthesized WNS, netlist only          -204.3 ps   +151.2 ps
placed WNS at SS                       -248.8 ps   -2.1 ps
placed TNS                             -136.3 ns   -4.3 ps
cells without buffers and ties         83,167      77,721
flops                                  8,057       8,161
SLVT share of synthesized cells        18.5%       22.1%
die                                    197.748 x   194.832 x
                                       151.740 um  149.580 um
=====================================  ==========  ==========

The worst placed path is ``u_cost.tag`` to ``u_cost.winner_running``, the
kernel select into the budget test and the running winner's enable. Many paths
end within a few ps of zero, because repair stops there, so the plan's 25 ps of
setup margin is not there yet. ``slice_placed.png`` is this placement.

Runs 8 and 9: registered recon ready
------------------------------------

The routed run 7 missed setup by 187 ps from the ``rec_ready`` input into
the 256 recon data enables, so the output stage now loads a beat only while
its skid entry is empty, and ``rec_ready`` reaches only the port and skid
registers (d87e2d7). That added 273 flops. Run 8 placed that RTL, and its
stitch stage reported::

    scan: chain 9 has 703 flops, over 700
    scan: 8434 units in 12 chains of at most 703, 24 dead drivers removed

Run 8 was stopped after its clock tree had started, and the slice now has
thirteen chains (``SLICE_CHAINS``, 57a6e67). Run 9 placed the RTL of
that commit from synthesis::

    standard cells  84921 (78392 without buffers and ties)
    vt share        RVT 76.6%, LVT 2.4%, SLVT 21.0%
    outline: cells 10516.1 um2, macros 4213.4 um2, core 190.998 x 145.530 um
    3_3_place: wns -4.0 ps
    ok   starting utilization 53.0% (cells 10516 um2 + macros 4213 um2 over core 27796 um2; target 53 +- 2)
    ok   chain 12: 646 flops (at most 700)
    FLOORPLAN PASS

=====================================  ==========  ==========  ==========
figure                                 run 7       run 8       run 9
=====================================  ==========  ==========  ==========
placed WNS at SS                       -2.1 ps     -5.6 ps     -4.0 ps
placed TNS                             -4.3 ps     not read    -52.3 ps
cells without buffers and ties         77,721      78,392      78,392
flops                                  8,161       8,434       8,434
scan chains                            12 of 681   12 of 703   13 of 649
SLVT share of synthesized cells        22.1%       21.0%       21.0%
=====================================  ==========  ==========  ==========

Run 10: three register stages
-----------------------------

The routed run 9 left three path groups in the RTL (``runs/slice_route.rst``).
The current RTL registers each select a cycle ahead: the recon beat's count
compares and LF slots, the quantizer lanes' input values, and the transpose
flag and LFNST set decoded from ``strip_mode`` on its way into the port
register. The bench still gives 171 cycles and 27.778 strips per 1000
cycles. Run 10 took that RTL through placement only::

    standard cells  86966 (80205 without buffers and ties)
    flops           8598
    outline: cells 10708.0 um2, macros 4213.4 um2, core 192.240 x 146.610 um
    scan: 8598 units in 13 chains of at most 662, 26 dead drivers removed
    3_3_place: wns -3.6 ps
    tns max -11.8

None of the three groups is among the 20 worst placed paths. The quantizer
lane group still appears, now from the new ``u_output.lanes_value``
register with two cells ahead of the square tree instead of nine. The worst
is ``u_loader.energy_first`` into ``u_loader.context_energy``. Run 10 has not
been routed, so its effect at the extracted SS corner is not known.
