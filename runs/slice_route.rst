Slice clock tree, routing and GDS
=================================

``make slice-final`` takes the placed slice through our own stages after
placement: clock tree with setup and hold repair (``4_1_cts``), global route
with electrical, setup and hold repair (``5_1_grt``), detailed route
(``5_2_route``), filler (``6_1_fill``), the final database with its netlist
and SPEF (``final``), the GDS, and the slow, typical and fast views with the
abstract and GDS for the top. Each stage saves its database in the build
folder. From the tree on, every session holds SS for setup and FF for hold,
and the figures below are from those sessions in functional mode
(``scan_en`` held at 0), with 5% OCV, 34 ps of setup and 8 ps of hold
uncertainty.

This run started from run 6 of ``slice_place`` (the RTL of 92c7418 with the
twelve chains of ceb1526, at b8b79df), with the stage scripts of this
record. The slice RTL has since been re-pipelined (1cec342 to 3a15d6a), so
the layout below is not the current RTL.

Stages
------

Clock tree
~~~~~~~~~~

The tree is built at SS with ``BUFx12_ASAP7_75t_R`` only, and clock wires
are estimated on M5 (19 ohm/um instead of the platform's 51). Before the tree
the four memory clock pins are taken off ``clk_core``, because the builder
would otherwise give them a macro tree of their own clocked well ahead of the
registers. Each is hung afterwards on the leaf net of the nearest register on
an ungated branch::

    memory clock: u_fetch.u_kern1.u_macro on clknet_leaf_117_clk_core_regs, 24.1 um from its register
    memory clock: u_fetch.u_kern2.u_macro on clknet_leaf_314_clk_core_regs, 26.3 um from its register
    memory clock: u_winners.g_memory\[0\].g_h.u_win_h.u_macro on clknet_leaf_510_clk_core_regs, 2.9 um from its register
    memory clock: u_winners.g_memory\[1\].g_v.u_win_v.u_macro on clknet_leaf_491_clk_core_regs, 3.0 um from its register

The tree has 969 buffers, the branches behind the 13 clock gates included,
and the builder balances the gated branches against the free ones. This
OpenROAD reports ``-balance_levels`` as obsolete (CTS-0132). The latest register clock pin sees
434.5 ps of insertion at SS.

The SDC is read again once the tree exists (``clock_tree_built``), so that
the port budgets count from the registers' mean arrival. Setup repair chases
the worst path only, as at placement. Hold is repaired with a 6 ps margin at
both corners with ``scan_en`` free, so that shift paths are mended in the
same pass, and with setup misses allowed, since setup is already missed.

The FF cell libraries carry XOR, XNOR and half-adder arcs that the SS ones
lack (STA-1111 at load). With both corners in one session those arcs are
matched to the SS cell, so FF hold through such cells is approximate here
and is judged only by sign-off, one corner a session.

Global route
~~~~~~~~~~~~

The first global route warned of ``scan_en``::

    [WARNING GRT-0281] Net scan_en has a large fanout of 8071 terminals.

``scan_en`` is held by case analysis in both modes, so ``buffer_ports`` and
``repair_design`` had left it alone, and the port drove all 8,070 SE pins.
With the case lifted, the timer read 9.7 pF against a 92 fF limit and 79 ns
of slew. The stage now gives it a port buffer and a tree (152 buffers)
before routing, with the case lifted for that repair only.

Signals route on M2 to M6 and the tree on M4 to M6, with the platform's 0.25
adjustment. The route stops with an error while any overflow remains, so
detailed routing never starts on a congested plan. It ended with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              662318        321183           48.49%             0 /  0 /  0
    M3              889618        363884           40.90%             0 /  0 /  0
    M4              680433        209677           30.82%             0 /  0 /  0
    M5              698690        107517           15.39%             0 /  0 /  0
    M6              486710         93582           19.23%             0 /  0 /  0
    Total          3417769       1095843           32.06%             0 /  0 /  0

The technology LEF has no antenna rules and the kit no diode, so
``check_antennas`` finds nothing and no repair is possible.

Detailed route
~~~~~~~~~~~~~~

The router runs at a fixed six threads, because its result follows the
thread count. It converged in eight passes with no violation left::

    [INFO DRT-0199]   Number of violations = 31631.
    [INFO DRT-0199]   Number of violations = 5136.
    [INFO DRT-0199]   Number of violations = 3779.
    [INFO DRT-0199]   Number of violations = 91.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:59:35, elapsed time = 01:14:26, memory = 25581.55 (MB), peak = 29672.98 (MB)

The first two passes took 43 minutes of the 74. The peak of 29.7 GB is
most of what this machine has free beside other runs.

The first filler run stopped on ``[ERROR DPL-0050] No fillers found for
LVTN``: the placer fills each gap with the flavour of its neighbours, so the
stage now names the plain fillers in all three flavours (367,851 placed).
Decap cells are left out, because their M1 shapes can break spacing to wires
routed before them. The GDS is streamed by the flow's own script with the
memories as empty cells (``GDS_ALLOW_EMPTY``), as the flow does, since the
kit ships no layout for them.

Figures
-------

Slack is the worst at SS for setup and at each corner for hold, in the flow's
own sessions. Parasitics are the placement estimate through the tree, global
routes at ``5_1_grt``, and OpenRCX after routing.

==================  ==============  ========  =========  =======  =======  ==========  =======
stage               parasitics      WNS (ps)  TNS (ns)   hold SS  hold FF  area (um2)  minutes
==================  ==============  ========  =========  =======  =======  ==========  =======
3_3_place (run 6)   placement       -248.8    -136.3     +14.1    +3.5     16,926      -
4_1_cts, tree only  placement       -297.3    -177.7     -51.4    -32.0    17,214      -
4_1_cts             placement       -276.3    -152.9     +9.0     +6.0     17,344      19
5_1_grt, first      global routes   -331.8    -217.9     +11.3    -1.9     17,399      -
5_1_grt             global routes   -317.0    -216.6     +12.4    +6.0     17,409      16
5_2_route           -               -         -          -        -        17,409      79
final               OpenRCX         -301.6    -178.1     +0.8     -5.5     17,409      3
==================  ==============  ========  =========  =======  =======  ==========  =======

Placement's hold at FF was read in the two-corner session before the tree.
Filler took under two minutes and the GDS seconds, so the chain from the
placed database to GDS took about two hours of stage time at four threads
(six in detailed route).

The tree costs 49 ps of WNS, since the gated branches make the latest
register clock pin 434.5 ps from the port at SS. Worst-path repair gains
21 ps after the tree and 15 ps at global route, and the routed and extracted
slack is 15 ps better than the global-route estimate. The worst path is the
same throughout, in the cost unit's quantizer term stage
(``u_cost.u_lane.dequant_b`` to ``u_cost.u_lane.term``).

Hold was repaired to a 6 ps margin on global-route parasitics, and 1,801
hold buffers went in (1,688 after the tree, 113 at global route). Extraction
took 11.5 ps of that margin at FF, so the final database misses hold by up
to 5.5 ps there, on short paths into the output stage and from the
``strip_data`` inputs::

    -5.5  u_winners.held_cu[10]$_DFFE_PP_ -> u_output.rec_strip[0]$_DFF_P_
    -5.3  u_output.slot_info[28]$_DFFE_PP_ -> u_output.rec_cu[2]$_DFF_P_
    -5.0  strip_data[134] (input port) -> beat_data[134]$_SDFF_PN0_

A hold round on the extracted database (``read_spef`` per corner, hold
repair, incremental global and detailed route) or a margin nearer 15 ps at
global route should close these; neither was run.

Sign-off
--------

``signoff run signoff/lfnst_slice.toml -D slice=build/slice-be/flow-slice``
reads this build's netlist, final database and GDS. The function checks were
run first on their own (``--only lock,design,bench,coverage,mutants,size``)
while the router ran, at c59c491:

======== ======  ==============================================================
check    result  figure
======== ======  ==============================================================
lock     PASS    2 of 2 items
size     PASS    90,388 synthesized cells
design   PASS    14 of 14 items
bench    FAIL    run test=aborts: latency 67 above 66 on the RTL of that commit
coverage ERROR   the same bench run
mutants  ERROR   the same bench run
======== ======  ==============================================================

These judge the RTL and the bench, not this layout. The whole run was
started on the final database once the views were written, and by this
record's writing (25 minutes in) these checks had reported:

=========== ======  ==========================================================
check       result  figure or cause
=========== ======  ==========================================================
lock        PASS    2 of 2 items
size        PASS
design      PASS    14 of 14 items
bench       PASS    15 of 15 items, on the RTL of 0e12dc2
coverage    PASS    5 of 5 items
frozen      N/A     nothing is frozen
placement   PASS    legal, taps within reach
grid        PASS    VDD and VSS each in one piece
antenna     PASS    the kit has no antenna rules
crossings   PASS
lvs         PASS    metal traced to every pin; memories as black boxes
equiv       PASS    compared with ``scan_en`` at 0
macros      PASS
parasitics  PASS
corners     PASS    one set of RC rules at the slow and the fast corner
structure   OPEN    10 constant outputs, ``dec_total[47:38]``
electrical  OPEN    11 pins over 320 ps of slew, worst ``scan_out_buffer7/A`` at 403 ps
slack       OPEN    setup -301.6 ps at SS; hold -2.3 ps at SS, -0.6 ps at TT, -6.5 ps at FF
rebuilt     PASS    no view is listed
exceptions  PASS    3 of 3 items
constrained PASS    19 of 19 items
sdc         PASS    20 of 20 items
clocks      PASS
ir          PASS
=========== ======  ==========================================================

Setup at SS agrees with the flow's final session to 0.1 ps. Hold at FF is
1 ps worse than the flow read, and 46 endpoints miss there against the
flow's three worst, on the same ``strip_data`` inputs and output stage
registers. The interface note fixes ``dec_total[47:38]`` at zero, so those
outputs are now listed as allowed constants, and ``--only structure`` then
passed. Placement, grid, antenna, crossings, lvs, equiv, macros, parasitics,
corners, clocks, ir and rebuilt failed in this run only on their pending rows, which
said that no routed slice existed yet; those rows were removed.
Gate simulation, rtl, mutants, routing, power, drc, levels, goals, faults
and record had not reported 25 minutes in.

Not done
--------

- Setup is missed by 301.6 ps at SS. The RTL is being re-pipelined, so no
  effort went into setup beyond the worst path at each stage.
- Hold is missed by up to 5.5 ps at FF after extraction; no hold round was
  run on the extracted database.
- The layout is of the RTL before 1cec342, so the logic checks against the
  RTL do not judge the current RTL.
- ``make slice-final`` ran the stages from detailed route on (with
  ``-o 5_1_grt.odb``, since the RTL stamps had moved on). The tree and
  global-route stages were run by their scripts directly, as committed. No
  rebuild from synthesis was done.
- ``scan_en`` is buffered only from global route on, so the tree stage's
  own report still shows its slew.
- The quick flow's views from placement (``PLACE_QUICK=1``) were checked with
  ``make -n`` only.

Run 7: the re-pipelined slice
-----------------------------

The same stages took run 7 of ``slice_place`` (the RTL of c997056, placed at
-2.1 ps) to GDS and views. The tree and global route ran through make from
run 7's placement; detailed route ran once more after the first attempt was
stopped by the kernel's out-of-memory killer at 70% of its first pass, while
another routing and a sign-off run shared the machine. The lane select was
then rewritten as a procedural loop (3c9678d, same logic), so a make from
the current checkout would synthesize again. From the stage logs::

    4_1_cts_tree: wns -67.1 ps, tns -7553.5 ps, hold -48.9 ps at SS and -29.2 ps at FF
    4_1_cts: wns -18.4 ps, tns -115.8 ps, hold 14.2 ps at SS and 6.0 ps at FF
    5_1_grt_first: wns -162.0 ps, tns -35864.1 ps, hold -20.7 ps at SS and -51.8 ps at FF
    5_1_grt: wns -145.0 ps, tns -26937.8 ps, hold 12.1 ps at SS and 3.2 ps at FF
    [INFO DRT-0199]   Number of violations = 0.
    5_2_route: 0 antenna violations
    [INFO DPL-0001] Placed 384457 filler instances.
    final: wns -187.0 ps, tns -24950.0 ps, hold 16.4 ps at SS and -1.9 ps at FF

=======================  ============  ============
figure                   run 6         run 7
=======================  ============  ============
placed WNS               -248.8 ps     -2.1 ps
after the tree           -276.3 ps     -18.4 ps
global route             -317.0 ps     -145.0 ps
final, extracted         -301.6 ps     -187.0 ps
final TNS                -178.1 ns     -25.0 ns
hold at FF, final        -5.5 ps       -1.9 ps
router violations        0             0
detailed route           79 min        70 min
=======================  ============  ============

Every one of the 20 worst paths of the final report starts at the
``rec_ready`` input and ends at the enable of the 256 ``u_output.rec_data``
registers. Once the tree exists the input's budget counts from the
registers' mean clock arrival (407.9 ps), and the ready then fans out to
every recon data register through its hold select, which costs about 700 ps
of buffering. The slice's ``rec_ready`` must reach only a port register and a
skid entry, as the top's ``recon_ready`` already does. The next worst
groups are the output stage's write data into the winner memories, the cost
unit's kernel tag and the column products into the inverse accumulators.
``slice_routed.png`` is this layout.

Sign-off on run 7
~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_slice.toml -D slice=<run 7 build> -j 4`` on the
final database and GDS of run 7, against the RTL of 3c9678d. These checks
pass: lock, size, structure, placement, design, crossings, equiv, grid, lvs
(ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cell
pins), parasitics, corners, bench (through the top's bench, all four slices),
macros, power, exceptions, constrained, sdc, coverage, routing, rtl, gatesim
and drc. They failed in this run only on pending rows that said that no
routed slice existed, and those rows were removed. The misses::

    fail setup/func/SS: -0.18717 ns (at least 0), rec_ready to u_output.rec_data[28]$_DFF_P_/D; 512 of 16720 endpoints miss, by 24.99 ns in all
    fail hold/func/FF: -0.001915 ns (at least 0), u_output.write_data[30]$_DFF_P_/QN to u_winners.g_memory[0].g_h.u_win_h.u_macro/wd_in[30]; 7 of 16720 endpoints miss
    fail slew/func/SS: 59 pins over; worst _113769_/B 0.3439 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.065609 ns (at most 0.0561), u_output.split_total[69]$_SDFFE_PP0P_/CLK at 0.447, mean 0.3814; 103 of 1421 port registers over
    fail drop/VDD: 0.63943 % (at most 0.4), 4.48 mV at clkbuf_6_36__f_clk_core_regs (121.068, 46.17)

Mutants passed on the slice's own draw, with four survivors (a cost unit
level-valid flag stuck at 1, ``pass_final[1]`` stuck at 0 in the decision, the
output stage's ``rec_free`` term, and a constant in the sequencer's squash
condition) that still need better tests. Levels, goals and faults had nothing
to judge. ``runs/signoff.csv`` does not exist yet, so record is open. The
verdict was SIGNOFF FAIL, which the removal of the stale rows turns into
open items for slack, electrical, clocks, ir and record.

Run 9: registered recon ready, thirteen chains
----------------------------------------------

Run 9 of ``slice_place`` (RTL of 57a6e67) went through the same stages with
four changes, each from a miss of the run 7 sign-off:

- ``rec_ready`` reaches only the port and skid registers (d87e2d7).
- The core M5 straps are 2.7 um apart instead of 5.4 um (VDD drop 0.639%).
- Slew and load are repaired at global route with a 20% margin, before and
  after timing repair (59 pins over 320 ps after extraction).
- Hold is repaired to a 12 ps margin instead of 6 ps (-1.9 ps at FF after
  extraction).

The stage lines::

    4_1_cts_tree: wns -53.5 ps, tns -6442.8 ps, hold -54.0 ps at SS and -38.0 ps at FF
    4_1_cts: wns -21.5 ps, tns -71.6 ps, hold 21.0 ps at SS and 12.0 ps at FF
    5_1_grt_first: wns -104.6 ps, tns -27685.3 ps, hold -10.9 ps at SS and -15.4 ps at FF
    5_1_grt: wns -51.6 ps, tns -11253.8 ps, hold 26.9 ps at SS and 3.2 ps at FF
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:44:01, elapsed time = 01:00:49, memory = 24386.25 (MB), peak = 28225.30 (MB)
    [INFO DPL-0001] Placed 379390 filler instances.
    final: wns -70.7 ps, tns -19740.1 ps, hold 20.2 ps at SS and 0.9 ps at FF

Global route ended with no overflow (M2 46.5%, M3 42.6%, M4 28.2%, M5 17.4%,
M6 16.1% used). The tree and global route put in 3,806 hold buffers (2,609
and 1,197).

=======================  ============  ============
figure                   run 7         run 9
=======================  ============  ============
placed WNS               -2.1 ps       -4.0 ps
after the tree           -18.4 ps      -21.5 ps
global route             -145.0 ps     -51.6 ps
final, extracted         -187.0 ps     -70.7 ps
final TNS                -25.0 ns      -19.7 ns
hold at FF, final        -1.9 ps       +0.9 ps
router violations        0             0
detailed route           70 min        61 min
die                      194.832 x     195.318 x
                         149.580 um    149.850 um
=======================  ============  ============

The recon ready paths are gone. The worst paths now fall in three groups,
each a depth in the RTL that the repair cannot remove:

    -70.7  u_output.slot_info[3] -> u_output.port_beat[205]   (beat select from the strip shape, then the skid select)
    -54.2  u_output.hold_process -> u_lanes.square_sum[13]    (output stage value select into the quantizer lanes)
    -53.9  beat_mode[4] -> u_loader.context_x[381]            (mode decode into the 1,024 context enables)

Each needs one more register stage in the RTL (the beat's slot registered a
cycle ahead, the lanes' input select registered, the mode decoded a cycle
ahead), which has not been done.

Two attempts at balancing the port registers' clocks failed and are not in
the flow. Moving a port register to a nearby leaf of its branch whose
registers arrive nearest the mean closed all 205 outliers beyond 45 ps on
the extracted run 7 database in one pass (a trial session). Done at global
route, the next parasitics estimate stopped twice (``[ERROR EST-0104]
inconsistent parasitics state``), after 12 moves. As an ECO on the routed
database, the router took up every net again rather than the 223 that had
changed (1,287,018 violations at 40% of the first pass and 33.6 GB), so that
session was stopped.

``scripts/vt_share.py`` on this run's ``final.v`` passes the SLVT share
(17.8%) and the flops (all RVT), and fails the clock cells: 383 of the tree's
1,799 cells are LVT or SLVT, all of them ``clkload`` dummy loads that timing
repair swapped.

Sign-off on run 9
~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_slice.toml -D slice=<run 9 build> --record -j 6``
took 25 minutes. Twenty-three checks pass, among them electrical (no slew
over 320 ps), clocks (port skew 44.5 ps against 56.1 ps, 0 of 1,424 port
registers over, without any balancing of our own), drc, lvs, gatesim on both
netlists, equiv, mutants (29 of 30 and 18 of 20, three survivors argued in
the verification note) and routing. Hold passes at every corner (+0.9 ps at
FF, into ``u_win_h``). The open items::

    fail setup/func/SS: -0.070714 ns (at least 0), u_output.slot_info[3]$_DFFE_PP_/QN to u_output.port_beat[205]$_DFF_P_/D; 1187 of 17267 endpoints miss, by 19.74 ns in all
    fail drop/VDD: 0.43143 % (at most 0.4), 3.02 mV at clkbuf_0_clk_core (122.958, 46.17)

The halved M5 pitch took the drop from 0.639% to 0.431%. What is left sits
at the clock root beside ``u_win_v``. ``runs/signoff.csv`` holds this run's
figures. Electrical, clocks and record failed only on their stale pending
rows, which were removed.

Run 10: three register stages routed
------------------------------------

Run 10 takes the placement of the same name in ``slice_place`` (RTL of
0b72464, whose register stages answer run 9's three path groups) from the
tree to GDS and views. The slice's flow is that of 9243f15 with three
changes from run 9's misses:

- The memories' power grid stops 1 um inside the 2 um placement halo. Run 9's
  worst VDD drop (3.0 mV) sat on the first rail above ``u_win_h`` and
  ``u_win_v``, which had no core M5 strap over it along the memory's width,
  while the rail above it dropped 0.13 mV.
- The tree's buffers and dummy loads are held from repair after the tree.
- The views read the final SPEF (see the top record: without it they carried
  no wire load).

Because the grid changed, the stages ran again from the floorplan. The RTL
differs from run 10's placement only in an assertion (96bc760), which
synthesis ignores, so the synthesized netlist was kept. The tree stage
stopped once at global route::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_output.g_hold\[0\].g_part\[2\].u_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en_buffered18638

since the hold then covered the clock gates too, whose SE pins take the scan
enable tree. The gates were left free and the run went on from the tree::

    4_1_cts_tree: wns -51.1 ps, tns -4911.7 ps, hold -48.2 ps at SS and -31.4 ps at FF
    4_1_cts: wns -18.7 ps, tns -74.2 ps, hold 20.7 ps at SS and 12.0 ps at FF
    5_1_grt_first: wns -96.3 ps, tns -24520.1 ps, hold 19.6 ps at SS and 1.3 ps at FF
    5_1_grt: wns -46.2 ps, tns -3252.3 ps, hold 30.2 ps at SS and 12.0 ps at FF
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:38:57, elapsed time = 01:10:18, memory = 26173.96 (MB), peak = 28897.95 (MB)
    [INFO DPL-0001] Placed 386437 filler instances.
    final: wns -31.1 ps, tns -1159.6 ps, hold 16.9 ps at SS and 1.2 ps at FF

Global route ended with no overflow (M2 48.3%, M3 42.9%, M4 29.1%, M5 18.2%,
M6 19.3% used). The tree and global route put in 2,920 hold buffers (2,752
and 168).

=======================  ============  ============
figure                   run 9         run 10
=======================  ============  ============
placed WNS               -4.0 ps       -3.6 ps
after the tree           -21.5 ps      -18.7 ps
global route             -51.6 ps      -46.2 ps
final, extracted         -70.7 ps      -31.1 ps
final TNS                -19.7 ns      -1.16 ns
hold at FF, final        +0.9 ps       +1.2 ps
flops                    8,434         8,598
router violations        0             0
detailed route           61 min        70 min
=======================  ============  ============

None of run 9's three groups is among the 20 worst. What is left is the
fanout of the quantization parameter register and the output stage's
running total::

    -31.1  u_output.lanes_qp[2] -> u_output.strip_total[37]        (QP scale and the strip's running total, 30 levels)
    -28.7  beat_data[64] -> u_loader.context_allowed[0]
    -26.7  u_output.slot_index[0] -> u_output.port_beat[39]
    -25.1  u_output.lanes_qp[0] -> u_lanes.product_sum_1[14]      (QP into the quantizer lanes)

The launch of ``lanes_qp`` sits 48.6 ps after the capture in the worst
path, and ``lanes_qp[2]`` drives its loads through two buffers of fanout 7
and 13.

``scripts/vt_share.py`` on this run's ``final.v``: SLVT 15.2%, every flop RVT,
and 392 of the tree's 1,785 cells in LVT or SLVT, all ``clkload``. Holding
the cells did not help, since the tree builder picks its dummy loads from
every threshold. The tree stage now sets each tree cell to its RVT twin
before holding it (6dadfb7), after this run.

Sign-off on run 10
~~~~~~~~~~~~~~~~~~

``signoff run signoff/lfnst_slice.toml -D slice=<run 10 build> --record -j 6``
took 27 minutes. Twenty-three checks pass, among them clocks, drc, lvs,
gatesim on both netlists, equiv, mutants, routing and hold (+1.5 ps at FF in
sign-off). The verdict was SIGNOFF FAIL::

    fail pins: 3542 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_6_62__f_clk_core_regs/VDD, ...
    error run: the current of clkbuf_6_62__f_clk_core_regs, clkbuf_leaf_413_clk_core_regs, clkbuf_leaf_412_clk_core_regs and 1768 more cannot be counted, since their supply pins are on no supply net
    fail slew/func/SS: 88 pins over; worst _118595_/B 0.3602 ns (at most 0.32), _118370_/B 0.3602 ns (at most 0.32)
    fail setup/func/SS: -0.031083 ns (at least 0), u_output.lanes_qp[2]$_DFFE_PP_/QN to u_output.strip_total[37]$_DFFE_PP_/D; 120 of 17595 endpoints miss, by 1.16 ns in all

The grid and ir failures come from the new hold on the tree's cells:
``global_connect`` skips a held cell, and the tree stage held them before it
tied the supplies, so the 1,771 tree cells stayed on no supply net in the
database (the rails reach them in the layout, and lvs passed). The flow now
ties the supplies before the hold (0c68ef1). Run 10's final database was
tied once by a short session outside the flow (release the held cells, run
``global_connect``, hold them again: 1,771 cells tied, no supply pin left
open), and ``signoff run --only grid,ir`` on it then passed::

    PASS  grid         7 of 7 items passed, 88 s
    PASS  ir           2 of 2 items passed, 739 s

with a VDD drop of 1.76 mV (0.251%, from 0.431% on run 9), so the memory
grid's halo closed the rail above the winner memories. The record in
``runs/signoff.csv`` is from the full run, before the tie, so it has no
drop figure.

The 88 slew pins are the loads of one net from a placement buffer (net15837,
129 pins from ``place15838``, BUFx10). Slack is as in the flow.

Post-route repair trials on run 10
----------------------------------

We tried the repair after detailed routing on run 10's routed slice
(``5_2_route``) before putting it into the flow, each time in a new session
that read the database, extracted it with the kit's rules and read the
SPEF.

A fanout bound of 32 for repair (``set_max_fanout`` after the SDC) was
meant for net15837. ``repair_design`` met it by chaining BUFx2 buffers, 31
loads each, on 338 nets, and the worst path (``strip_replay`` into the beat
port register, through the select that drives 129 loads) went from +22.4 to
-270.0 ps::

    [INFO RSZ-0035] Found 338 fanout violations.
    [INFO RSZ-0038] Inserted 484 buffers in 340 nets.
     32   22.1  139.7   78.9 1081.4 ^ fanout19591/Y (BUFx2_ASAP7_75t_L)
     32   23.4  150.4   80.3 1218.2 ^ fanout19584/Y (BUFx2_ASAP7_75t_L)
     32   24.0  153.7  106.3 1324.5 ^ fanout19583/Y (BUFx2_ASAP7_75t_L)

The bound was dropped. The slew of that net is left to the repair on the
extracted wires, which is where it fails.

Without the bound, with every net first estimated from its global route and
the extracted SPEF read over that (so that new nets have an estimate and
routed nets their extraction), the repair went as follows:

=========================  ===============  =================
step                       slack            changes
=========================  ===============  =================
extracted, before          -31.1 ps setup,  
                           +1.2 ps hold FF
``repair_design`` 10%      4 slew nets      4 buffers
setup, 25 ps margin        +6.4 ps          339 buffers, 1,090 resized
                                            (945 threshold swaps), 17 clones
hold, 12 ps margin         159 endpoints    158 buffers
=========================  ===============  =================

Setup took about 10 minutes. The detailed router, started in the same new
session on the 3,335 changed nets, went at the pace of a full route (10% of
its first pass in 8 minutes, as in run 10's own route) and was stopped. The
repair now runs in the router's own session, which keeps its state between
the two routes (aa9aa85).

Slice outline
~~~~~~~~~~~~~

The first run after this round's RTL changes (run 11) sized its outline from
the netlist as before: cells 10,825.3 um2 against 10,708.0 um2 on run 10,
which gave a die of 197.316 x 151.470 um (29,887 um2), over the frozen
die-area goal of 29,700 um2. The core is now held at its RTL-freeze size,
192.240 x 146.610 um, where this netlist starts at 53.4%. Run 11 went on as
a trial of the repair in the router's session, and run 12 is the run with
the frozen outline.

Run 12
------

Run 12 is the first slice on the RTL after the freeze's two slice changes
(95a1b58), with the core held at its freeze size, the post-route repair in
the router's session and the router at eight threads. Run 11, on the same
RTL with the outline sized from the netlist (29,887 um2), was stopped in its
first detailed route to leave memory to run 12.

=========================  ============  ============
stage                      run 10        run 12
=========================  ============  ============
placement                  -3.6 ps       -3.2 ps
clock tree                 -3.4 ps       -6.3 ps
global route               -46.2 ps      -35.8 ps
routed, extracted          -31.1 ps      -31.0 ps (TNS -4.35 ns)
after post-route repair    none          +0.5 ps, TNS 0
hold at FF, final          +1.2 ps       +9.8 ps
hold at SS, final          +16.9 ps      +29.1 ps
flops                      8,598         8,616
router violations          0             0 and 0
detailed route             70 min        64 min, then 31 min
=========================  ============  ============

The worst paths of run 10 are gone. The routed slice before the repair
missed by up to 31.0 ps on the quantizer lanes and on the beat port
registers::

    -31.0  u_loader.lanes_request[2] -> u_lanes.square_sum[30]
    -30.7  beat_width[1] -> u_loader.context_x[861]
    -29.0  beat_width[1] -> u_loader.context_x[854]

The repair on the extracted wires, with a 25 ps setup margin, ended at
+15.8 ps on its own estimate, 29 endpoints short of the margin::

    final |  0 |  992 |  230 |  14 |  58 |  +0.1% |  15.845 |  -891.7 |  0.0 |  29 | u_inverse.accumulator[1106]
    [INFO RSZ-0051] Resized 992 instances: 102 up, 0 up match, 0 down, 890 VT
    [INFO RSZ-0032] Inserted 116 hold buffers.

The change list (``5_3_post_route_changes.csv``) holds 1,301 instances: 363
added, 908 resized in place and 30 resized and moved. The router's second
run, in the same session, worked through the whole slice again but with half
the work of a full route (9,296 violations at 90% of its first pass against
19,039) and ended clean after 31 minutes. The final slack on the router's
extraction is +0.5 ps at SS, so the margin of 25 ps that the repair aimed at
was not kept through the second route. ``scripts/vt_share.py`` on the final
netlist: SLVT 15.6%, every flop and every one of the 1,816 clock cells RVT.

Run 13: the slice with the RTL repairs and the winner rings
-----------------------------------------------------------

Run 13 is the first slice on the RTL of 7e186eb, which has two repairs of
the slice since run 12: the hand-over lock in ``column_seq`` and the winner
rings in ``output_stage`` and ``winner_store`` (the other two repairs are in
the top). It was built by ``make slice-final`` from an empty build, with the
flow of run 12 unchanged and the core held at its freeze size. A run on the
RTL with the first three repairs only was stopped in its first detailed
route, since its netlist was not the one to sign off.

=========================  ============  ============
stage                      run 12        run 13
=========================  ============  ============
synthesized cells          88,129        89,879
flops                      8,616         8,886
starting utilization       53.4%         53.4%
placement                  -3.2 ps       +0.1 ps
clock tree                 -6.3 ps       +0.1 ps
global route               -35.8 ps      -42.3 ps (TNS -4.06 ns)
routed, extracted          -31.0 ps      -54.6 ps (TNS -9.10 ns)
final, after the repair    +0.5 ps       +10.6 ps, TNS 0
hold at FF, final          +9.8 ps       +10.3 ps
hold at SS, final          +29.1 ps      +34.6 ps
router violations          0 and 0       0 and 0, no antenna violation
detailed route             64 min        55 min, then about 30 min
=========================  ============  ============

The winner rings add 270 flops, and the thirteen chains hold at most 684
each. The routed slice before the repair missed on the beat port registers
into the loader, the paths of run 12::

    -54.6  beat_width[2] -> u_loader.context_x[706]
    -53.1  beat_data[0] -> u_loader.context_allowed[0]
    -52.3  beat_width[2] -> u_loader.context_x[1474]

The repair on the extracted wires ended at +3.2 ps on its own estimate, 52
endpoints short of its 25 ps margin, after 994 resized cells (883 to a
faster threshold voltage) and 168 buffers, and 85 hold buffers::

    final |  0 |  994 |  168 |  8 |  57 |  +0.1% |  3.222 |  -882.5 |  0.0 |  52 | u_loader.context_best[37]

Its change list holds 1,182 instances: 263 added, 890 resized in place and
29 resized and moved. The router's second run ended clean, and the final
slack on the router's extraction is +10.6 ps at SS, on
``u_loader.cost_first`` into ``u_loader.context_best[37]``, higher than the
repair's estimate. ``scripts/vt_share.py`` on the final netlist: SLVT
15.1%, every flop and every one of the 1,879 clock cells RVT. The final
netlist holds 95,772 instances without fill and taps (run 12: 95,113).

.. image:: slice_run13_routed.png
   :width: 400

The first sign-off run (``make signoff-slice``) passed 28 checks and failed
only record, since the design now times more endpoints than the run of record
(37,696 against 36,616)::

    FAIL  record       15 of 16 items passed, 0 s
            fail timed_endpoints: 37696, recorded as 36616 (within 732)

``runs/signoff.csv`` then took run 13's figures, and the second run gave
SIGNOFF PASS: setup +10.6 ps at SS and hold +10.3 ps at FF in the functional
mode, the drop 0.285% against the slice's share of 0.4% (an estimate on the
typical-only SRAM views), power 39.3 mW on the workload at TT, lines 100%,
branches 99.6%, mutants 29 of 30 and 18 of 20. The scan shift simulation,
flat timing and the top were not run on this slice.

Run 14: the output stage's copy of the winning levels
------------------------------------------------------

Run 14 is the first slice on the RTL of 6d851f3, which adds two changes to
run 13's slice: the output stage copies the winning kernel's 16 levels when
it takes a strip's record (e319395, for the loaded bound), and the slice has
fourteen scan chains. It was built by ``make slice-final`` from an empty
build (``BUILD=build16``), with the flow of run 13 unchanged and the core
held at its freeze size.

A first try on e319395 still had thirteen chains. CI's floorplan check on
the same netlist failed on them (``FAIL chain 0: 703 flops (at most 700)``),
so that try was stopped in global route, and 6d851f3 added the fourteenth
chain. Its placement read -96.1 ps after global placement and -68.7 ps after
the tree.

=========================  ============================  ============================
stage                      run 13                        run 14
=========================  ============================  ============================
synthesized cells          89,879                        88,482
flops                      8,886                         9,136
scan chains                13, at most 684               14, at most 653
starting utilization       53.4%                         53.8%
global placement           -1.9 ps                       -60.1 ps
placement                  +0.1 ps                       -13.9 ps
clock tree                 +0.1 ps                       -52.9 ps (TNS -3.42 ns)
global route, first        -110.6 ps                     -90.7 ps, no overflow
global route               -42.3 ps (TNS -4.06 ns)       -62.5 ps (TNS -20.70 ns)
router violations          0                             0 (34,165 after the first pass)
routed, extracted          -54.6 ps (TNS -9.10 ns)       -51.6 ps (TNS -5.99 ns)
post-route repair          +3.2 ps, 52 endpoints short   -47.9 ps, 710 endpoints, TNS -2.24 ns
final                      +10.6 ps, hold +10.3 ps FF    -28.9 ps (TNS -1.17 ns), hold -0.3 ps FF
=========================  ============================  ============================

The copy adds 256 flops beside the level store. Both sit in the southwest
corner after placement (the store's 512 flops at y 2 to 43 um, against 21
to 49 um on run 13), and the cost unit's level and dequantizer registers
moved east of it (``u_cost.u_lane.dequant_3`` from x 13 to x 41 um, the
level registers spread over x 44 to 179 um). The misses are on the known
loops of the plan: the running cost into ``u_cost.winner_running``
(through ``u_seq.active_split``, whose 30 loads take 130 ps of buffering
at global placement), the tree's final add into ``u_tree.output_value``, and
the beat port into ``u_loader.context_best``. On the worst paths the launch
clock is 70 to 80 ps later than the capture clock (494.0 ps against
421.2 ps at global route), as on run 13, whose margin was larger.

The detailed route converged in 70 minutes at eight threads, 30.4 GB at
its peak. In the same session, the post-route repair's setup pass ended at
-47.9 ps on its own estimate and the hold pass added 216 buffers, and then
the incremental global route of the changed nets crashed::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0049] Cloned 30 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    5_3_post_route: 0 of 4501 changed nets unrouted
    Signal 11 received

This is the pattern that stopped the slice ECO's round with GRT-0013 (a
buffer removed next to a net that the slew repair had just buffered), so
the first setup pass of both base levels' post-route repair now removes no
buffer, as the ECO rounds already do. Make deleted ``5_2_route.odb`` with
the failed stage. The stage was run again with that change (d1bbf5a): the
route repeated exactly (0 violations, -51.6 ps extracted), the setup pass
removed no buffer and again ended at -47.9 ps (710 endpoints), and the
incremental global route of the 4,502 changed nets went through into the
second detailed route, which was stopped unfinished when the work was
landed. The stage was then run once more to its end with nothing changed
(``make slice-final`` on the same build). The second detailed route of the
4,502 changed nets converged with no violation and no antenna
violation, and the final database, extracted by OpenRCX, reads::

    final: wns -28.9 ps, tns -1172.5 ps, hold 14.5 ps at SS and -0.3 ps at FF

    u_loader.cost_first -> u_loader.context_best[75]     -28.9
    u_loader.cost_first -> u_loader.cost_running[37]     -28.7
    u_output.slot_index[1] -> u_output.u_rec_gate.u_icg  -22.5
    u_loader.lanes_request[3] -> u_lanes.product_sum_1   -21.3

Cell area grew from 16,947 to 17,012 um2 in the post-route stage (437
setup and 216 hold buffers, 1,596 cells resized). The views and the GDS were
written. Run 14 was not signed off, because the RTL of run 15 (below)
replaced it before a sign-off could start, and sign-off compares the layout
with the RTL of its checkout.

The scan shift simulation passes on run 14's placement (14 chains of at
most 653 flops, all 9,136 scan flops on chains), and both broken-chain cases
fail on their chain as required. ``slice_run14_placed.png`` is the global
route database drawn by ``flow/common/layout_image.py``.

