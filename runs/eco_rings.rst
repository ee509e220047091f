Kit update ECO on slice run 13
==============================

The late kit update's ECO on slice run 13, the first slice on the RTL
with the winner rings, the hand-over lock, the equal kernel-write stages and
the two-flop reset assertion (slice RTL of 7e186eb, unchanged up to
62ce129). ``make kit-update`` and ``make eco-slice``
on the committed flow of 2703200, run 13's database and SPEF as the base,
beside the top's eighth run. The kit update bans 101 SLVT cells (17 flops,
84 logic) and raises the M1 to M7 capacitance by 10% in the layer RC and
the extraction rules.

ECO
---

The base's wires were extracted again with the updated rules in a session
of their own, then the ECO swapped every banned instance and repaired::

    banned cells: 7838 instances swapped, none left
    eco_start: wns -149.2 ps, tns -46867.1 ps, hold 36.3 ps at SS and 9.7 ps at FF
    next SLVT drive: 3369 swapped cells resized
    eco_next_drive: wns -83.8 ps, tns -11200.7 ps, hold 36.3 ps at SS and 9.8 ps at FF
    eco_swapped_resized: wns -82.9 ps, tns -8951.1 ps, hold 36.3 ps at SS and 9.8 ps at FF
    skew: 1524 port registers keep their clocks
    skew: 102 leaf stages added
    eco_skewed: wns -77.7 ps, tns -3860.5 ps, hold -19.4 ps at SS and -19.9 ps at FF
    eco_sized: wns -83.8 ps, tns -1982.6 ps, hold -19.4 ps at SS and -19.9 ps at FF
    [INFO RSZ-0032] Inserted 202 hold buffers.
    eco_repaired: wns -58.1 ps, tns -1277.8 ps, hold 26.1 ps at SS and 12.0 ps at FF

The kit update costs run 13 about 160 ps at SS where it cost run 12
170 ps (``eco_start``), and the repairs recover 91 ps of it against 97 ps
on run 12's second ECO. The detailed route of the 13,058 changed nets
(wires of 643 destroyed) converged in six passes, 34,183 violations after
the first and none after the last, in 1 h 8 min at eight threads with a
peak of 35.9 GB. The ECO took 1 h 46 min from its start to its database::

    eco_final: wns -47.6 ps, tns -1142.0 ps, hold 6.1 ps at SS and -9.4 ps at FF
    eco_slice: 8971 of 95772 instances changed (9.4%): banned 7838, slew 0, setup 862, hold 271

The ECO check on the DEFs (``scripts/eco_check.py``)::

    ok   instances without fill, taps and decaps: base 95772, ECO 96155
    ok   changes missing from the CSV: 0
    ok   banned instances left: 0
    ok   changed beyond the banned swaps: 2520 of 95772 instances, 2.63% (limit under 5%), banned swaps 6451
    ok   SLVT share 10.9% of 96151 cells (limit 35%)
    ECO-CHECK PASS

The check counts a swapped instance that the repairs then resized again as
changed beyond the swaps, so its 6,451 swaps are fewer than the ECO's own
7,838. ``slice_eco3_changes.png`` shows the changes by reason (grey banned
swaps, blue setup, magenta hold).

=======================  ======================  ======================
figure                   second ECO on run 12    ECO on run 13
=======================  ======================  ======================
setup at SS (ECO)        -85.3 ps                -47.6 ps
TNS                      -4,791.3 ps             -1,142.0 ps
hold at FF (ECO)         -6.7 ps                 -9.4 ps
beyond the swaps         3.55%                   2.63%
SLVT share               11.6%                   10.9%
detailed route           1 h 39 min              1 h 8 min
=======================  ======================  ======================

Post-route round
----------------

The round (``flow/eco/slice_post.tcl``) stopped three minutes in, in its
first setup pass::

    post_start: wns -47.6 ps, tns -1142.0 ps, hold 6.1 ps at SS and -9.4 ps at FF
    [INFO RSZ-0038] Inserted 11 buffers in 7 nets.
    [ERROR GRT-0013] Net net17352 is not present in FastRouteCore structures when trying to merge with net net17335

The slew repair had just buffered seven nets, and the setup pass removed
one of those buffers. A removal merges the two nets' global routes, and the
new net had none. Annotating the parasitics again after the slew repair,
and closing and reopening the incremental route there, both stopped on the
same net. The rounds of both levels now remove no buffer in their setup
passes, as the ECO's own sizing passes never did. With that, the round's
repair phase on this ECO runs through, read in a session without its
route::

    post_sized: wns -52.4 ps, tns -1076.1 ps, hold 6.1 ps at SS and -9.4 ps at FF
    [INFO RSZ-0032] Inserted 162 hold buffers.
    post_repaired: wns -45.2 ps, tns -1166.5 ps, hold 34.6 ps at SS and 12.0 ps at FF

On the global route's estimate for the changed nets the round leaves
setup at -45.2 ps and closes hold. The full round then ran under
``make eco-slice`` with the same figures up to its route (``wires of 1041 of
2168 changed nets destroyed``), whose first pass left 34,677 violations at
33 GB. It was stopped 57 minutes in, at 80% of the second pass (12,259
violations), because the slice's RTL had changed again (the output stage's
copy of the winning levels), so this ECO is no longer the one of record and
its round has no routed result.

Not finished: the round. Not run: the sign-off on ``signoff/lfnst_slice_eco.toml``,
flat timing and scan shift on the ECO netlist.
