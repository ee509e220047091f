Top routing at 891 MHz
======================

The top now runs past placement to a routed database, a GDS and a whole
sign-off run. The stages after ``make top-place`` are ``make top-cts``,
``top-grt``, ``top-route``, ``top-final`` and ``top-gds``, each a script in
``flow/top`` that saves its own database. From the clock tree on, every stage
holds SS and FF in one session.

The runs read the top netlist of commit d733db0 (registered ready ports) and
slice views written from the slice flow's run 6 placement
(197.748 x 151.740 um), one session a corner. Those views are estimates:
the slice has no clock tree and no extraction in them, and there is no slice
GDS, so the top's GDS holds an empty ``lfnst_slice`` cell.

Routability
-----------

The placement record left the top with a least RUDY of 1.26 and a trial
global route that did not converge. We ran a short trial (five congestion
iterations, M2 kept at half, M3 to M7 at a fifth) on that placement and
binned its overflow by location::

    [INFO GRT-0096] Final congestion report:
    M2              616933        232068           37.62%             7 /  1 / 19899
    M4              899960        374308           41.59%             8 /  1 / 21323
    M6              773143        280293           36.25%             6 /  0 /  8119
    Total          4996857       1330618           26.63%            24 / 16 / 57354

Every overflowed gcell lay between x = 40 and 100 um in the band, over
``u_cubuf_v`` and in the 20 um gap between the two CU buffers. The rest of
the band, the channel and the east strip had none. The CU buffers block M1
to M4 over 46.8 um of the band's 56.2 um, and about 1,700 nets cross the
band there (coef\_ in, recon\_ out, the strip buses and returns of all four
slices). Over a buffer only M6 runs east-west, so the band had room for the
buses everywhere but at its west end. The gap also had to take the vertical
escapes of both buffers' 530 pins.

Fix
~~~

The band is now never lower than a CU buffer, its two halos and a bus lane
of 30 um of full layers (``bus_lane`` in ``flow/top/settings.tcl``), and the
ingress gap between the buffers is 30 um instead of 20. The lane covers the
nets that did not fit over the buffer on M6 (about 600 at the worst cut) at
about 40 tracks per um on M2, M4 and M6 after the layer adjustments, with
half again in hand for detours. The 1.2:1 rule then sets the width, and the
east strip takes what is left.

=============================  ==================  ==================
figure                         before              after
=============================  ==================  ==================
band (um)                      56.160              81.000
east strip (um)                27.000              55.836
die (um)                       417.960 x 348.300   461.376 x 384.480
die area (um2)                 145,575             177,390
least RUDY at placement        1.26                1.09
trial route overflow           57,354              0
placement WNS, ideal clocks    +24.8 ps            +49.3 ps
=============================  ==================  ==================

The slice grew from 190.458 x 146.070 to 197.748 x 151.740 um between the
two runs, which accounts for 11,000 um2 of the larger die. The first run
stopped in legalization on one buffer that ``repair_design`` had put over
the middle of a slice, 76 um from the nearest row (DPL-0036 on
``wire10773``), so the legalizer's reach is now 120 x 100 um.

Clock tree
----------

``flow/top/cts.tcl`` builds both trees with RVT buffers and the clock wires
estimated as M5. Three things in the tree builder needed handling, each seen
in a failed run first.

- The builder puts every sink that is not a register on one macro tree: the
  memories, the slices and the 67 clock gates. With the slices there, it
  balanced that tree against the register tree by the slices' insertion
  delay and inserted 1,157 delay buffers on the register side only, so the
  gated registers ran 1.2 ns ahead of the others (WNS -3,578 ps, hold
  -3,627 ps). The memories and slices now come off the clock before the
  tree. The memories go onto the nearest leaf of the register tree, and the
  slices get a branch of their own from the port: one BUFx16f in the middle
  of the band and a BUFx24 at each slice's pin.
- The builder balances the clock gates' pins, not the registers behind them,
  so the groups under each gate landed up to 200 ps apart. Each group is
  now delayed at its gate's clock pin, in two passes, until the group means
  lie within 40 ps (668.2 to 708.6 ps at SS).
- The top is meant to be balanced against each slice's pin plus the
  insertion delay of the slice view (``max_clock_tree_path``). The placed
  view states 1,248.6 ps but its clock-to-output arcs are 149.3 ps, so it
  was written with an ideal clock and the timer never sees that delay. Its
  clock pin also carries the slice's whole clock net (2,691 fF), which our
  BUFx24 drives in 1.4 ns at SS. Balancing the top to that pin took 28 delay
  buffers (790 ps) at the root, whose 5% derates broke hold on every port,
  and hold repair stopped at its buffer limit twice (RSZ-0060, 11,269 and
  11,317 buffers). The stage now checks the view: an ideal-clock view is not
  balanced, and hold across the slice boundary is left out of repair. A
  routed view (arcs at least its insertion delay) is balanced as intended.

::

    memory clock u_cu_buffer.u_cubuf_h.u_macro on clknet_leaf_39_clk_core_regs, driver 53.0 um away
    gated balance, pass 1: 50 groups delayed, group means 668.2 to 708.6 ps
    slice view: clock to output 149.3 ps, below its insertion delay of 1248.6 ps
    hold across the slice boundary left out of repair
    [INFO RSZ-0032] Inserted 9952 hold buffers.
    4_1_cts: wns -313.0 ps, tns -17718.6 ps, hold 12.3 ps at SS and 8.1 ps at FF

