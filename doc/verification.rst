Verification
============

The reference model (``model/lfnst_model.py``) implements the plan's Function
section in Python integers. Its generator (``model/gen_cases.py``) writes every
stimulus and expected result that the top-level testbench reads into
``tests/cases/``. The generated files are committed, and CI regenerates them and
compares.

Case files
----------

Each case set ``NAME`` is a group of ``$readmemh`` files, one hexadecimal word a
line, with no comments or addresses. All sets share one kernel file.

``kernels.hex``
  512 words of 128 bits. Words 0 to 255 are ``u_kern1``, words 256 to 511 are
  ``u_kern2``, in the memory layout of the plan.

``NAME_strip.hex``
  One 64-bit word a strip, in the order in which the testbench sends them:

  =========  ============================================================
  bits       field
  =========  ============================================================
  [7:0]      CU tag
  [8]        split
  [10:9]     strip index
  [11]       last strip of its split
  [14:12]    width code
  [17:15]    height code
  [24:18]    mode
  [30:25]    QP
  [35:31]    number of beats, 1 to 16
  [47:36]    index of the strip's first beat in the beat files
  [49:48]    expected LFNST index
  [50]       1 if the strip runs both kernels to their end without an abort
  [63:51]    zero
  =========  ============================================================

``NAME_coef.hex``
  256-bit coefficient beats of all strips, in strip order.

``NAME_recon.hex``
  256-bit expected ``recon_data`` beats, at the same indices as the
  coefficient beats.

``NAME_cu.hex``
  One 96-bit word a CU, in order of the CU's first strip:

  =========  ============================================================
  bits       field
  =========  ============================================================
  [7:0]      CU tag
  [19:8]     index of the CU's first beat in ``NAME_rate.hex``
  [27:20]    number of ``rate_`` beats, header included
  [91:28]    expected decision record, with bits [63:60] (the slice)
             zero here and not compared
  [95:92]    zero
  =========  ============================================================

``NAME_rate.hex``
  192-bit expected ``rate_data`` beats of every CU, header first.

``NAME_count.hex``
  One 32-bit word each: number of strips, number of CUs, number of
  coefficient beats, number of rate beats.

Within a set, CU tags are not reused, so the testbench can match every output
beat to its CU by tag. The sender rules of the interface note hold in the file
order: at most four CUs are open at a time.

Testbench runs
--------------

The top-level testbench (``tb/lfnst_tb.sv``) is written from the plan, this
note and the interface note, and checks every ``recon_`` and ``rate_`` beat
both ways (nothing unexpected, nothing missing) and the decision records read
back over AHB-Lite. Every run loads the kernels through the kernel window and
has a watchdog.

=====================  ==========================================================
run                    what it shows
=====================  ==========================================================
workload               four slices saturated with no-abort strips;
                       FIGURE strips_per_kcycle over a steady-state window
latency                every strip shape at idle slices with the others busy;
                       FIGURE latency_cycles (worst) and the loaded latency
shapes                 every ISP CU shape, both splits, 1xN and 2xN strips
review                 null-space, HF-heavy, tie, N = 8, clip and split-tie cases
stalls (seeds 1, 2)    random back-pressure and gaps, rate_ready low across a CU
ahb                    register map, kernel load and readback, refusals, ERROR
                       cases, BUSY and IDLE, decision-log snapshot rule
reset_core             core reset alone in mid-traffic and in each cycle of a
                       handshake, first access after the reset
reset_fabric           the same for the fabric reset
reset_both             both resets at 40 ns from a random start state
=====================  ==========================================================

Results
-------

On the RTL of the landing commit, all ten runs pass in ``signoff run
signoff/lfnst_top.toml --only design,bench``: latency 171 cycles (bound 180),
loaded latency 307 (bound 324) and 27.765 strips per 1000 cycles (goal 27.7).
The mutant draw passes its bars, with nine survivors that still need better
tests:

- ``coef_ingress``: a busy slot read as always busy, a free slice read as
  always free, and a lost reset of the per-slice last-strip flags.
- ``strip_feeder``: a fetch request that is never seen.
- ``rate_egress``: bit 96 of slice 0's held beat stuck at 0.
- ``winner_store``: a winner memory enable stuck at 1, and the issue-ahead
  condition inverted.
- ``strip_loader``: one case of the cost0 ordering stuck at 0.
- ``cost_unit``: the abort never taken. This changes only timing, so a test
  must bound the column time of strips that abort early.

Not yet run: coverage, gate-level simulation, the scan shift simulation
(chains exist only in the placed databases), and the equivalence checks.

Own checks
----------

``scripts/reset_x.py`` runs a four-state Icarus simulation of ``lfnst_top``
(``tb/reset_x_tb.sv``) and fails if a control output is unknown after both
resets at their minimum length. ``scripts/vt_share.py`` counts a netlist or
DEF by threshold flavour and fails above 35% SLVT or on any flop or clock cell
that is not RVT. ``scripts/check_floorplan.py`` and
``scripts/check_floorplan_top.py`` hold the placed levels to the floorplan and
scan targets. Each of them was seen to fail on a bad input in
``tests/faults/`` or on a deliberately altered database.
