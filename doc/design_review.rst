Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
round of cases came later from a reading of the plan and the requirements, and
a third round reviewed the winner rings, which replaced one CU a split in the
winner memories. The table keeps each fault that held, with the fix now in the plan or the interface
note and the test or run that covers it. Severity is *serious* where the case
breaks a requirement and *minor* otherwise. Where a covering test is not yet
passing, the status column says so, and the item is also listed as pending.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - H0 and V0 of one CU arrive together; one column array needs 288 cycles
       for both, so the second strip's first beat comes near cycle 300.
     - serious
     - Strips run one at a time; kernel 2's inverse starts on speculation to
       hide the decision drain. Latency is stated for a strip whose slice is
       idle, and the loaded bound (324 cycles) is stated beside it.
     - bench run ``latency`` (FIGURE latency_cycles) and the loaded latency
       message of the same run
   * - O2
     - An 8x16 CU gives 2x16 vertical strips, which the header could not
       express, so the CU was never decided and four such CUs blocked every
       slice.
     - serious
     - Strip sides 1 to 32 with area 16 to 256; a side under 4 takes index 0
       without search.
     - case set ``shapes`` (every ISP CU shape, both splits), bench run
       ``shapes``
   * - O3
     - One CU tag per slice left a bubble at every CU end (27.44 strips per
       1000 cycles).
     - serious
     - A context takes the next CU once its last strip is decided; the
       speculative inverse hides the drain; the winner-memory interlock holds
       a new CU's writes until the old word is drained.
     - bench run ``workload`` (FIGURE strips_per_kcycle, goal 27.7) and run
       ``stalls`` (rate_ready low across a CU boundary)
   * - O4
     - A vector in kernel 1's null space costs near zero under kernel 1, and
       splits with different HF levels tied.
     - serious
     - Each LFNST candidate adds the energy its kernel drops; the output stage
       adds the HF cost to the strip total.
     - case set ``review`` (null-space and HF-heavy cases), bench run
       ``review``
   * - O5
     - A far slice's beat waits up to three beats behind the other slices on
       ``recon_`` (181 cycles).
     - serious
     - Six cycles for the return bus and arbitration in the 175-cycle budget.
     - bench run ``latency`` with the other slices sending beats
   * - L1
     - A toggle handshake replays the last access after a core reset and
       invents one after a fabric reset.
     - serious
     - Four-phase handshake that returns to idle after either reset; the
       fabric drops its request when it sees the core in reset.
     - bench runs ``reset_core``, ``reset_fabric`` and ``reset_both`` (reset in
       each cycle of a transfer, then a kernel readback)
   * - L2
     - With a synchronizer on ``rst_fabric_n`` the first AHB transfer after
       reset is lost with OKAY.
     - serious
     - ``rst_fabric_n`` is HRESETn and resets the fabric domain directly; only
       the core's copy is synchronized.
     - bench run ``reset_fabric`` (write and read in the first cycle after
       reset)
   * - L3
     - Narrow strips deadlock the engine (same case as O2).
     - serious
     - As O2.
     - As O2.
   * - L4
     - ``recon_`` arbitration wait (same case as O5).
     - serious
     - As O5.
     - As O5.
   * - L5
     - At 12 columns a large strip takes 192 cycles: 20.8 strips per 1000
       cycles and about 226 cycles of latency.
     - serious
     - 16 columns is the design point; both counts are taken at trial
       synthesis and the planned size follows the 16-column count.
     - trial synthesis record in runs/
   * - L6
     - An exact tie went to the higher index.
     - minor
     - The remaining budget starts at best minus one, so a candidate aborts
       once it reaches the best; ties keep the lower index.
     - case set ``review`` (all-zero LF levels with Ey <= Ex), bench run
       ``review``
   * - L7
     - ``coef_ready`` stays high for up to four edges after ``rst_core_n``
       falls.
     - minor
     - The interface note gives the window and says that beats taken in it
       are dropped.
     - bench run ``reset_core`` (reset in mid-strip, nothing of that strip
       appears later)
   * - B1
     - Alternating bumps 100 um apart per rail gave 1.7% to 5.7% of drop
       against a 1.5% share.
     - serious
     - VDD and VSS alternate on a 35 um array (50 um per rail), several
       source points a bump; 0.4% in the slice and 1.6% at the top.
     - signoff ``ir`` at both levels (not yet run)
   * - B2
     - The cell ceilings read as hard limits while the size check allows 1.5
       times ``cells``.
     - serious
     - The locked ``cells`` is twice each estimate.
     - signoff ``size`` at each level
   * - B3
     - Eight chains of 800 flops cannot hold about 6,600 slice flops.
     - serious
     - Chain count from the trial flop count at up to 700 flops a chain (ten
       in the slice), fixed at RTL freeze.
     - floorplan and scan check in CI, scan shift simulation (not yet written)
   * - B4
     - The band reads as a 50 um channel.
     - serious
     - Channels are the gaps between side-by-side slices; the band is the
       top's logic region.
     - floorplan check of the top (channels at most 12 um)
   * - B5
     - 12 columns miss the goals (same case as L5).
     - serious
     - As L5.
     - As L5.
   * - B6
     - 6,000 scan flops alone take 2,190 um2, so 3,700 um2 of cells was low.
     - minor
     - First floorplan at 16,000 um2 a slice, recomputed from the trial
       synthesis.
     - trial placement utilization in runs/
   * - B7
     - The throughput goal has 0.3% margin and the fill and drain cost about
       320 cycles.
     - minor
     - Strips per 1000 cycles are measured over a steady-state window.
     - bench run ``workload``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slice's horizontal context moves on to CU B while CU A's last
       vertical strip is still to come. B's strip is ahead of A's on the
       port, its level writes wait for A's drain, and the drain waits for A's
       vertical strip, so the slice hangs.
     - serious
     - A new CU is given only to a slice that has accepted both last strips
       of its previous CU, and the sender keeps at most four CUs open.
     - bench runs ``workload`` and ``shapes`` (CUs back to back on every
       slice); the sender rule is in the interface note
   * - R2
     - A reset of one domain clears the handshake payload while the other
       domain is still taking it, so the engine writes a zero address and
       data, or a read returns zeros with OKAY.
     - serious
     - The address, write-data and read-data registers of the handshake have
       no reset, and their load enables are blocked during reset.
     - bench runs ``reset_core`` and ``reset_fabric`` (reset in each cycle of
       a transfer, then a kernel readback)
   * - R3
     - 4x4 and 8x8 strips could win with secondary levels past position 7,
       which VVC cannot signal, so the decoder would infer index 0.
     - serious
     - Only outputs 0 to 7 are used for 4x4 and 8x8 strips, in the search and
       the inverse; the dropped-energy term covers the rest.
     - case set ``review`` (N = 8 cases), bench run ``review``
   * - R4
     - Whole drains in completion order hold slice 3's drain behind three
       87-beat drains, so its next CU's level writes stall and its first
       recon beat comes near cycle 261.
     - serious
     - Drains interleave on ``rate_`` beat by beat with a CU tag on every
       beat (``rate_cu``), so every drain reads its first words at once.
     - bench runs ``workload`` and ``latency``
   * - R5
     - The top's IR check could leave out the slices' current.
     - serious
     - The top's configuration takes each slice copy's power from the slice's
       own sign-off run (the default for a hardened block), including its 13
       mW of SRAM power at its M6 supply pins.
     - signoff ``ir`` at the top (not yet run)