Every setup miss after the tree starts in a slice: the slices' pins are
clocked about 770 ps after the top's registers, so ``rec_data``,
``lvl_data``, ``dec_*`` and the slices' scan outputs lose that much. This is
the placed view's clock pin, not the top, and it must be read again on the
routed views.

Global route
------------

``flow/top/global_route.tcl`` keeps half of M2 (rails and pin access) and a
fifth of M3 to M7, routes, reads the SDC again on the routed estimate, and
repairs slew, setup and hold with an incremental route after each move. The
route had no overflow in its first pass and used 17% of the resources::

    M2             1042879        274020           26.28%             0 /  0 /  0
    M4             1531042        416960           27.23%             0 /  0 /  0
    M6             1258510        232081           18.44%             0 /  0 /  0
    Total          8314533       1448992           17.43%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:59
    [INFO RSZ-0032] Inserted 798 hold buffers.
    5_1_grt: wns -599.8 ps, tns -506943.6 ps, hold 1.8 ps at SS and -18.3 ps at FF

Every path under -0.1 ns still starts in a slice. Setup repair could not move
them, because each is a slice output straight into its capture register.

Detailed route, fill and GDS
----------------------------

``flow/top/detail_route.tcl`` runs at four threads, a count pinned in
``flow/top/rules.mk``. It converged in five passes with no violation left
and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:53:06, elapsed time = 00:31:23, memory = 6684.47 (MB), peak = 7419.54 (MB)
    Total wire length = 850060 um.
    Total number of vias = 583768.
    [INFO ANT-0002] Found 0 net violations.

=====  ===============  =====  ===============
layer  wire (um)        layer  wire (um)
=====  ===============  =====  ===============
M2     156,867          M5     74,409
M3     215,599          M6     133,150
M4     249,076          M7     20,956
=====  ===============  =====  ===============

``flow/top/final.tcl`` fills every row with plain fillers of all three
threshold flavours (the first run stopped with ``DPL-0050 No fillers found
for SLVTN`` on RVT fillers alone), 1,393,107 of them, and writes
``final.odb``, ``final.def`` and ``final.v``. ``make top-gds`` streams the
DEF with the installed flow's KLayout script and merges the cell layouts.
The memories have no layout in the platform and stay empty cells. The slice's
routed views and GDS appeared while the top was in detailed routing, so the
GDS was streamed with them and holds the routed slice.

=================  ============  ====================================
stage              time (min)    result
=================  ============  ====================================
placement          13            WNS +49.3 ps, RUDY 1.09
clock tree         7             WNS -313.0 ps, hold +12.3 / +8.1 ps
global route       25            no overflow, hold -18.3 ps at FF
detailed route     36            0 violations
fill and writes    3             1,393,107 fillers
GDS                2             337 MB, routed slice merged
=================  ============  ====================================

From placement to GDS the top took 86 minutes on four threads, plus the
failed clock-tree runs.

The routed layout (``runs/top_routed.png``) shows the band's wiring in
magenta where it runs east-west and in blue where it runs north-south, over
the CU buffers at the west end, the slices' pin rows and the two channels
that carry the S1 and S3 scan chains and the clock on M7. Nothing is drawn
over the slices but M7.

``scripts/check_floorplan_top.py`` on ``final.odb`` (``make check-route-top``)
passes every outline, macro, keep-out, pin and layer check: no signal wire in
the keep-out or above M7, no supply above M9. It fails the top's scan
checks, because this netlist predates the top's scan stage (13,138 flops not
swapped, chains 48 to 68 empty).

Sign-off
--------

``signoff run signoff/lfnst_top.toml -D slice_views=<routed slice views>
-D top_build=<this build> -j 3`` was started on the final database and GDS
with the slice's routed views, whose abstract differs from the placed one
only in a 5 nm wider obstruction. The checks that had finished when this
record was written are in ``signoff/pending``; the run's report is
``report.json`` in its output folder.

Not done
--------

- The top was placed, clocked and routed against the placed slice views.
  The routed views reached the run only at sign-off, where the slice pins
  are clocked with the branch built for the placed view's 2.7 pF pin. The
  top must be run again from the clock tree (or from the floorplan, for the
  abstract's 5 nm) on the routed views, which the clock-tree stage will then
  balance to their 276.1 ps insertion delay.
- The run's netlist is the top before its scan stage and before the slice
  RTL changes of c997056, with which top synthesis currently stops
  (``lfnst_slice`` has no parameter ``lane`` in the slice views). The stages
  were run with the synthesized netlist held (``make -o``).
- Hold across the slice boundary was not repaired, and setup from the
  slices to the top misses by up to 600 ps, both on the placed views.
- ``make top-final-timing`` (extraction by the router's rules at SS and FF)
  was not run; sign-off's own extraction stands in.
- The M8 and M9 mesh was not checked apart from sign-off's grid and ir.
- The flat timing script was not written.

Run on the routed slice of run 9
--------------------------------

The whole top was built again with ``make top-gds`` on the routed views of
slice run 9 (RTL of 57a6e67, one corner a session, from the SDC without a
driving cell) and the top netlist of that commit, with its scan stage::

    slice 195.318 x 149.850 um, channel 10.044 um
    die 456.840 x 380.700 um, aspect 1.200, area 173919 um2
    band 149.850 to 230.850 um (81.000 um), east strip 56.160 um
    scan: 13138 flops in 21 chains of at most 650, 42 dead drivers removed
    3_1_place: wns 44.3 ps
    gated balance, pass 1: 44 groups delayed, group means 607.4 to 639.7 ps
    slice insertion 274.8 ps, slices at 321.4 ps, registers at 623.7 ps
    slice balance: 0 delay buffers, registers at 623.7 ps, slices at 596.2 ps
    4_0_tree: wns -119.9 ps, tns -427.9 ps, hold -113.5 ps at SS and -119.1 ps at FF
    4_1_cts: wns 9.7 ps, tns 0.0 ps, hold -33.7 ps at SS and -43.3 ps at FF
    5_1_grt: wns -9.9 ps, tns -35.1 ps, hold -46.8 ps at SS and -38.3 ps at FF

Two stages stopped on the way, and each was changed:

- The tree stage's hold pass stopped at its buffer limit (``[ERROR
  RSZ-0060] Max buffer count reached`` at 11,316 buffers, -73.7 ps left),
  because the routed views bring the slices' buses into hold repair beside
  the memories' inputs. The limit is now 40% of the instances. The pass then
  put in 17,370 buffers and stopped at -44.2 ps on scan inputs of the strip
  feeder's port registers (``RSZ-0064``), which it could not mend.
