Top placement at 891 MHz
========================

``make top-place`` runs ``flow/top/place.tcl`` on the grid database: port
buffers, a first global placement without the pins, ``place_pins`` within
each edge's span, a timing- and routability-driven global placement at a
density of 0.55, ``repair_design``, legalization, a second ``repair_design``
and a final ``detailed_placement``. Timing is at SS with ideal clocks, read
from ``build/flow-top/reports/3_1_place.timing.rpt``.

The slice views were not yet written by the slice flow. The abstract came
from the slice's floorplan database and the Liberty view was a stand-in with
the slice's ports and fixed arcs at SS (60 ps setup, 8 ps hold and 135 ps
clock to output at every pin). Slack into and out of the slices is therefore
only as good as that stand-in.

Result
------

Top RTL of commit ede6aa5, slice outline 209.520 x 160.920 um::

    3_1_place: wns 10.7 ps
    tns max 0.0
    worst slack min 4.5
    Design area 145102 um^2 84% utilization.
    [INFO GPL-0056] Minimum observed routing congestion: 1.2176
    ok   rows 29356 um2, standard cells 6424 um2 (21.9% of rows), macros 138678 um2, die utilization 83.7%
    FLOORPLAN PASS

No slew or capacitance violation is left after the second repair. The first
repair (226 buffers on 141 nets) leaves long wires between buffers that it
wanted over a slice and that legalization moved to the nearest row. The
second one, after legalization, inserted 15 buffers on the 11 nets that
still broke the slew limit.

Worst paths
-----------

===========================================================  ========  ======================================
path                                                         slack ps  note
===========================================================  ========  ======================================
recon_ready to u_recon.g_slice[1].u_return.u_second_gate     +10.7     ICG enable at S1's return buffer
recon_ready to u_recon.g_slice[3].u_return.u_second_gate     +20.5     same at S3
recon_ready to u_recon.g_slice[1/3].u_return.second_valid    +41       buffer state
rate_ready to u_rate.g_slice[0].u_return.u_second_gate       +44.5     same structure on rate\_
u_ingress.load_header to u_feeder.g_bus[3].g_far.u_band      +48.5     header fan-out to the far band stage
coef_data to u_ingress.load_data                             +389      port register at the west edge
u_recon.out_data to recon_data                               +308      output register at the west edge
u_rate.out_data to rate_data                                 +144      east edge, below the keep-out
u_feeder.g_bus[1] to u_slice1/strip_data                     +643      arrival 385 ps against the slice's 449
u_feeder.g_bus[3] to u_slice3/strip_data                     +727      arrival 301 ps
===========================================================  ========  ======================================

Every path within 60 ps of the limit starts at ``recon_ready`` or
``rate_ready``. Each ready port has 505 or 560 ps outside and then passes the
round-robin choice (``load`` and ``pop`` in recon_egress and rate_egress)
into the two-entry buffer of every slice_return, whose clock-gate enables and
valid flops sit near the far slices' return pins. In the worst run the port
wire alone took 145 ps, because the input buffer is pulled toward those
loads. An RTL fix is to register each ready port before it reaches the four
return buffers (a skid stage at the output register), or to keep the
return buffers beside the output register at the west end. The 256-bit buses
themselves are not critical: the band stage in strip_feeder and slice_return
leaves every slice pin with 64 ps or more against the slice's 449 ps budget.

The keep-out costs the top nothing in timing. It lies over the east strip, so
S1 keeps its place, and ``rate_`` pins end 25 um below the north edge, where
the worst ``rate_data`` path still has 144 ps.

Runs compared
-------------

The recon_ready paths move by tens of picoseconds between runs with small
changes to the RTL or the outline, so the figure below is a range.

=========================================  ==========  =============  ============  ==========
run                                        die (um)    WNS (ps)       RUDY, least   band (um)
=========================================  ==========  =============  ============  ==========
stand-in slice 154.3 x 118.8, band 50      345 x 288   -57 to +49     1.41          50.2
same, band 70                              369 x 308   -19            1.18          70.2
slice 209.5 x 160.9, east strip 25.0       454 x 379   -84 and +26    1.23          56.7
slice 209.5 x 160.9, east strip 27.0       456 x 380   +10.7          1.22          58.3
=========================================  ==========  =============  ============  ==========

The global placer stopped short of its routability target in every run
("could not reach target"). The least RUDY congestion it saw fell from 1.41
to 1.18 when the band grew from 50 to 70 um, so the band is close to full of
horizontal wiring. A trial ``global_route`` on the first run took 28 minutes
and stopped with GRT-0228 (an edge usage of 65535 at gcell 102, 288). A
second trial on the final placement (M2 to M7, 0.25 adjustment) still had
overflow after its first pass and was stopped by its 40-minute limit in
extra iteration 30 of 50. Routability is therefore not shown, and the band's
height is the first thing to revisit when routing starts.

Floorplan check
---------------

``make check-floorplan-top`` runs ``scripts/check_floorplan_top.py`` on the
placed database and passed. On a copy with S2 turned to R0, S3 moved 4 um
east and one buffer moved into the keep-out (``build/flow-top/bad``), it
failed as it should::

    FAIL u_slice2 orientation R0 (expected MX)
    FAIL band 321.840 to 219.240 um between the slice rows
    FAIL channel u_slice2 to u_slice3 14.080 um (at most 12)
    FAIL u_slice2 and u_slice3 on one row
    FAIL CU buffers inside the band
    FAIL 1 instances in the keep-out input27
    FLOORPLAN FAIL

A second copy with one signal net given an M8 wire into the keep-out
(``make_bad_wire.py`` there, since nothing is routed yet) failed on both wire
checks::

    FAIL 1 signal nets routed into the keep-out _00100_
    FAIL 1 signal nets routed above M7 _00100_
    FLOORPLAN FAIL

Early sign-off
--------------

``signoff run signoff/lfnst_top.toml --early build/flow-top/3_1_place.odb``
with the stand-in views passed lock, placement (taps), sdc, constrained and
exceptions in both modes (SIGNOFF PARTIAL). The first attempt failed sdc
because no ``[[timing.port]]`` entry covered the scan pins, the clocks and
every port in shift mode. The configuration now gives them, and the
functional scan budget went from 0 to a nominal 100 ps because a budget must
be above zero.

Not run
-------

Clock tree, routing, extraction, IR drop and every check after placement.
Scan is not stitched at the top. The real slice views and a second corner
were not available.
