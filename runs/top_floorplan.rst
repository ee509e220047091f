Top floorplan: die from the slice outline
=========================================

The top's outline is derived in ``flow/top/floorplan.tcl`` from the slice
abstract that it reads, so it follows the slice whenever the slice flow
changes its outline. The final run read the slice flow's own views
(``make slice-views``, copied to ``build/flow-top/slice-views`` so that the
top's runs do not restart the slice flow): an outline of 190.458 x 146.070 um,
set by the slice's 53% starting utilization on its synthesized netlist.

Derivation
----------

All sizes in um. The site is 0.054 wide and the row 0.27 high.

=====================================  =============================  =================
figure                                 rule                           value
=====================================  =============================  =================
slice outline                          slice flow                     190.458 x 146.070
slice pitch (S0 to S1)                 slice + 10 channel, on site    200.502
east strip, least                      keep-out + 2 halo              27.000
width                                  pitch + slice + east, on site  417.960
height before aspect                   2 slices + 50 band, on row     342.360
aspect before                          width / height                 1.221
height                                 width / 1.2, on row            348.300
band                                   height - 2 slices              56.160
die area                                                              145,575 um2
=====================================  =============================  =================

The plan's first estimate was 329 x 274 um from a 147 x 112 um slice. The
slice came out 43.5 um wider and 34.1 um taller, and the die grew from
90,000 to 145,600 um2. Width binds, so the 1.2:1 rule makes the band 56.2 um
instead of 50. Earlier outlines of the slice (154.3 x 118.8 and
209.5 x 160.9 um) gave dies of 345 x 288 and 456 x 380 um by the same rule.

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
  and kept slews near 490 ps after repair. The chains of S1 and S3 now use
  the south end of the channel, next to those slices' scan pins. The chains
  of S0 and S2 would need 400 um from there, so they are fixed on M7 on the
  south edge straight below S2's scan pins, and reach S0 over S2 and the
  band on M7.
- Scan chain count. The chain numbers were first written into the constraints
  and the pin script. Both now take them from the netlist (the slice's
  ``scan_in`` width and the last top chain for clk_fabric), since the chains
  went from 47 to 65.

Blocks and pins
---------------

- S0 and S1 at y = 202.230 in R0, S2 and S3 at y = 0 in MX. Every slice's pin
  edge faces the band.
- ``u_cubuf_h`` (MY) at x = 5.022 and ``u_cubuf_v`` (R0) at x = 58.320, with
  20 um of ingress rows between their pin edges.
- ``u_declog`` (R0) against the east edge at the height of the band, its pins
  facing decision_ctrl.
- Keep-out 392.960 to 417.960 by 323.300 to 348.300: a hard placement
  blockage and a routing obstruction on M1 to M9, over the east strip only.

============================================  ======  =================================
pins                                          edge    span, layers
============================================  ======  =================================
coef\_, recon\_, clk_core, rst_core_n (566)   west    the band's height, M4 and M6
rate\_ (204)                                  east    below the keep-out, M4 and M6
ahb\_, clk_fabric, rst_fabric_n, scan_en,     south   east strip, M5 and M7
top scan chains 44 to 64
slice chains of S1 and S3                     south   channel, M5 and M7
slice chains of S0 and S2                     south   under S2's scan pins, M7, fixed
============================================  ======  =================================

Not checked
-----------

The slice views are the slice's placed views of today, before its clock
tree. Their pin order and outline may still change, and the top must then be
run again.