- The hold pass at global route, on global-route parasitics, had printed
  no line after 33 minutes and was stopped. Hold is now repaired after the
  tree only, so this run leaves hold misses of up to 46.8 ps at SS.

The worst hold paths after the tree run into the CU buffer memory
``u_cubuf_h`` (its clock hung on a leaf 222 ps later than the ingress
registers that write it) and into scan inputs. The view's clock-tree path
(274.8 ps) is shorter than the mean arrival at the slice's own registers in
its sign-off (396.8 ps at SS), so the slices' registers are clocked about
95 ps after the top's (718.2 against 623.7 ps). Both are for the next run: the memory leaf and the view's insertion
figure.

Global route had no overflow (M2 24.6%, M3 22.0%, M4 30.0%, M6 22.4%, M7
2.3% used).

Detailed route converged in 50 minutes at four threads, with a peak of
33.2 GB in its fourth pass::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:08:07, elapsed time = 00:49:46, memory = 32519.68 (MB), peak = 33225.72 (MB)
    6_final: wns -7.3 ps, tns -14.5 ps, hold -39.2 ps at SS and -37.3 ps at FF
    6_final: top only, slow min slack -22.462587, u_ingress.load_data[249]$_DFF_P_/SI

``runs/top_routed.png`` is this layout.

Sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_top.toml`` ran on this database with ``--record``,
with drc in a run of its own beside it. When this record was written these
had passed: lock, size, structure (with the eight unread AHB inputs listed),
equiv, design, bench, coverage, gatesim on both netlists, grid, rtl,
mutants, lvs, placement, macros, parasitics, corners and power. Crossings
failed on its shift-mode reset entry, which matched nothing once the top's
scan was in the netlist. The entry was removed, and ``--only crossings``
then passed. Open::

    fail setup/func/SS: -0.007953 ns (at least 0), recon_ready to u_recon.u_skid_gate.u_icg/ENA; 2 of 28722 endpoints miss
    fail hold/func/SS: -0.039239 ns (at least 0), u_slice3/rec_data[186] to u_recon.g_slice[3].u_return.u_capture.out_data[186]$_DFF_P_/D; 965 of 28717 endpoints miss
    fail slew/func/SS: 168 pins over; worst wire9697/A 0.552 ns (at most 0.32)

Routing, antenna, ir, clocks, sdc, constrained, exceptions, levels, record
and drc had not reported.

``scripts/flat_timing.py`` read the top's final netlist and SPEF with each
slice from run 9's netlist and SPEF:

=========  ================================  ==============  ======================
corner     setup WNS                         hold WNS        boundary setup / hold
=========  ================================  ==============  ======================
SS func    -62.6 ps (4,658, in the slices)   -22.5 ps (3)    +44.5 / +62.7 ps
SS shift   +181.3 ps                         +1.6 ps         +7,114 / +85.9 ps
TT func    +110.5 ps                         -32.5 ps (305)  +382.8 / +41.8 ps
TT shift   +304.6 ps                         +16.2 ps        +7,235 / +53.7 ps
FF func    not timed                         -36.2 ps (631)  hold +12.1 ps
=========  ================================  ==============  ======================

Flat, every path across the slice boundary passes. The hold misses that
sign-off reads at the boundary come from the view, whose clock path is
122 ps shorter than the slice registers' arrival. Scan shift passes on all
73 chains of the placed top with the placed slices filled in.

Clock-tree trials on run 9's top placement
------------------------------------------

Before the next full run, the tree stage was tried again on run 9's placed
top (``3_1_place.odb``) in separate build folders, with slice views written
again from run 9's routed slice by the corrected view stage. Each trial is
one session of ``flow/top/cts.tcl`` (about 11 minutes at four threads).

The slice views of run 9 had no wire load. ``views.tcl`` extracted the
parasitics but never read them back, and extraction alone does not reach the
timer. A session on run 9's final database measured the registers' clock
arrival with and without the final SPEF::

    no SPEF:   8438 clock pins, mean 240.3 max 288.5 min 226.4   (view: max_clock_tree_path 274.8 ps)
    with SPEF: 8438 clock pins, mean 348.8 max 397.4 min 310.4   (view: max_clock_tree_path 378.4 ps)

