Kit update ECO trials
=====================

The late kit update is taken by an ECO on each level's routed database
(Macrame-LFNST plan, section Late kit update). Every banned instance gets an
allowed cell of its footprint, then setup, slew and hold are repaired on the
raised capacitance, with no macro, pin or outline moved. Beyond the banned
swaps, fewer than 5% of a level's instances may change cell or place, and
the SLVT share stays at 35% or less. Cost of the late kit update puts the
slice's loss at 177 ps of setup at SS, mostly in ``MAJx2`` carry chains.

These trials changed the repair in ``flow/eco/slice_eco.tcl``, then in
``flow/eco/top_eco.tcl``, with the shared procedures in ``flow/eco/eco.tcl``.
Each ran the whole ECO script on slice run 10 (or the top run on its views)
with ``detailed_route`` replaced by a stub that reports the block routed, so
that legalization, the incremental global route, fill and the change list
ran as in a real ECO. The change list was then checked against run 10's DEF
by ``scripts/eco_check.py``. A trial took four threads and under 9 GB, 17
to 20 minutes on the slice and 9 on the top.

Slack in these notes is the repair's own figure (``eco_repaired``), timed at
SS on the global route's estimate for the nets that the ECO changed and on
run 10's wires extracted with the updated rules for all others. Hold is at
SS and FF. The ``eco_final`` line of a trial is not used: without the
detailed route the changed nets have no wires when they are extracted, so it
reads far too well (-14.5 ps in trial 4).

Repair
------

The repair we settled on runs in this order:

1. Every banned instance is swapped to its LVT twin, else its RVT twin,
   else the next SLVT drive of its footprint, as before.
2. Every swapped cell whose output fails setup takes the next SLVT drive of
   its family instead of the twin, where that drive loads no input more than
   10% over the twin (``MAJx2`` to ``MAJx3``, ``AO21x1`` to ``AO21x2``,
   ``OR2x2`` to ``OR2x4``). ``MAJx3`` has the input capacitance of ``MAJx2``
   and is about 4 ps faster than the LVT twin at 2 fF. A banned instance may take
   any allowed cell and still counts as its swap, as long as it keeps its
   place.
3. The estimate is built again, since the resized cells leave their nets
   invalid and the repairs refuse to start on that (EST-0104).
4. Slew repair, then a setup repair that may resize only swapped cells (all
   other instances held with dont_touch), without buffering.
5. A setup repair over every failing endpoint by sizing, threshold and pin
   swaps only, then buffering on the worst path (``-repair_tns 0``), then
   hold repair as before.

The repairs' own sizing never made step 2. It changes drive and threshold in
separate moves, and ``MAJx3_ASAP7_75t_L`` is slower than the twin, so no
single move pays. In trial 1 it resized 335 cells up and left every
``MAJx2`` of the worst path on LVT.

Trials
------

Trial 0 is the ECO as it stood, with the setup repair on the worst path only.

=====  ===============================================  ========  ========  =======  ===========  =============
trial  change                                           WNS (ps)  TNS (ns)  failing  hold SS/FF   beyond swaps
=====  ===============================================  ========  ========  =======  ===========  =============
start  LVT twins, updated Liberty and rules             -207.8    -108.0    1,532    16.6/2.7     0
0      slew, worst-path setup, hold                     -186.0    -101.4    1,516    27.7/12.0    962 (1.03%)
1      swapped cells resized first, then every          -211.7    -90.7     1,417    not reached  stopped
       endpoint with every move
2      next SLVT drive on failing swapped cells         -149.6    -43.3     1,126    16.6/2.7     stopped
3      estimate rebuilt, sizing over every endpoint,    -109.7    -14.6     412      27.7/12.0    not written
       buffering on the worst path
4      global route allowed to end with overflow        -109.7    -14.6     412      27.7/12.0    3,446 (3.68%)
=====  ===============================================  ========  ========  =======  ===========  =============

- Trial 1: the swapped-only repair gained 17 ns of TNS but lost 4 ps of WNS.
  The following repair over all endpoints with buffering had not ended
  after 12 minutes and was stopped. Its figures are after the first repair.