.. image:: slice_run14_placed.png
   :width: 400

Run 15: shorter cost and lane cones
-----------------------------------

Run 14's misses after every repair sat in a handful of cones, each about
1,000 ps of logic between flops already in the synthesized netlist: the
loader's cost0 loop (``cost_first`` selecting the start value inside the
loop into ``context_best`` and ``cost_running``), the output stage's HF sum
into ``strip_total``, the cost unit's budget test behind
``u_seq.active_split``, the restart decode of ``output_energy``, the lane
select ahead of the quantizer rows, and the slot index decodes into the
beat loads and clock gate enables. Six changes to the slice RTL shorten
them without moving any cycle at the slice's ports (6e35294 and the five
commits before it):

- The loader's cost register takes the next job's start value between jobs,
  so the start select leaves the cost0 loop. A job's groups follow each
  other in consecutive cycles, so no job is cut by the reload.
- The output stage keeps the strip total as a carry-save pair, and the split
  total adds both rows at the strip end.
- The cost unit selects the context's cost0 with its own copy of the active
  split, kept apart in synthesis.
- The restart of the output energy sum is decoded a stage early into a flop.
- One lane register in the slice takes the choice between the loader and the
  output stage, in place of the registers on each side and the select
  behind them (71 lane input flops in place of 139).