The view stage now reads ``final.spef`` before the SDC. With the corrected
views the tree stage delays the top's register tree by three buffers to meet
the slices::

    slice insertion 378.4 ps, slices at 327.3 ps, registers at 623.7 ps
    slice balance: 3 delay buffers, registers at 720.7 ps, slices at 699.1 ps

and the hold misses on the slice outputs, run 9's worst, are gone after the
tree. What is left at FF lies on the inputs of the CU buffer ``u_cubuf_h``,
written by the ingress registers, which sit on a gated branch and arrive
50 to 100 ps ahead of every register-tree net near the memories:

=====================================================  ==========  ==========  ===========
memory clock choice                                    wire        hold SS     hold FF
=====================================================  ==========  ==========  ===========
nearest leaf, before the balance (run 9)               59.7 um     -33.7 ps    -43.3 ps
leaf nearest the registers' mean, within 80 um         79.5 um     -0.4 ps     -23.8 ps
leaf nearest the writers' mean, within 100 um          97.4 um     -0.4 ps     -24.6 ps
tree net nearest the writers' early edge, with wire    59.7 um     -0.4 ps     -23.7 ps
as above, and a second hold pass                       59.7 um     +7.1 ps     -23.7 ps
=====================================================  ==========  ==========  ===========

Wire length decides most of it. In the third trial the 97 um wire from the
leaf added 83.9 ps at FF with 191 ps of slew at the memory's pin, and a
global route of that trial read -84.9 ps at FF on the same paths. The flow
keeps the last row. The hold pass stops on these paths with ``[WARNING
RSZ-0064] Unable to repair all hold checks within margin``, and the second
pass adds no buffer to them, for a reason not yet found.

The same global route trial also timed the slew repair. With a 20% margin
(as in the slice), its first ``repair_design`` on global-route parasitics had
printed no line after 47 minutes and was stopped. The top's global route
stage therefore keeps plain ``repair_design``, and the margin is taken once,
after the tree's hold buffers.

The tree's buffers, delay stages and dummy loads are now held from repair
(3,465 cells in the trials), since run 9's repairs swapped 322 dummy loads
off RVT.

Run on the routed slice of run 10
---------------------------------

The whole top was built again with ``make top-gds`` on the views of slice run
10 (written with their SPEF) and the flow of 0c68ef1, whose tree stage sets
the tree's cells to RVT, ties their supplies and holds them::

    slice 196.560 x 150.930 um, channel 10.044 um
    die 459.432 x 382.860 um, aspect 1.200, area 175898 um2
    scan: 13138 flops in 21 chains of at most 650, 42 dead drivers removed
    3_1_place: wns -21.2 ps
    slice insertion 361.5 ps, slices at 329.7 ps, registers at 617.5 ps
    slice balance: 3 delay buffers, registers at 714.8 ps, slices at 684.6 ps
    memory clock u_cu_buffer.u_cubuf_h.u_macro on clknet_4_5__leaf_clk_core_regs, driver 70.7 um away, estimated at 763.9 ps against its writers at 748.6 ps
    memory clock u_cu_buffer.u_cubuf_v.u_macro on clknet_3_0_0_clk_core_regs, driver 87.9 um away, estimated at 750.2 ps against its writers at 750.7 ps
    memory clock u_decision.u_declog.u_macro on clknet_leaf_70_clk_core_regs, driver 60.2 um away, estimated at 796.7 ps against its writers at 754.1 ps
    clock tree: 3354 cells held from repair
    4_0_tree: wns -147.1 ps, tns -2804.4 ps, hold -120.6 ps at SS and -75.4 ps at FF
    4_1_cts: wns -11.4 ps, tns -12.4 ps, hold 9.0 ps at SS and -20.1 ps at FF
    5_1_grt: wns -19.6 ps, tns -52.6 ps, hold -3.9 ps at SS and -55.8 ps at FF
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 03:21:17, elapsed time = 00:53:34, memory = 17710.34 (MB), peak = 20435.95 (MB)
    6_final: wns -16.4 ps, tns -50.4 ps, hold -20.9 ps at SS and -59.0 ps at FF

The tree put in 12,159 hold buffers in two passes (12,143 and 16). Global
route had no overflow (M2 23.9%, M3 22.0%, M4 30.6%, M6 22.3%, M7 1.9%
used). Detailed route left one violation after its 64 passes, an M3 spacing
between VSS and ``net14202`` at (196.596, 165.797) um, at the corner of
``u_slice0``. The worst hold misses on the router's extraction are scan
inputs of the ingress registers (-59.0 ps at FF, from ``u_feeder.slot_header``),
``u_feeder`` into ``u_recon`` (-56.6 ps) and the coefficient inputs into the
ingress registers (-27.6 ps). The worst setup path is -16.4 ps.
``scripts/vt_share.py`` on the final netlist passes: SLVT 1.9%, every flop
and all 3,421 clock cells RVT. The floorplan check on the routed database
(``scripts/check_floorplan_top.py``) passes. ``runs/top_routed.png`` is this
layout.

