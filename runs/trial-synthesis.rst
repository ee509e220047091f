Slice trial synthesis at 16 and 12 columns
==========================================

``make slice-trial`` synthesizes ``lfnst_slice`` twice with ORFS on
``flow/slice/config.mk``: once as committed and once with a run-time copy of
``lfnst_pkg`` at ``COLUMNS = 12`` (``build/flow-slice/c12/lfnst_pkg.sv``).
Both map at the slow corner (``CORNER = WC``), RVT first with LVT and SLVT
allowed (``ASAP7_USE_VT = RVT LVT SLVT``), with ``DFFHQx4`` added to
``DONT_USE_CELLS`` on make's command line, an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS = -noabc``. The clock gates that the RTL places through
``clock_gate`` are kept.

The slice RTL changed several times an hour while this was run, so every
figure below comes from one export of commit 13a0d20
(``git archive``, passed to make as ``SLICE_RTL``).

Result
------

From ``build/flow-slice/synth_summary.txt`` and the 12-column report:

==============================  ===========  ===========
figure                          16 columns   12 columns
==============================  ===========  ===========
standard cells                  92,252       87,610
without buffers and ties        84,952       80,479
flops                           7,245        7,158
clock gates (ICGx1)             3            4
standard-cell area              10,938 um2   10,424 um2
SLVT share of cells             15.7%        15.4%
==============================  ===========  ===========

Twelve columns save 5% of the cells and of the area. They miss the
throughput and latency goals (192 column cycles for a large strip against
144), so 16 columns stay the design point.

Stock adder map against ``-noabc``
----------------------------------

The same export with the platform's adder map (``FAx1``, ``HAxp5``) and
ABC inside Yosys:

==============================  ===========  ===============
figure (16 columns)             stock        -noabc, no map
==============================  ===========  ===============
standard cells                  84,336       92,252
without buffers and ties        78,019       84,952
flops                           7,241        7,245
standard-cell area              9,417 um2    10,938 um2
SLVT share of cells             14.5%        15.7%
==============================  ===========  ===============

The stock map is 14% smaller. We keep ``-noabc`` and the empty map because
the kit notes for ASAP7 at this size show them meeting a clock that the stock
map misses by 160 ps. The slice misses its clock by several hundred ps in
logic depth (see ``slice_place``), so the choice does not decide timing yet.
The stock netlist was not placed, so this trade is not measured on the
slice itself.

Outline for 53% starting utilization
------------------------------------

Starting utilization is (synthesized cell area + macro area) / core area,
measured on the floorplan database by ``scripts/check_floorplan.py``. We keep
the plan's slice proportion of 147:112, so that the top's arrangement of four
slices around the band holds.

The outline was first set from the 13a0d20 trial (10,938 um2 of cells, a core
of 193.752 x 147.690 um). Commit dcb27d9 replaced the load muxes of the wide
registers by 143 clock gates and took the cell area to 9,770 um2, which put
that core at 48.9%, outside the check. The outline in
``flow/slice/settings.tcl`` is now derived from the 16-column synthesis of
dcb27d9 (80,732 cells, 74,387 without buffers and ties, 7,245 flops, 146
clock gates, 17.3% SLVT):

=======================================  ==============================  ============
figure                                   rule                            value
=======================================  ==============================  ============
macro area                               2 x 16.72 x 84 + 2 x 16.72 x 42  4,213.4 um2
cells and macros                         9,769.7 + 4,213.4               13,983.1 um2
core area for 53%                        13,983.1 / 0.53                 26,383 um2
core width                               sqrt(26,383 x 147 / 112)        186.1 um
core width on the 0.054 um site          3,447 sites                     186.138 um
core height on the 0.27 um row           186.138 x 112 / 147, 525 rows   141.750 um
core area                                                                26,385 um2
starting utilization                     13,983.1 / 26,385               53.0%
die with the 2.16 um margin                                              190.458 x 146.070 um
=======================================  ==============================  ============

The core is 1.65 times the plan's first estimate of 16,000 um2. The check
allows 51% to 55%, so a cell area between 9,243 and 10,298 um2 keeps this
outline. The height of 141.75 um still holds a kernel memory (84 um) above a
winner memory (42 um) at one edge, which we do not use.

Against the plan
----------------

- The plan's slice estimate is 29,000 cells and the locked ``cells`` is
  58,000. The size check allows 1.5 times that, 87,000 cells without buffers
  and ties. The 16-column slice has 84,952 at 13a0d20 and 74,387 at dcb27d9.
  Earlier exports had 98,915 (a8a4dfb) and 93,233 (4d97859), over the bar.
- 7,245 flops need 11 chains of at most 700. The package has
  ``SLICE_CHAINS = 11`` (7,700 flops at most). With 10 chains, as first
  planned, the flow stitched 736 flops a chain and the floorplan check failed.
- SLVT is 15.7% (13a0d20) and 17.3% (dcb27d9) of the cells before
  placement, inside the 35% limit.

Not done
--------

Neither the 12-column netlist nor the stock-map netlist was placed.