- The slot's recon and kernel decodes are registered with the slot record.

The top-level bench passes on the changed RTL with the figures of main
(16 runs, 27.778 strips per 1000 cycles, latency 171), and a trace of every
slice port transfer in 17 bench runs on all four slices, made in a scratch
copy of the bench, is identical to main's (about 160,000 transfers). Coverage
and mutants were not run on it before the layout.

A trial synthesis and placement of the same RTL in a scratch build gave,
against run 14:

=============================================  ==============  ==============
figure                                         run 14          trial
=============================================  ==============  ==============
cells without buffers and ties                 81,530          83,746
flops                                          9,136           9,071
netlist arrival, ``context_best``              984.7 ps        877.6 ps
netlist arrival, ``strip_total`` (now pair)    1,000.8 ps      724.2 ps
netlist arrival, ``output_value`` (unchanged)  993.7 ps        912.9 ps
netlist endpoints within 100 ps of the period  280             1
global placement                               -60.1 ps        +2.0 ps
placement                                      -13.9 ps        +1.7 ps
placement endpoints under 25 ps                910             130
=============================================  ==============  ==============

Netlist arrivals are without wires at SS. The tree's final add, which the
RTL did not change, also came out 80 ps shorter, so part of the gain is
ABC's scatter between netlists rather than the changes themselves. Only the
strip total's pair gains clearly on its own in the netlist. The worst paths
of the trial's placement are in the lanes' stages 3 and 4
(``u_lanes.dequant_3``, ``u_lanes.term_sum``), which were not changed.