Sign-off and flat timing on run 10's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_top.toml -D slice_views=<run 10 views> -D
top_build=<this build> --record -j 8`` ran every check but drc in 56
minutes, and drc in a run of its own beside it (``--only drc -j 2``).
Twenty-two checks pass, among them equiv, bench, coverage, gatesim on both
netlists, crossings, grid, lvs, macros, power, mutants (29 of 30, 17 of 20
in control), parasitics, corners, sdc, constrained and exceptions. The
verdict was SIGNOFF FAIL::

    fail setup/func/SS: -0.016437 ns (at least 0), u_feeder.read_done[1]$_SDFF_PN0_/QN to u_feeder.g_bus[0].u_port.out_data[233]$_DFF_P_/D; 7 of 28722 endpoints miss
    fail hold/func/SS: -0.020879 ns (at least 0), u_feeder.slot_header[4][7]$_DFFE_PP_/QN to u_ingress.load_data[12]$_DFF_P_/SI; 8 of 28717 endpoints miss
    fail hold/func/FF: -0.058996 ns (at least 0), u_feeder.read_slice[3]$_DFF_P_/QN to u_ingress.load_data[252]$_DFF_P_/SI; 343 of 28717 endpoints miss
    fail slew/func/SS: 171 pins over; worst wire27157/A 0.5811 ns (at most 0.32), wire27208/A 0.5353 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.12724 ns (at most 0.0561), u_ingress.load_data[12]$_DFF_P_/CLK at 0.9444, mean 0.8172; 256 of 824 port registers over
    fail drop/VSS: 1.6436 % (at most 1.6), 11.5 mV at u_decision.u_declog.u_macro (450.026, 191.184)
    fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net14202 at 196.605 165.804 um
    fail lfnst_slice: no run of its own has judged this GDS; see 'signoff help levels'

Against run 9's views the boundary hold misses read through the views are
gone, and what is left of hold lies inside the top (scan inputs, feeder to
recon, coefficient inputs). The port skew is new: run 9's sign-off had not
reached the clocks check. The ingress port registers sit behind the beat
clock gate and arrive 127 ps after the mean at SS. ``runs/signoff.csv`` holds
the run's 15 figures (power 20.4 mW, an estimate on the typical-only SRAM
and slice views).

``scripts/flat_timing.py`` read the top's final netlist and SPEF (from the
router's extraction, ``make top-final-timing``) with each slice from run 10's
netlist and SPEF, in 29 minutes:

=========  ================================  ==============  ======================
corner     setup WNS                         hold WNS        boundary setup / hold
=========  ================================  ==============  ======================
SS func    -31.1 ps (437, in the slices)     -34.9 ps (233)  +57.0 / -22.8 ps
SS shift   +169.3 ps                         -32.2 ps (3)    +7,101 / +4.1 ps
TT func    +162.2 ps                         -45.8 ps (182)  +355.4 / -11.1 ps
TT shift   +287.5 ps                         +8.1 ps         +7,244 / +11.5 ps
FF func    not timed                         -59.0 ps (310)  hold -11.0 ps
FF shift   not timed                         -11.0 ps (3)    hold -11.0 ps
=========  ================================  ==============  ======================

Flat, the boundary now misses hold by up to 22.8 ps at SS, from
``u_slice0``'s ``lvl_data`` registers (clocked at 762.5 ps) into
``u_rate``'s capture registers (912.4 ps). The view-based sign-off reads
these paths as passing. Scan shift (``scripts/scan_shift.py``) passes on all
73 chains of at most 662 flops, with the placed top of this run and run 10's
placed slices.

drc ran again on its own at twelve workers (36 minutes), after a first run
at two workers had done 103 of its 359 windows in 47 minutes and was
stopped. It fails on one rule that stock blocks do not break::

    fail rule/V6.S.1-2-3: 61743 of 'Min. spacing between V6 : 45nm' at (67.00, 162.54) in lfnst_top, (66.93, 162.54) in lfnst_top, (66.67, 164.70) in lfnst_top and 61740 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The markers lie in the grid's via arrays. The band's stacks up to M7 (rails
M2 to M7, CU buffers M4 to M7) are cut at the default pitch, while the
slices' M6 to M7 connection already has a 78 nm cut pitch. A wider cut pitch
on those connections has not been tried. The deck ran on 359 of the die's
1,794 windows.

Post-route repair trial on slice run 10's views
-----------------------------------------------

On the routed top (``5_2_route``) in a new session, extracted with the kit's
rules, every net estimated from its global route and the SPEF read over
that:

============================  =====================  ======================
step                          before                 after
============================  =====================  ======================
extracted                     setup -16.4 ps, hold
                              -20.9 ps SS, -59.0 FF
``repair_design`` 10%         128 slew nets          188 buffers, 12 resized
setup, 25 ps margin           -16.4 ps               +25.1 ps, 44 resized
hold, 10 ps margin            1,287 endpoints        +10.0 ps, 163 buffers
============================  =====================  ======================

The hold pass, which did not finish a report line in 33 minutes on
global-route parasitics, took a few minutes on the extracted wires. The
detailed router in the same new session took up the whole top again::

    Completing 10% with 538763 violations.
    Completing 20% with 945377 violations.

against 4,291 at 20% in the top's own full route, and was stopped. The
repair now runs in the router's session (aa9aa85).

Bump sites
~~~~~~~~~~

The committed bump list was made for the 417.960 x 348.300 um die of an
earlier floorplan, so the east 72 um and north 62 um of the current die had
no feed point, and the VSS drop of 1.644% at ``u_declog`` was 69 um from the
nearest VSS point. The list was generated again from the top grid of this
run (71 VDD and 71 VSS bumps, 213 points each), and ``make signoff`` now
fails when the list and the grid of the build differ.

