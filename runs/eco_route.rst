Kit update ECO, routed
======================

The late kit update taken by ECO on the signed-off databases: slice run 12
and the seventh top run on its views (flow of 453fcef, ``make eco-slice``,
then ``make eco-top``, four threads, each on the machine alone but for the
sign-off runs named below). The repair is the one settled in Kit update ECO
trials (twins and the next SLVT drive, swapped cells first, useful skew on
the failing leaves of the slice, then sizing, buffering on the worst path and
hold). This is the first time either ECO ran through its detailed route, fill,
extraction and views, and the first sign-off of either ECO configuration.

Slice
-----

The repair repeated trial 5 of Kit update ECO trials step for step::

    banned cells: 8034 instances swapped, none left
    eco_start: wns -170.3 ps, tns -60586.8 ps, hold 30.6 ps at SS and 9.0 ps at FF
    next SLVT drive: 3561 swapped cells resized
    eco_next_drive: wns -85.1 ps, tns -17993.9 ps, hold 30.6 ps at SS and 9.0 ps at FF
    eco_swapped_resized: wns -92.5 ps, tns -17181.0 ps, hold 30.6 ps at SS and 9.0 ps at FF
    skew: 173 leaf stages added
    eco_skewed: wns -66.8 ps, tns -4860.1 ps, hold -48.5 ps at SS and -30.8 ps at FF
    eco_sized: wns -82.4 ps, tns -3283.8 ps, hold -48.5 ps at SS and -30.8 ps at FF
    [INFO RSZ-0032] Inserted 343 hold buffers.
    eco_repaired: wns -64.2 ps, tns -3555.6 ps, hold 13.7 ps at SS and 12.0 ps at FF
    eco: wires of 1098 of 14674 changed nets destroyed

Route. The detailed route of the changed nets went through the whole slice
(21,223 violations after its first pass, 1,820 after the second, 34.9 GB at
four threads). In its third pass it stopped with::

    [ERROR DRT-1231] Pin u_columns.entry_operand\[17\]$_DFF_P_/SI does not have access point

That flop is RVT, as every flop of the design, and the ECO did not change it
(it is not in the change list). The script's fallback destroyed the wires of
the pin's net and ran the route again from its first pass. The second route
ended after 64 passes, 62 minutes, reporting 1,391 violations. The count had
stood at 1,391 from the seventh pass on, the same figure as the first route's
markers when it stopped, and sign-off's routing check found no violation on
the written database (below). The 1,391 are therefore read as the failed
route's markers, which the second route in the same session kept; this was
not confirmed in the router's source. The ECO took 2 h 17 min from start to
its database, 45 minutes of it in the failed route.

Figures of the ECO's own final timing, on its extraction with the scaled
rules::

    eco_final: wns -68.9 ps, tns -7990.7 ps, hold 14.2 ps at SS and -6.5 ps at FF
    eco_slice: ... 9820 of 95117 instances changed (10.3%): banned 8034, setup 1000, hold 0, slew 0, added 786, removed 0

Its change list (``eco_changes.csv``) by class:

==========================================  =========  =================
class                                       instances  counted
==========================================  =========  =================
banned, swapped in place                    6,556      swap
banned, resized and moved by legalization   1,478      beyond the swaps
setup, resized in place                     857        beyond the swaps
setup, resized and moved                    143        beyond the swaps
added, ``BUFx2`` (343 hold, the rest        603        beyond the swaps
setup and slew buffers)
added, ``BUFx4`` useful-skew stages         173        beyond the swaps
added, ``BUFx3`` and ``BUFx6f``             10         beyond the swaps
flops changed                               0          -
==========================================  =========  =================

The change list gives added cells the reason ``added``, not the repair that
added them; the split of the 603 ``BUFx2`` above comes from the log, not from
the list.

``scripts/eco_check.py`` on it (``reports/eco_check.txt``)::

    ok   banned instances left: 0
    ok   changed beyond the banned swaps: 3264 of 95117 instances, 3.43% (limit under 5%), banned swaps 6556
    ok   SLVT share 11.4% of 95899 cells (limit 35%)
    ECO-CHECK PASS

.. image:: slice_eco_changes.png