- Trial 2: ``replace_cell`` left the nets of 3,933 resized cells invalid,
  and ``repair_design`` stopped with ``[ERROR EST-0104] inconsistent
  parasitics state``. A placement estimate clears them, and the global
  route's estimate and the SPEF are then read again.
- Trial 3: the repairs ran through, but ``global_route -end_incremental``
  stopped with ``[ERROR GRT-0116] Global routing finished with congestion``
  on 15,584 changed nets, so no change list was written.
- Trial 4: the same repair, with ``-allow_congestion`` on the incremental
  route, which then ended with GRT-0115 and left the overflow to the
  detailed router.

The steps of trial 4::

    eco_start: wns -207.8 ps, tns -108037.3 ps, hold 16.6 ps at SS and 2.7 ps at FF
    next SLVT drive: 3933 swapped cells resized
    eco_next_drive: wns -149.6 ps, tns -43284.5 ps, hold 16.6 ps at SS and 2.7 ps at FF
    eco_swapped_resized: wns -153.4 ps, tns -36173.5 ps, hold 16.6 ps at SS and 2.7 ps at FF
    eco_sized: wns -129.1 ps, tns -18523.8 ps, hold 16.6 ps at SS and 2.7 ps at FF
    [INFO RSZ-0051] Resized 1774 instances: 486 up, 0 up match, 0 down, 1288 VT
    eco_repaired: wns -109.7 ps, tns -14619.2 ps, hold 27.7 ps at SS and 12.0 ps at FF
    [INFO RSZ-0032] Inserted 208 hold buffers.

Its change list, by class:

=============================================  =========  =================
class                                          instances  counted
=============================================  =========  =================
banned, twin in place                          3,430      swap
banned, other allowed cell in place            2,504      swap
banned, resized and moved by legalization      1,593      beyond the swaps
threshold swap in place (R to L, R to SL,      1,127      beyond the swaps
L to SL)
threshold swap, moved                          113        beyond the swaps
resized, other cells                           369        beyond the swaps
added, setup and slew buffers                  36         beyond the swaps
added, hold buffers                            208        beyond the swaps
=============================================  =========  =================

``scripts/eco_check.py`` on trial 4::

    ok   changed beyond the banned swaps: 3446 of 93703 instances, 3.68% (limit under 5%), banned swaps 5934
    ok   SLVT share 12.3% of 93943 cells (limit 35%)
    ECO-CHECK PASS

Almost half of the changes beyond the swaps are swapped cells that grew by a
site and were moved, because their neighbour was in the way. They are the
margin to draw on if the detailed route needs more repair.

What the slice keeps
--------------------

Trial 4 recovers 98 of the 177 ps lost and 93 of the 107 ns of TNS, within
3.68% of the instances. The worst endpoint is run 10's own,
``u_output.strip_total[37]`` from ``u_output.lanes_qp[2]``, at -109.7 ps
against -31.1 ps in run 10. Its 30 cells hold 11 swapped cells whose family
has no allowed SLVT cell of the same function and input load: ``OA211x2``,
``OA31x2``, ``OA21x2`` (three), ``AO31x2`` (three), ``AO211x2`` (two) and
``AND2x2``. Their LVT twins cost 5 to 8 ps each at SS at their loads, about
64 ps together. Its nine ``MAJx3`` cells are each 2.3 ps slower than the
banned ``MAJx2``, about 21 ps. The raised wire capacitance alone took run 10
from -31.1 to -63.8 ps (Cost of the late kit update, section Slice). The
rest of the 412 failing endpoints are of the same kind. No sizing, threshold or pin
swap recovers this at the slice, so the loss of about 80 ps on this path
stays unless the logic is restructured or the base keeps the margin that the
cost record derives.

Top
---

The top took the same repair, in the same harness, on the top run made on
slice run 10's views. The top reads the slice's timing views, and those came
from an earlier no-route slice trial with the former repair, so paths across
the slice boundary are estimates. The cost record found at least 100 ps of
setup on them.