The top's analysis also drew no power for the slices (0 mW each in
``power/instances.tsv``), because the slice's own run, whose power a
hardened block takes by default, did not match the slice's RTL. With each
slice given its run-10 power of 38.7 mW in a trial configuration
(``power.macro_mw``), on run 10's grid and the old bump list, the top drew
175.2 mW and the drop failed on both rails::

    fail drop/VDD: 2.0684 % (at most 1.6), 14.5 mV at u_slice1 (304.922, 305.187)
    fail drop/VSS: 1.7143 % (at most 1.6), 12 mV at u_slice0 (98.28, 307.503)

Run on slice run 12's views
---------------------------

The top's RTL is 6161701 (ingress beat registers without the clock gate),
with the grid's 0.078 um cut pitch up to M7, M7 at 5.4 um over the slices,
the bump list made from the current grid, and the post-route repair in the
router's session. The die is unchanged at 459.432 x 382.860 um, since the
slice outline is held.

=========================  =====================  =====================
stage                      slice run 10's views   slice run 12's views
=========================  =====================  =====================
placement                  not recorded           +57.4 ps
clock tree                 not recorded           -19.9 ps, hold -25.8 ps FF
global route               not recorded           -23.1 ps, hold -31.2 ps FF
routed, extracted          -16.4 ps, hold -59.0   -29.0 ps, hold -33.1 ps FF
                           ps FF (final)          (before the repair)
final, router extraction   -16.4 ps               -42.9 ps, hold -4.3 ps FF
router violations          1                      0 and 0
detailed route             54 min (4 threads)     36 min, then 26 min
=========================  =====================  =====================

The tree stage's balance and the slice balance read::

    gated balance, pass 1: 57 groups delayed, group means 630.2 to 665.2 ps
    slice insertion 378.0 ps, slices at 329.5 ps, registers at 647.9 ps
    slice balance: 2 delay buffers, registers at 713.9 ps, slices at 701.0 ps

The repair on the extracted wires went as it did in the trial: 154 buffers
on 114 slew nets, setup to +25.1 ps on its estimate with 86 resized cells,
and 428 hold buffers to +10.0 ps at FF. Its change list holds 4,295
instances: 2,449 added, 84 resized and 1,762 that kept their cell but moved.
The move of unchanged cells was not looked into; the stage locks only
cells in the PLACED state.

The final timing misses setup by 42.9 ps at SS, on ``recon_ready`` into the
enable of the recon skid's clock gate, and by 12.4 ps on ``rate_ready`` into
the rate stage's output gate. Both paths now carry hold buffers from the
repair (``hold28565`` and ``hold28566`` on ``recon_ready``): the hold pass
runs after the setup pass with leave to break setup, and the gate's clock
pin is 240 ps ahead of the port registers' mean, so the port's budget leaves
the enable little room. The stage must repair setup again after hold, with
hold held, and this was not rerun. Hold at FF misses by 4.3 ps on a scan
input of ``u_ingress.load_data``. ``scripts/vt_share.py`` passes (SLVT
3.7%, every flop and all 3,534 clock cells RVT), the committed bump list
matches this run's grid, and ``make check-route-top`` passes.

Sign-off on slice run 12's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_top.toml`` with every group but drc (``-j 8``),
with drc in a run of its own at six workers, beside flat timing and scan
shift. At this commit the run had passed lock, size, structure, equiv,
design, bench, coverage, gatesim, rtl, lvs, mutants, placement, crossings,
parasitics, corners, grid, exceptions, constrained, sdc and power, and was
still in ir, routing and levels. Drc, in its run of its own, passes on its
359 windows (no V6 spacing marker; 428,821 markers lie in 18 rules that
stock blocks break too and are not judged), and failed only on its stale
pending row, which is removed. The open checks so far::

    fail setup/func/SS: -0.044737 ns (at least 0), recon_ready to u_recon.u_skid_gate.u_icg/ENA; 5 of 28721 endpoints miss
    fail hold/func/FF: -0.004253 ns (at least 0), u_ingress.load_data[10]$_DFF_P_/QN to u_ingress.load_data[9]$_DFF_P_/SI; 6 of 28716 endpoints miss
    fail slew/func/SS: 36 pins over; worst wire30478/A 0.5508 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.11853 ns (at most 0.0561), u_ingress.load_data[106]$_DFF_P_/CLK at 0.8735, mean 0.755; 169 of 824 port registers over