Run 15 itself was built by ``make slice-final`` from an empty build on the
RTL of f74894c with the flow of run 14, and repeated the trial's placement
exactly:

=========================  ============================  ============================
stage                      run 14                        run 15
=========================  ============================  ============================
synthesized cells          88,482 (81,530 logic)         91,015 (83,746 logic)
flops                      9,136                         9,071
scan chains                14, at most 653               14, at most 648
starting utilization       53.8%                         54.6%
global placement           -60.1 ps                      +2.0 ps
placement                  -13.9 ps                      +1.7 ps
clock tree                 -52.9 ps (TNS -3.42 ns)       -4.7 ps (TNS -0.01 ns)
global route, first        -90.7 ps                      -80.6 ps
global route               -62.5 ps (TNS -20.70 ns)      -27.9 ps (TNS -2.38 ns)
router violations          0 (70 minutes)                0 (64 minutes, peak 31.1 GB)
routed, extracted          -51.6 ps (TNS -5.99 ns)       -100.9 ps (TNS -2.46 ns)
post-route repair          -47.9 ps, 710 endpoints       -10.2 ps, 47 endpoints
final                      -28.9 ps, hold -0.3 ps FF     not reached
=========================  ============================  ============================

The floorplan check passes on the placement (14 chains of 647 or 648
flops), the scan shift simulation passes on all 14 chains with both
broken-chain cases failing on their chain, and ``signoff run --early``
passes on the placed database.

After the route, the worst paths on the extracted wires were new, from the
output stage's quarter counter into the slice's shared lane register, which
change 5 of this run put behind the choice between the loader and the output
stage::

    5_3_post_route_first: wns -100.9 ps, tns -2456.9 ps, hold 9.9 ps at SS and 4.7 ps at FF
    u_output.quarter[0] -> lanes_value[35]   -100.9
    u_output.quarter[0] -> lanes_value[42]    -93.3

These paths were not among the worst at global route, so their routed
wires came out much longer than their global routes. The repair ended at
-10.2 ps on its own estimate (217 buffers, 766 cells resized, 144 hold
buffers, the worst now ``u_lanes.dequant_3``). The incremental global
route of the 2,575 changed nets then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.
    Error: detail_route.tcl, 64 GRT-0116

Make deleted ``5_2_route.odb`` with the failed stage, so run 15 has no
routed database left, no final database and no sign-off. The post-route
stage of both base levels now lets the incremental route end with overflow
for the detailed router, as the ECO's reroute already does, and the routed
database is kept when the rest of its session fails (73333ce). Run 15 must be
run again from its global route (``5_1_grt.odb`` is kept), about two hours
to its views.
