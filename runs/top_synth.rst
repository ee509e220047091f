Top synthesis with the slice as a black box
===========================================

``make top-synth`` runs ORFS synthesis (Yosys with the slang front end) on
``flow/top/config.mk`` at the slow corner, RVT first, with an empty adder map
and ``-noabc``. The slice is read as its Liberty view, so it stays a black box
with its real ports. The memories are the platform's fakeram views.

Result
------

From ``build/flow-top/synth_summary.txt`` on the top RTL of commit ceb1526 (ede6aa5 gave the same count)::

    standard cells  39691 (37857 without buffers and ties)
    flops           12900
    clock gates     65
    cell area       5814.9 um2
    macros          2 fakeram7_64x256, 1 fakeram_256x64
    vt share        RVT 91.8%, LVT 0.6%, SLVT 7.6%

Flops by unit:

==============  =====  ============================================
unit            flops  what they hold
==============  =====  ============================================
u_recon         4,114  slice_return of four 256-bit recon streams
u_rate          3,523  slice_return of four 192-bit level streams
u_feeder        2,096  strip buses to the slices, band stage
u_regs          1,460  kernel write ports and their band stage
u_decision      1,086  split totals of four slices
u_ingress         385  coefficient port register and header
others            236  handshake, AHB slave, reset synchronizers
==============  =====  ============================================

An earlier run on the RTL of commit a8fd209 gave 40,089 cells and 13,423
flops, the difference being the CU buffer's read capture that the replay
change removed.

Against the plan
----------------

- The plan's estimate for the top was 14,000 cells and the locked ``cells``
  is 28,000. The size check allows 1.5 times that, 42,000 cells without
  buffers and ties, so 37,857 passes with 10% to spare. The count is 2.7 times
  the estimate, almost all of it in registers: two 256-bit and two 192-bit
  skid stages per slice on the return side alone give about 7,600 flops.
  About 9,900 of the inverters sit on the QN output of DFFHQN flops.
- The top's own scan first had six core chains of at most 700 flops, 4,200
  flops for 12,900. The package now has 20 core chains and one fabric chain
  (14,700 flops at most), so the count fits.

Not done
--------

Scan flops are not swapped in at the top yet. The netlist uses DFFHQNx1
throughout, with DFFHQx4 kept out so that the later swap to SDFH is possible.