Port skew went from 127.2 to 118.5 ps and from 256 to 169 registers over,
so the beat clock gate, which 6161701 took out, was only part of the cause:
the ingress registers at the west edge are still the latest on the routed
clock wires. The V6 spacing markers (61,743 on slice run 10's views) are
gone with the 0.078 um cut pitch.

The power check drew 0 mW for each slice again, although the slice's own
run under ``build/signoff`` is a PASS on the same GDS, so the ir figure of
this run will not count the slices' load. The configuration now gives each
slice copy 38.8 mW, the slice's sign-off power of run 12.

Flat timing (``make flat-timing``)::

    SS func: setup wns -32.0 ps, 4 failing, hold wns -2.7 ps, boundary setup -14.1 ps (top to u_slice3), boundary hold -2.7 ps (u_slice1 to top)
    TT func: setup wns 123.6 ps, hold wns 3.2 ps
    FLAT TIMING FAIL: SS func setup -32.0 ps; SS func hold -2.7 ps; SS shift hold -2.7 ps; FF func hold -4.3 ps; FF shift hold -4.3 ps

so the boundary hold went from -22.8 to -2.7 ps at SS with the post-route
hold repair on the views. Scan shift passes on all 73 chains
(``SCAN-SHIFT PASS: 73 chains of at most 663 flops``).

Second run on slice run 12's views
----------------------------------

The same views and RTL as the run above, with two changes to the top's
stages (the ingress tree and the post-route rounds), each aimed at a miss of
that run's sign-off.

Port skew: the ingress strip's own tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress port registers (``u_ingress.load_data``, 256 flops along the west
edge) came out up to 118.5 ps after the registers' mean in sign-off. The
tree stage's estimate showed the same: the builder reached them through
leaf-level wires of about 100 um from level-4 buffers in the band
(``clkbuf_4_2__f_clk_core_regs`` at x = 138.7 um for leaves at x = 30 to
41 um), and had them 29 to 134 ps after the rest, leaf by leaf. The skew was
already in the tree, so routing was not the cause.

Three ways were tried at the tree stage, each judged on the estimate by the
port registers beyond the 56.1 ps window:

=====================================================  =================================
try                                                    port registers beyond 56.1 ps
=====================================================  =================================
tree as built                                          138 of 832
late leaves moved onto earlier tree nets by estimate   212 (the quadratic wire estimate
                                                       misjudged the 70 to 100 um taps)
strip on a buffer ahead of the builder                 no tree built (CTS-0105)
strip given its own tree after the builder, tapped     4, all port clock gates; every
where it meets the register tree's mean                flop within 40 ps
=====================================================  =================================

The kept version builds the strip a tree of its own once the builder is
done (a root at the strip's centroid, one BUFx8 leaf for each 24 flops in
x order), tries the twelve nearest tree nets below the trunk as its tap and
keeps the one that brings the strip closest to the register tree's mean.
The balance then moves the strip with that tree. Two faults on the way are
noted in ``flow/top/cts.tcl``: balanced against the latest gated group, the
strip took its tree's delay on top and ran away, and a memory taken onto a
trunk net (``clknet_1_0_1`` at 125.9 um) moved half the tree. Trunk nets
are now no taps for either.

::

    ingress branch: 256 registers on 11 leaves, 43 cells of the old leaves removed
    ingress root on clknet_3_0_0_clk_core_regs: strip at 555.7 ps
    gated balance, pass 1: 57 groups delayed, group means 630.2 to 665.2 ps
    port registers, tree: 832, worst 194.9 ps from the mean of 765.5 ps, 4 beyond 56.1 ps (u_rate 2 u_recon 2)

The four are the clock gates of the recon and rate ports, whose pins sit
ahead of their registers by design.

Static drop with the slices in the load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ir check now gives each slice copy its 38.8 mW (``macro_mw`` in
``signoff/lfnst_top.toml``). On the routed top of the run above (same grid
as this run, M7 at 5.4 um over the slices), ``signoff run --only ir`` read::

    fail drop/VDD: 1.7206 % (at most 1.6), 12 mV at u_slice0 (98.282, 305.187)
    VSS: 1.38 %

The worst node is the middle of the slice. The analysis draws a block's
power at the midpoint of each of its supply pin shapes, and each of the
slice's VDD pins is an M6 strap 192 um long. The current file shows the
load converging on the column x = 98.28 um along every strap (1.4 to
1.8 mA in the last M6 segment of each of the 28 straps). The top's own
cells next to the slices sit at 0.697 V or better, and the worst node
outside the slices is u_declog at 1.106% (VDD) and 0.813% (VSS).

Two trials of the same check on the same layout, each in a run folder of
its own:

=================================================  =========  =========
trial                                              VDD        VSS
=================================================  =========  =========
as built (3 feed points along the strap under      1.72%      1.38%
each bump pad)
5 feed points under each pad                       1.69%      1.35%
slice abstract with its supply straps cut into     1.11%      0.82%
5.4 um pieces, top rebuilt from the DEF
=================================================  =========  =========

So the bump model is not the cause, and with the slice's load spread along
its straps the top is within its 1.6% share. The cut abstract is not taken
into the flow: the top's floorplan and grid stages run on it in a scratch
folder put 4 x 5 via arrays in place of 4 x 7 on the
VSS straps over the slices where an M7 strap crosses a cut, so it changes
the layout as well as the analysis. The row stays open until the abstract's
supply pins are cut away from the M7 straps' landings or the grid is made
strong enough for the lumped load.

Post-route repair in rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now repairs setup again after the hold pass (without removing
buffers) and hold once more without leave to break setup, and it extracts
the routed result in the router's session. Where setup, hold or slew still
miss on those wires, it runs a second round. A trial that put back, before
legalization, every cell that the resizer had moved (2,297 cells in the
first round) stopped the stage with DPL-0033 (593 overlaps): the resizer
moves neighbours to make room for its buffers, and with the neighbours back
the buffers have nowhere to go. That trial cost the first detailed route,
and the stage no longer tries it.

=================================  ==============  ==============  =========
point                              setup (SS)      hold (FF)       slew pins
=================================  ==============  ==============  =========
routed, extracted, before repair   -28.2 ps        -36.0 ps        not read
round 1 repair, on its estimate    -13.1 ps        +10.0 ps        0
round 1 routed, extracted          -26.1 ps        -14.6 ps        28
round 2 repair, on its estimate    -23.7 ps        +10.0 ps        0
=================================  ==============  ==============  =========