The picture (``flow/eco/change_image.py``, ``make eco-images``) draws each
changed instance at its new place: grey the banned swaps, blue the setup
repair, orange the added cells. The setup repair sits on the quantizer lanes
and the accumulators; the added cells are mostly the hold buffers and skew
stages in the east half.

Sign-off of the slice ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_slice_eco.toml`` (``-j 6``, 19 minutes, beside the
top's ECO) ended in SIGNOFF FAIL: 16 checks passed (lock, design, placement,
bench, coverage, lvs, electrical, corners, macros, drc, mutants, exceptions,
constrained, sdc, routing, goals). The failures and their causes:

- gatesim, equiv, rtl, structure, crossings, frozen, power and ir could not
  run: Yosys refused the ECO's netlist (``Cannot add cell `\skew_1' because a
  signal with the same name was already created``). Each useful-skew stage
  and the net that it drives were both named ``skew_N``.
- parasitics: 153 of the 173 stage nets had no or partial parasitics. The same
  names made the timer read the SPEF's nodes of net ``skew_1`` (``skew_1:10``)
  as pins of instance ``skew_1`` (STA-1652).
- grid: the 346 supply pins of the 173 stages were on no net. The stages are
  made dont_touch, like the tree that they join, and ``global_connect`` passes
  over dont_touch cells.
- clocks: port skew 88.4 ps at SS against 56.1 ps (62.2 ps at TT), on
  ``pick_valid``, whose leaf took a stage; 3 of 1,417 port registers over.
- size and gatesim on the synthesized netlist: the configuration read the
  base's ``1_synth.v``, whose 25 banned cell types the updated Liberty lacks.
- slack: setup -68.9 ps at SS on ``u_lanes.absolute_3[19]`` to
  ``u_lanes.term_sum[57]``, 698 of 17,631 endpoints, TNS -7.99 ns. Hold
  -6.5 ps at FF in both modes, 12 endpoints, all scan-in pins of
  accumulator registers behind two or three skew stages (for example
  ``accumulator[963]`` to ``accumulator[504]/SI``); the repair's estimate
  before routing had +12.0 ps. Why the routed hold came out 18.5 ps below the
  estimate was not found: the stages lie 0.7 um from their leaves (median,
  2.4 um at most), so their own wires do not explain it, and the figure was
  read with the stage nets partly annotated.
- record: the ECO configuration has no row in ``runs/signoff.csv``; it was
  run without ``--record``.

The routing check's tiles found markers at their edges that the
re-check of shifted tiles cleared, and its final list is empty.

