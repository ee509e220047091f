Top floorplan: die from the slice outline
=========================================

The top's outline is derived in ``flow/top/floorplan.tcl`` from the slice
abstract that it reads, so it follows the slice whenever the slice flow
changes its outline. We ran it on an abstract written by ``write_abstract_lef``
from the slice flow's floorplan database (``2_5_gates.odb``), whose outline
comes from the slice's 53% starting utilization on its synthesized netlist: a
core of 205.2 x 156.6 um with a 2.16 um margin.

Derivation
----------

All sizes in um. The site is 0.054 wide and the row 0.27 high.

=====================================  =============================  =================
figure                                 rule                           value
=====================================  =============================  =================
slice outline                          slice flow                     209.520 x 160.920
slice pitch (S0 to S1)                 slice + 10 channel, on site    219.564
east strip, least                      keep-out + 2 halo              27.000
width                                  pitch + slice + east, on site  456.084
height before aspect                   2 slices + 50 band, on row     372.060
aspect before                          width / height                 1.226
height                                 width / 1.2, on row            380.160
band                                   height - 2 slices              58.320
die area                                                              173,385 um2
=====================================  =============================  =================

``place_macro`` puts S1 and S3 on the track grid at x = 219.600, so the
channels measure 10.080 um and the east strip 26.964 um.

The plan's first estimate was 329 x 274 um from a 147 x 112 um slice. The
slice came out 62.5 um wider and 48.9 um taller, and the die grew from
90,000 to 173,000 um2. Width binds now, so the 1.2:1 rule makes the band
58.3 um instead of 50.

Changes that the runs forced
----------------------------

- East strip. With 25 um as its least width, the slice outline gave an
  east strip of exactly 25 um, and ``place_macro`` then moved S1 12 nm into
  the keep-out. ``check_floorplan_top.py`` reported it (``1 instances in the
  keep-out u_slice1``). The strip is now never narrower than the keep-out
  plus the 2 um macro halo.
- Rows. tapcell's own cut left rows under S0 in the gap between the two CU
  buffers, where the slice halo overlaps both memory halos, and pdngen then
  stopped on a floating M2 rail (PDN-0179). The flow now cuts the rows
  itself, 2 um clear of every macro and of the keep-out, and drops the rows
  on the south and north edges so that the outer rails stay inside the die.
- Slice scan pins. They first sat with the AHB pins in the east strip. Their
  nets then ran 160 um over S3 between two buffers with no row in between,
  and kept slews near 490 ps after repair. From the channel between S2 and
  S3 they climb along rows to the band.

Blocks and pins
---------------

- S0 and S1 at y = 219.240 in R0, S2 and S3 at y = 0 in MX. Every slice's pin
  edge faces the band.
- ``u_cubuf_h`` (MY) at x = 5.022 and ``u_cubuf_v`` (R0) at x = 58.320, both
  at y = 166.608, with 20 um of ingress rows between their pin edges.
- ``u_declog`` (R0) at x = 438.318, y = 169.056, against the east edge with
  its pins facing decision_ctrl.
- Keep-out 431.084 to 456.084 by 355.160 to 380.160: a hard placement
  blockage and a routing obstruction on M1 to M9, over the east strip only.

============================================  ======  =================================
pins                                          edge    span (um), layers
============================================  ======  =================================
coef\_, recon\_, clk_core, rst_core_n (566)   west    160.9 to 219.2, M4 and M6
rate\_ (204)                                  east    0 to 355.2, M4 and M6
ahb\_, clk_fabric, rst_fabric_n, scan_en,     south   429.1 to 456.1, M5 and M7
top scan chains 40 to 46 (115)
slice scan chains 0 to 39 (80)                south   209.5 to 219.6 (channel), M5 and M7
============================================  ======  =================================

Not checked
-----------

The abstract has the slice's real ports and outline, but its pin order is
the slice flow's of today. The run must be repeated on the slice's own views
(``make slice-views``) once they exist.
