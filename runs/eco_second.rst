Kit update ECO, second run
==========================

The second run of both ECOs on slice run 12 and the seventh top run, with
the fixes that Kit update ECO, routed listed after its first run, and with
the change list by repair (ECO scripts of 503678a, ``make eco-slice`` and
then ``make eco-top``, four threads). The slice's ECO had the machine to
itself. The top's ran beside the slice's sign-off.

Slice
-----

The repair::

    eco_start: wns -170.3 ps, tns -60586.8 ps, hold 30.6 ps at SS and 9.0 ps at FF
    next SLVT drive: 3561 swapped cells resized
    eco_swapped_resized: wns -92.5 ps, tns -17181.0 ps, hold 30.6 ps at SS and 9.0 ps at FF
    skew: 1420 port registers keep their clocks
    skew: 129 leaf stages added
    eco_skewed: wns -66.8 ps, tns -6777.3 ps, hold -48.5 ps at SS and -30.8 ps at FF
    eco_sized: wns -82.4 ps, tns -4132.8 ps, hold -48.5 ps at SS and -30.8 ps at FF
    [INFO RSZ-0032] Inserted 267 hold buffers.
    eco_repaired: wns -73.3 ps, tns -3462.0 ps, hold 19.1 ps at SS and 12.0 ps at FF

With the port registers kept off the skew, 129 stages went in where the
first run put 173. The incremental global route warned on 19 tree nets whose
guides did not reach the stages' inputs (GRT-0304), and the detailed route
connected them. The detailed route converged with no violation and no
DRT-1231 (first pass 33,491 violations, 0 after the last), peaking at
34.3 GB. Pin access ran ahead of the incremental global route this time, so
it may be what prevented DRT-1231, though one run does not settle that. The
ECO took 2 h 6 min, 1 h 39 min of it in the detailed route::

    eco_final: wns -85.3 ps, tns -4791.3 ps, hold 8.7 ps at SS and -6.7 ps at FF

The change list now gives every row the step that changed it. It lists 433
new ``BUFx2`` in the hold step, where the repair's own line counts 267
insertions. The figures below come from the list.

==========================================  =========
class                                       instances
==========================================  =========
banned, swapped in place                    6,553
banned, resized and moved by legalization   1,481
setup, resized in place                     1,133
setup, resized and moved                    171
setup, added: 129 ``BUFx4`` skew stages,    159
30 ``BUFx2``, ``BUFx3`` and ``BUFx6f``
hold, added ``BUFx2``                       433
slew                                        0
==========================================  =========

``scripts/eco_check.py``::

    ok   banned instances left: 0
    ok   changed beyond the banned swaps: 3377 of 95117 instances, 3.55% (limit under 5%), banned swaps 6553
    ok   SLVT share 11.6% of 95705 cells (limit 35%)
    ECO-CHECK PASS

.. image:: slice_eco2_changes.png

In the picture, grey marks the swaps, blue the setup repair and magenta the
hold buffers. The hold buffers gather in the east half, on the
accumulators' scan paths behind the skew stages.