Third round: winner rings
-------------------------

A strip behind a CU whose split waited for the previous CU's whole drain took
up to 412 cycles against the loaded bound of 324 (bench run
``drain_latency``). The winner memories became rings with a finish register a
side and a queued pick (plan, section Rates and latency). The reviewers had
the requirements, the plan and the proposed change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A split's finish (+16 words) and a drained beat (-3 words) on the same
       ring in one cycle. Dropping either update lets a write land on an
       undrained word or leaks words until a 32x32 CU can no longer be
       written and the slice hangs.
     - serious
     - The free count takes every term in one sum each cycle (claims at strip
       end, drained beats, discarded words). A drained beat and a returned
       discard on one ring never meet, which an assertion holds.
     - simulation-only map of undrained words in ``winner_store``, checked
       on every write and read in every bench run
   * - W2
     - A pick in the cycle of the drain's last ``lvl_`` handshake is queued
       behind a drain that has just ended, so it never starts, and its
       deferred discard is never given back.
     - serious
     - A pick in the drain's end cycle starts at once, and the queued pick
       comes first.
     - bench runs ``latency`` and ``shapes`` reach that cycle
   * - W3
     - The loaded bound's W4 case left out the other side's strip that waits
       for the released strip's output, about 47 cycles behind a 32x32 CU.
     - minor
     - The plan names that wait and the CU spacing that it needs.
     - not measured; an estimate in the plan
   * - W4
     - The W1 worst case of 318 cycles assumed idle neighbours; three other
       slices with a ``recon_`` beat waiting add 3 cycles.
     - minor
     - The plan gives 321 cycles.
     - not measured; bench run ``drain_latency`` measures 307 on its case
   * - W5
     - A slice bench written from the slice's port text could send a second
       pick during a drain, which the one-entry queue cannot hold.
     - minor
     - The interface note states that the top sends no further pick to a
       slice until the queued CU's header has left on ``rate_``.
     - assertion in ``winner_store`` on every pick