Round 1 changed 4,951 instances: 2,603 added (2,434 hold buffers), 51
resized and 2,297 moved by the resizer's own legalization; 8,076 nets were
routed again. Round 2 routed 828 changed nets again. The setup miss is on ``rate_ready``
into the enables of the rate stage's two port clock gates::

    rate_ready (in)                 1391.9
    hold27354/Y (BUFx12f_ASAP7_75t_SL) ... hold27355/Y      1440.4
    rebuffer29515/Y (BUFx24_ASAP7_75t_SL)                   1490.1
    _37994_/Y (NOR2x2_ASAP7_75t_SL)                         1547.6
    u_rate.u_out_gate.u_icg/ENA                             1583.0
    u_rate.u_out_gate.u_icg/CLK     533.2 ps after the edge, 275.6 ps ahead of the port's reference register
    slack                                                    -26.1

The gate's clock pin is 275.6 ps ahead of the register that the port's
budget counts from, since the gate's 204 registers hang below it on a tree
of their own. The port's trunk also feeds port registers that need hold
delay at FF, and the hold buffers sit ahead of the fanout, so neither pass
can take them off the gate's path. Repair cannot close this: the enable
needs either the hold delay on the registers' branch alone or a gate whose
pin is clocked nearer its registers.

Sign-off of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_top.toml`` with every group but drc (``-j 6``),
and drc in a run of its own (``-j 4``), beside flat timing, the hand-off of
the base views and a CI run in a clone. Hold now passes at SS, TT and FF in
both modes. The open checks::

    fail setup/func/SS: -0.028045 ns (at least 0), rate_ready to u_rate.u_skid_gate.u_icg/ENA; 2 of 28721 endpoints miss
    fail slew/func/SS: 30 pins over; worst wire29801/A 0.5571 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.090597 ns (at most 0.0561), u_ingress.load_data[4]$_DFF_P_/CLK at 0.8443, mean 0.7537; 263 of 824 port registers over
    fail slew/func/TT: 82.178 ps (at most 60), u_ingress.load_data[4]$_DFF_P_/CLK; 8 of 13138 pins over
    fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 154.323 um, ...
    fail drop/VDD: 1.7204 % (at most 1.6), 12 mV at u_slice0 (98.282, 305.187)

- Setup: the post-route passes cannot take the hold buffers off the gate's
  path (see Post-route repair in rounds).
- Slew: ``wire29801`` stands at (5.076, 153.900) um, at the band's edge just
  above S2, and takes ``scan_in[30]`` straight from its pin on the south
  edge, 150 um of M7 across S2 where no buffer can stand. The other pins are
  the same kind of net and the ``scan_in`` ports of those chains.
- Port skew: worst 118.5 to 90.6 ps, but 169 to 263 registers over. The tree
  stage's estimate had every port flop within 40 ps of the mean, so the
  strip's routed leaves (24 flops each over up to 45 um, on M2 and M3) are
  much slower than the M5 estimate of the builder's own trees. This was not
  looked into further.
- lvs: the database was written after the extraction that follows the last
  detailed route, and extraction drops the router's patches (91,595 RECT
  statements in ``5_2_route``'s DEF, 1,041 after ``extract_parasitics`` on it
  in a scratch session). 9830148 writes the database first; not yet run.
- ir: as on the first run, the middle of a slice (see Static drop with the
  slices in the load).
- routing: 43,837 markers of the router's own rules on the final layout
  (30,990 Min_Area on M2, 2,918 Corner_Spacing on M3), where each of the
  three routes ended with 0. These are the same lost patches.
- levels: the check finds no run of the slice's own that judged the GDS that
  the top reads, although that file is byte-identical to run 12's
  ``final.gds``, whose run under ``build/signoff/lfnst_slice`` is a PASS. Not
  looked into.
- record: hold and power had moved from the committed figures (hold
  -0.059 to +0.004 ns, power 20.4 to 176.1 mW now that the slices count).
  ``runs/signoff.csv`` now holds this run's figures.

The run ended ``SIGNOFF FAIL lfnst_top (not signed off): 21 passed; failed:
lvs, record; open: routing, ir, slack, clocks, electrical, levels``. Drc, in
a run of its own on the same 359 windows on which the first run passed,
fails with the marks of the lost patches::

    fail rule/V1.M2.EN.2: 44265 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    fail rule/M3.S.6: 2389 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail rule/M2.S.6: 224, M4.S.2: 12, V1.S.3: 9

Flat timing (``make flat-timing``)::

    SS func: setup wns -18.8 ps, tns -30.0 ps, 2 failing, hold wns -3.7 ps, 1 failing, boundary setup 5.3 ps (top to u_slice3), boundary hold -3.7 ps (u_slice3 to top)
    FF func: hold wns -1.2 ps, 4 failing, boundary hold -1.2 ps (top to u_slice2)
    FLAT TIMING FAIL: SS func setup -18.8 ps; SS func hold -3.7 ps; SS shift hold -3.7 ps; FF func hold -1.2 ps

Boundary setup went from -14.1 to +5.3 ps. ``scripts/vt_share.py`` passes
(SLVT 3.6%, every flop and all 3,503 clock cells RVT) and ``make
check-route-top`` passes. The placement is that of the first run, so the
scan shift result on 73 chains stands.