Setup. The worst path is the one that the first run had, from
``u_lanes.absolute_3[19]`` to ``u_lanes.term_sum[57]``. It launches at
434.8 ps from a leaf that took no stage and is captured at 389.1 ps. Its
first cells are two buffers on the launching register's output. One of them,
``hold19565`` (36.6 ps at SS), was added by this ECO's hold repair, which
runs with ``-allow_setup_violations`` as in the base flow::

     1    0.8   31.6   83.2  517.9 v u_lanes.absolute_3[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.7   11.7   36.6  554.5 v hold19565/Y (BUFx2_ASAP7_75t_R)
     1    1.3    9.3   17.8  572.3 v hold19151/Y (BUFx3_ASAP7_75t_SL)
     5    9.1   24.6   23.0  595.3 v rebuffer19025/Y (BUFx4f_ASAP7_75t_SL)
     ...
                             -85.3   slack (VIOLATED)

The sizing pass after the skew also read 15.6 ps worse than the skew step
itself (-66.8 to -82.4 ps). The estimate is rebuilt between the two, so the
loss may lie in the estimate, not in the sizing. This was not looked into.

Hold at FF. The misses are scan-in pins of accumulator registers whose
leaves took stacked stages. The worst is clocked 92 ps after its launch
(304.6 against 212.1 ps at FF), and its three hold buffers do not make up
the difference on the routed wires::

     212.1  212.1   clock network delay (propagated)
      44.3  256.3 v u_inverse.accumulator[906]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      18.4  274.7 v hold19659/Y (BUFx2_ASAP7_75t_R)
      11.6  286.3 v hold19299/Y (BUFx2_ASAP7_75t_R)
      11.4  297.7 v hold19660/Y (BUFx2_ASAP7_75t_R)
     304.6  304.6   clock network delay (propagated)
                -6.7   slack (VIOLATED)

The repair's estimate had +12.0 ps there, as on the first run. So the error
does not come from the partly annotated stage nets of the first run.

Sign-off of the slice ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_slice_eco.toml --record`` (``-j 6``, 25
minutes, beside the top's ECO) gave SIGNOFF FAIL. Every check that could not
run on the first ECO now ran. Each of them passed, and its pending row stood
only as a stale row: size, structure, grid, equiv, crossings, parasitics,
power, rtl, gatesim, ir and clocks. Port skew was 25.6 ps at SS against
56.1 ps, and the drop was 0.27% on VDD and VSS (estimates on the
typical-only memory views). Power was 39.0 mW. Two checks failed on their
own:

- frozen, clock_tree: 218 changes, which are the skew stages and the leaf
  buffers that now hang on their nets. The configuration now lists
  ``skew_*`` and ``clkbuf_leaf_*`` under the frozen table's except, with the
  reason. ``--only frozen`` then passed.
- slack: setup -85.3 ps at SS (429 endpoints, TNS -4.79 ns) and hold
  -6.7 ps at FF in both modes (11 endpoints), as above.

With the stale rows and the frozen row removed, the configuration was run
again in full (``-j 4``, ``--record``, 37 minutes, beside the top's ECO)::

    SIGNOFF OPEN lfnst_slice_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Slack is open under its pending row. Its figures in ``runs/signoff.csv`` are
those of the first sign-off of this ECO, and both runs gave the same ones.

What the slice's ECO still needs:

- Hold at FF behind the stacked stages. A post-route round on the extracted
  database would repair the 11 endpoints where the estimate was wrong. It
  would add hold buffers on scan-in paths, and route them incrementally.
- Setup. The hold repair should not be allowed to add delay on a path that
  already misses setup, as ``hold19565`` does. Without
  ``-allow_setup_violations`` those endpoints need another fix, such as a
  delay cell on the scan-in pin alone. The launch at 434.8 ps on an
  unskewed leaf is the base tree's own.

Neither was tried in this run.

Top
---

``make eco-top`` on the seventh top run, with the second slice ECO's views.
The slew repair now keeps the post-route stage's 10% margin. The first
attempt ran beside the slice's sign-off and was killed by the kernel's OOM
killer in its detailed route. There, the twelfth pass (the first on stubborn
tiles, at 52 violations) took the router from 14 to 32.6 GB. The second
attempt shared the machine with CI only in its first passes, and peaked at
39.3 GB in the same pass. So the top's ECO route needs the machine alone,
as the slice's does::

    banned cells: 1922 instances swapped, none left
    eco_start: wns -38.0 ps, tns -428.7 ps, hold 14.5 ps at SS and 8.3 ps at FF
    next SLVT drive: 43 swapped cells resized
    [INFO RSZ-0034] Found 198 slew violations.
    [INFO RSZ-0038] Inserted 282 buffers in 195 nets.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco_repaired: wns 4.0 ps, tns 0.0 ps, hold 14.5 ps at SS and 10.0 ps at FF
    eco: wires of 353 of 1087 changed nets destroyed
    eco_final: wns -0.8 ps, tns -0.8 ps, hold 12.7 ps at SS and 8.0 ps at FF

The route had no DRT-1231 and ended with 0 violations after 1 h 11 min. With
the margin, the slew repair found 198 violations on the estimate and
inserted 282 buffers, where the first run added 49.

==========================================  =========
class                                       instances
==========================================  =========
banned, swapped in place                    1,911
banned, resized and moved by legalization   11
slew, added buffers (``BUFx4f`` to          282
``BUFx16f``)
slew, resized in place                      2
hold, added ``BUFx2``                       25
setup, removed                              1
==========================================  =========

``scripts/eco_check.py``::

    ok   banned instances left: 0
    ok   changed beyond the banned swaps: 321 of 68229 instances, 0.47% (limit under 5%), banned swaps 1911
    ok   SLVT share 0.6% of 68528 cells (limit 35%)
    ECO-CHECK PASS

.. image:: top_eco2_changes.png

In the picture, grey marks the swaps, green the slew buffers and magenta
the hold buffers, all in the band between the slices.

The routed result misses two targets that the estimate had met:

- Setup -0.8 ps at SS on ``u_rate.draining[2]`` into the clock gate of
  ``u_rate.g_slice[2].u_return``. The first run had +2.8 ps.
- Slew at SS on five pins, in the ECO's own final report::

    place13990/A                          320.00  376.06  -56.06 (VIOLATED)
    place10388/A                          320.00  352.14  -32.14 (VIOLATED)
    _59353_/Y                             320.00  346.14  -26.14 (VIOLATED)
    _33728_/Y                             320.00  332.98  -12.98 (VIOLATED)
    _33652_/Y                             320.00  320.49   -0.49 (VIOLATED)

  ``eco_repaired`` had none. So the margin on the estimate does not cover
  the routed wires. The first run, without the margin, had five pins up to
  327.1 ps.

Both misses come from the difference between the estimate and the routed
wires. Hold at the slice's scan-in pins has the same cause. The fix that
follows for both levels is the base flows' own: a post-route round on the
ECO's extracted database (repair_design and repair_timing, then an
incremental route and fill), as a stage of its own after the ECO.

Sign-off of the top ECO and the checks after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_top_eco.toml --record`` (``-j 10``) was started
on the second top ECO with the pending rows of the first run. When this
record was written, 58 minutes in, it had reported these checks. Passed:
lock, size, design, structure, equiv, bench, crossings, placement, coverage,
frozen, rtl, gatesim, mutants, parasitics, corners, grid, lvs, drc,
constrained, clocks, exceptions, sdc and power. Two missed::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 5 pins over; worst place13990/A 0.3761 ns (at most 0.32), place10388/A 0.3521 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst place13990/A 0.3493 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst place13990/A 0.335 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000844 ns (at least 0), u_rate.draining[2]$_SDFFE_PN0P_/QN to u_rate.g_slice[2].u_return.u_second_gate.u_icg/ENA; 1 of 28721 endpoints miss

ir, macros, routing, levels and the record had not reported. The run was
ended with the session, so ``runs/signoff.csv`` still holds the first top
ECO's figures under ``lfnst_top_eco``. The pending rows now give the second
run's slew and setup figures. levels will fail while the slice's ECO is not
signed off.

The scan shift on the ECO netlists (``make scan-shift-eco``) passed on all
13 slice chains and on all 73 chains of the top with the slices filled in.
Every one of the 47,602 scan flops was on a chain that shifted, so the ECOs'
hold buffers on the scan-in paths broke no chain.

Flat timing on the ECO netlists and SPEFs with the kit update's Liberty
(``make flat-timing-eco``) first failed on an empty kit update, as it must,
and then failed on the misses above::

    SS func: setup wns -85.3 ps, tns -18541.5 ps, 1673 failing, hold wns 13.3 ps, 0 failing, boundary setup 11.7 ps (top to u_slice1), boundary hold 13.3 ps (u_slice2 to top)
    SS shift: setup wns 58.8 ps, tns 0.0 ps, 0 failing, hold wns 19.9 ps, 0 failing
    TT func: setup wns 145.0 ps, tns 0.0 ps, 0 failing, hold wns 3.8 ps, 0 failing
    TT shift: setup wns 182.9 ps, tns 0.0 ps, 0 failing, hold wns 11.7 ps, 0 failing
    FF func: hold wns -6.7 ps, 44 failing, boundary hold 9.2 ps (u_slice3 to top)
    FF shift: hold wns 2.3 ps, 0 failing, boundary hold 14.8 ps (u_slice3 to top)
    FLAT TIMING FAIL: SS func setup -85.3 ps; FF func hold -6.7 ps

The misses are the slice's own, in each of its four copies (44 hold
endpoints, 11 in each). The boundary paths pass setup at SS and TT and hold
at every corner and mode.

