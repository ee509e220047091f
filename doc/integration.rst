Integration notes
=================

Macrame-LFNST is delivered as one hard macro, ``lfnst_top``, with four
instances of the hardened slice inside it. The encoder SoC places two copies,
one for each encoding pipe. These notes cover what the SoC must provide around
the macro. The ports and their protocols are in the interface note.

Clocks and resets
-----------------

- ``clk_core`` runs at 891 MHz, 1.5 times the 594 MHz pixel clock. The macro
  has no path that needs a fixed phase to the pixel clock.
- ``clk_fabric`` runs at up to 400 MHz and is asynchronous to ``clk_core``.
- In scan shift both clock ports are driven at 100 MHz by the tester, with
  ``scan_en`` high. ``scan_en`` must be held low in functional mode.
- ``rst_core_n`` may be asserted asynchronously. ``rst_fabric_n`` is the bus's
  HRESETn and must be released on a ``clk_fabric`` edge.
- Each reset must be held low for at least 40 ns (16 cycles of the slower
  functional clock). Either may be pulsed alone.

Start-up
--------

1. Release both resets.
2. Write the eight kernel matrices through the kernel window (four 32-bit
   writes a 128-bit word, lane 3 last). ``CTRL.enable`` must be 0.
3. Read back a few words if wanted, then set ``CTRL.enable``.
4. Send strips on ``coef_``. The sender keeps at most four CUs open and reuses
   a CU tag only after its last ``rate_`` beat.

After a core reset the kernel memories keep their contents, so step 2 can be
left out, but ``CTRL.enable`` must be set again.

Port timing
-----------

Budgets are given against the mean clock arrival at the macro's port registers.

=================================  ===============  ==========================
ports                              clock            budget outside the macro
=================================  ===============  ==========================
``coef_*`` inputs                  clk_core         505 ps
``recon_ready``                    clk_core         505 ps
``coef_ready``, ``recon_*`` out    clk_core         450 ps
``rate_*`` out, ``rate_ready``     clk_core         560 ps
``ahb_*`` both ways                clk_fabric       1.25 ns
=================================  ===============  ==========================

Drivers are assumed as ``BUFx2_ASAP7_75t_R`` and loads as 3 fF.

Physical
--------

- Pins: ``coef_``, ``recon_``, ``clk_core`` and ``rst_core_n`` on the west edge,
  ``rate_`` on the east edge, ``ahb_``, ``clk_fabric``, ``rst_fabric_n`` and
  ``scan_`` on the south edge.
- The 25 x 25 um northeast corner is left empty on every layer for the die's
  process monitor.
- Signal routing uses M1 to M7. M8 and M9 carry the power mesh. The SoC feeds
  VDD and VSS from bumps on a 35 um array, alternating, so each rail's bumps
  are 50 um apart.