Only 71 of the 897 swapped cells failed and had a faster drive, but they
carry most of the top's loss: they took the top from -93.6 to -57.5 ps and
its TNS from -6.54 to -0.71 ns. Slew repair added 179 buffers, and setup
repair then resized 11 cells and added one buffer::

    eco_start: wns -93.6 ps, tns -6543.1 ps, hold -36.6 ps at SS and -69.1 ps at FF
    next SLVT drive: 71 swapped cells resized
    eco_next_drive: wns -57.5 ps, tns -714.0 ps, hold -36.6 ps at SS and -69.1 ps at FF
    eco_repaired: wns 1.6 ps, tns 0.0 ps, hold 10.2 ps at SS and 10.0 ps at FF
    ok   changed beyond the banned swaps: 2273 of 60052 instances, 3.79% (limit under 5%), banned swaps 889
    ok   SLVT share 0.5% of 62290 cells (limit 35%)
    ECO-CHECK PASS

====================================  ========  ========  ===========  ==============
repair                                WNS (ps)  TNS (ns)  hold SS/FF   beyond swaps
====================================  ========  ========  ===========  ==============
none (LVT twins, updated kit)         -93.6     -6.54     -36.6/-69.1  0
former repair                         -1.5      -0.0015   10.2/10.0    2,309 (3.85%)
next SLVT drive and swapped first     +1.6      0         10.2/10.0    2,273 (3.79%)
====================================  ========  ========  ===========  ==============

Hold repair is 2,065 of the 2,273 changes, all ``BUFx2``, although the
tool reports 202 hold buffers. They mend the scan and top-level paths that
already missed hold by 59.0 ps at FF before the update, so they are not a
cost of the update. The HB delay cells, barred by the flow's ``*xp*`` rule,
would need fewer instances, but they were not tried, since their routing on
this kit was never checked.

What was not checked
--------------------

- The top's trial read slice views from the former slice repair, not from
  trial 4.
- No detailed route was run, so neither the slack after routing nor the
  router's handling of the global route's overflow is known. The overflow
  was not reported, since the incremental route runs without its report.
- The memories have typical views only, at both corners, so every figure on
  a path to or from a memory is an estimate.
- FF hold shares the session with SS, with the arcs that the FF libraries
  add (STA-1111), as in the cost record.
- Shift mode and TT were not timed.

First ECO on slice run 12
-------------------------

``make eco-slice`` was started on run 12's signed-off database (flow of
82a9f17, four threads) with the base wires extracted by the updated rules.
The repair ran as settled above::

    banned cells: 8034 instances swapped, none left
    eco_start: wns -170.3 ps, tns -60586.8 ps, hold 30.6 ps at SS and 9.0 ps at FF
    next SLVT drive: 3561 swapped cells resized
    eco_next_drive: wns -85.1 ps, tns -17993.9 ps, hold 30.6 ps at SS and 9.0 ps at FF
    eco_sized: wns -93.2 ps, tns -8892.7 ps, hold 30.6 ps at SS and 7.0 ps at FF
    [INFO RSZ-0032] Inserted 46 hold buffers.
    eco_repaired: wns -76.9 ps, tns -7046.5 ps, hold 30.6 ps at SS and 12.0 ps at FF
    eco: wires of 417 of 13165 changed nets destroyed

So on run 12 the repair leaves -76.9 ps on its estimate, where trial 4 on
run 10 reached +1.6 ps. The detailed route of the changed nets took the
whole slice through its passes (18,762 violations after the first, 1,594
after the second, 32.5 GB). In the third pass it stopped with DRT-1231 on
``u_inverse.accumulator[1104]$_DFF_P_/D``, and the script's fallback
destroyed that net's wires and started the route again from its first pass
(11,547 violations at 70% of it after 14 minutes). The ECO was stopped there,
after 95 minutes, because its route and the top's could not share the
machine's memory, and the top's third run went first. No ECO database,
change list or ECO sign-off exists for run 12.

- The -76.9 ps is the repair's estimate before routing. How far the routed
  ECO would miss, and where, has not been measured.
- The fallback on DRT-1231 costs a whole detailed route. Destroying the
  pin's net before the first route, or running the second route with the
  first one's state, was not tried.

Run 12's base slack on the carry chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from run 12's slice sign-off report (setup at SS) and the ECO's
``eco_start`` report, not run again:

- Run 12 was signed off with +0.5 ps of setup at SS, on
  ``u_columns.product_route[54]`` to ``u_inverse.accumulator[809]``, whose
  path runs through 13 ``MAJx2_ASAP7_75t_SL`` cells of about 31 ps each.
  ``MAJx2`` is the smallest drive of its family in SLVT, so the update bans
  every one of them (1,426 on run 10).