Changes after this run (89132da, not yet run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stage nets are named ``skew_N_clk``, apart from the stages.
- Each stage's VDD and VSS are connected when it is made.
- Leaves that clock a port register take no stage. The registers are those on
  a timed path from an input port or to an output port (1,420 on run 12's
  database, against sign-off's 1,417; ``pick_valid`` among them).
- ``pin_access`` runs after legalization and ahead of the incremental global
  route, as the base flows run it ahead of theirs. Whether it prevents
  DRT-1231 is not known.
- Both ECO configurations read the base's synthesized netlist with each
  banned cell on its twin (``flow/eco/synth_update.py``). The size check
  passed with it on this ECO (``--only size``); the other checks that read it
  have not been run with it.

The setup miss is the one that Kit update ECO trials found on the estimate
(-64.2 ps there, -68.9 ps routed): the chains' own delay on LVT twins at the
raised capacitance, which three kinds of repair did not recover. The hold miss
at FF is new, and no fix for it is in these changes.

Top
---

``make eco-top`` on the seventh top run, with the slice's ECO views above
(written by ``flow/eco/views.tcl`` from the slice's ECO database, one corner
a session). The top's own ECO has no useful skew. Its base wires were
extracted with the scaled rules in a session apart, beside the slice's repair.
::

    banned cells: 1922 instances swapped, none left
    eco_start: wns -38.0 ps, tns -428.7 ps, hold 16.2 ps at SS and 5.4 ps at FF
    next SLVT drive: 43 swapped cells resized
    eco_next_drive: wns -19.7 ps, tns -26.0 ps, hold 16.2 ps at SS and 5.4 ps at FF
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco_repaired: wns 4.0 ps, tns 0.0 ps, hold 16.2 ps at SS and 10.0 ps at FF
    eco: wires of 65 of 350 changed nets destroyed

The route stopped twice with DRT-1231, each time on a flop that the ECO had
not changed, and ran a third time from its first pass::

    [ERROR DRT-1231] Pin u_rate.g_slice\[3\].u_return.u_capture.out_data\[132\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_recon.g_slice\[2\].u_return.second_data\[46\]$_DFF_P_/D does not have access point

The third route ended after 64 passes with 1,213 violations, the count at
which it had stood from its sixth pass, against 1,214 when the second route
stopped: the same kept markers as in the slice (sign-off's routing check,
below). The ECO took about 55 minutes; the router peaked at 14.4 GB.
::

    eco_final: wns 2.8 ps, tns 0.0 ps, hold 16.2 ps at SS and 10.0 ps at FF
    eco_top: ... 1991 of 68229 instances changed (2.9%): banned 1922, setup 0, hold 0, slew 0, added 68, removed 1

==========================================  =========  =================
class                                       instances  counted
==========================================  =========  =================
banned, swapped in place                    1,911      swap
banned, resized and moved by legalization   11         beyond the swaps
added, ``BUFx6f`` long-wire buffers         49         beyond the swaps
(``wire*``, slew repair)
added, ``BUFx2`` hold buffers (``hold*``)   19         beyond the swaps
removed, a ``BUFx4f`` hold buffer           1          beyond the swaps
==========================================  =========  =================

``scripts/eco_check.py``::

    ok   banned instances left: 0
    ok   changed beyond the banned swaps: 80 of 68229 instances, 0.12% (limit under 5%), banned swaps 1911
    ok   SLVT share 0.6% of 68289 cells (limit 35%)
    ECO-CHECK PASS

.. image:: top_eco_changes.png

Grey the banned swaps, orange the added buffers. The swaps lie in the band
between the slices, most of them west of the middle around the coefficient
ingress and the feeder.

Sign-off of the top ECO
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_top_eco.toml --record`` (``-j 10``, 58 minutes,
beside ``make handoff``), with the configuration's synthesized netlist
already on the updated cells (``flow/eco/synth_update.py``): SIGNOFF FAIL, 28
checks passed, among them size, equiv, rtl, frozen, gatesim, structure,
crossings, grid, parasitics, slack (36 of 36), clocks, power, ir, routing and
drc. Its figures went to ``runs/signoff.csv`` under ``lfnst_top_eco``::

    setup_slack_ns=0.002795 hold_slack_ns=0.009991 power_mw=176.297 cell_area_um2=9511.06
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst place10495/A 0.3271 ns (at most 0.32), _33736_/Y 0.3234 ns (at most 0.32)
    FAIL  levels       0 of 1 items passed
            fail lfnst_slice: build/signoff/lfnst_slice_eco/report.json says FAIL

The drops are those of the base run, VDD 1.12% and VSS 0.82% (estimates on
the typical-only memory views). Setup +2.8 ps and hold +10.0 ps agree with
the ECO's own figures.

- electrical: the ECO's slew repair ran with no margin, where the top's
  post-route stage repairs with 10%. The top's ECO now repairs with that
  margin; not yet run.
- levels: the check reads the slice's ECO sign-off, which fails.

Hand-off
--------

``make handoff`` ran at bbebfd1 with the level builds held (``make -o`` on
``make handoff-inputs``), so the ECO databases above are the ones of 453fcef's
flow: 56 files, 26 of the base and 30 of the ECO, listed with their md5 in
``MANIFEST.txt``. The ECO views' clock-tree paths are in the integration
note. The top's ECO view is wrong in one respect: its maximum clock-tree
path at SS is 441.4 ps against the base view's 858.2 ps, while a session set
up as the views' session found every one of the top's 13,145 register clock
pins clocked later in the ECO than in the base (mean 874.6 against 848.1 ps).
The cause in ``write_timing_model`` was not found.

Not run
-------

- The ECO script's fixes of this record (stage names and supplies, port
  registers, pin access, the top's slew margin): both ECOs must run again.
- Flat timing, scan shift and the four-state reset simulation on the ECO
  netlists.
- ``make signoff`` from an empty build, which would rebuild every level and
  both ECOs: by the stage times in the run records it takes well over eight
  hours, longer than a session.