- After the swap the worst path is the same kind of chain
  (``u_columns.product_route[33]`` to ``u_inverse.accumulator[1106]``), its
  8 ``MAJx2`` cells now LVT at about 40 ps each, at -170.3 ps.

The setup slack that the plan asks the base to keep for the update on these
chains (the 177 ps measured on run 10) is not there on run 12, and the
repair's sizing cannot buy it back on a chain of one cell type. Closing the
update therefore needs either a base that does not rest on banned cells in
the accumulator's carry chains, or a shorter chain in the RTL; neither was
tried.

Trial 5: useful skew on slice run 12
------------------------------------

Every endpoint that the first ECO on run 12 left failing was clocked about
50 ps before the register that launched it. From its ``eco_repaired``
report at SS (clock arrival at the launching and the capturing register)::

    -76.9  455.1  403.1  u_columns.product_route[33] to u_inverse.accumulator[1106]
    -69.4  434.8  388.4  u_lanes.absolute_3[19] to u_lanes.term_sum[57]
    -66.7  449.7  374.7  u_columns.level[0] to u_columns.level_product[20]
    -60.5  452.9  391.8  u_cost.tag[77] to u_cost.winner_running[27]

The ECO now adds a step after the swapped cells' own repair
(``skew_failing_leaves`` in ``flow/eco/eco.tcl``): a leaf buffer of the
tree with a failing register on it gets a ``BUFx4`` stage ahead of its
input, which delays every sink of the leaf alike, if the paths that those
sinks launch keep 10 ps beyond the stage's estimated 15 ps. One stage a leaf
a round, the timing built again after each round, five rounds at most. The
tree's cells are held from repair (dont_touch), and ``insert_buffer``
refuses them (RSZ-3017), so the stage is connected in odb with the hold
released for the edit.

The trial ran the ECO script on run 12's signed-off database up to the
repair's last report, four threads, beside the sixth top run's detailed
route (no legalization, route or change list)::

    eco_swapped_resized: wns -92.5 ps, tns -17181.0 ps, hold 30.6 ps at SS and 9.0 ps at FF
    skew round 0: 190 failing leaves, 101 take a stage
    skew round 1: 115 failing leaves, 47 take a stage
    skew round 2: 90 failing leaves, 21 take a stage
    skew round 3: 73 failing leaves, 4 take a stage
    skew round 4: 71 failing leaves, 0 take a stage
    skew: 173 leaf stages added
    eco_skewed: wns -66.8 ps, tns -4860.1 ps, hold -48.5 ps at SS and -30.8 ps at FF
    eco_sized: wns -82.4 ps, tns -3283.8 ps, hold -48.5 ps at SS and -30.8 ps at FF
    [INFO RSZ-0032] Inserted 343 hold buffers.
    eco_repaired: wns -64.2 ps, tns -3555.6 ps, hold 13.7 ps at SS and 12.0 ps at FF

==========================  ========  ========  ============  =====================
repair on run 12            WNS (ps)  TNS (ns)  hold SS/FF    added cells
==========================  ========  ========  ============  =====================
first ECO (no skew)         -76.9     -7.05     30.6/12.0     46 hold buffers
trial 5 (skew)              -64.2     -3.56     13.7/12.0     173 stages, 343 hold
==========================  ========  ========  ============  =====================

- The skew halves the TNS and gains 12.7 ps of WNS. The sizing that follows
  it trades 15.6 ps of WNS for 1.6 ns of TNS, and the buffering on the worst
  path wins it back.
- The worst endpoint is now ``u_lanes.term_sum[57]`` (-64.2 ps), whose leaf
  took no stage: the registers on it launch paths with less than 25 ps to
  spare. The accumulator class follows at -51.5 ps.
- The hold buffers grow from 46 to 343, for the registers delayed.
- Like the first ECO's -76.9 ps, these are the repair's estimates before
  routing.

With this third kind of repair (twins and the next drive, swapped cells
first, useful skew) the slice's update still misses by about 64 ps on its
estimate. What remains is the chains' own delay on LVT twins at the raised
capacitance, and only a base with that margin on those paths, or shorter
chains, would remove it.
