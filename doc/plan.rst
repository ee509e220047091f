Macrame-LFNST plan
==================

Macrame-LFNST chooses the low-frequency non-separable transform (LFNST index 0,
1 or 2) for every strip of a VVC intra sub-partition (ISP) coding unit, and
returns the chosen strip's reconstruction coefficients and levels. It takes
primary-transform coefficients on a 256-bit stream, searches both kernels of the
mode's LFNST set on four identical search slices, and picks the horizontal or
vertical split of each CU by total rate-distortion cost.

The top level ``lfnst_top`` holds four copies of the hardened partition
``lfnst_slice``, two 64x256 CU buffers and the decision log. It is built on
ASAP7 at 891 MHz (``clk_core``), with a 400 MHz AHB-Lite port (``clk_fabric``)
for the kernel matrices and status. The ports and registers are defined in the
interface note; this plan gives the function, the micro-architecture, the
clocking and the floorplan.

Function
--------

This section is exact: the reference model (``model/lfnst_model.py``) follows
it bit for bit, and so does the RTL.

Strips and regions
~~~~~~~~~~~~~~~~~~

A strip has width ``w`` and height ``h`` from {1, 2, 4, 8, 16, 32} with area 16
to 256. Coefficient ``c[r][q]`` (row ``r``, column ``q``) is a 16-bit signed
value, sent at raster position ``r*w + q``.

The low-frequency (LF) region and its vector ``x`` depend on ``m = min(w, h)``:

- ``m >= 8``: ``L = 48``. Position ``j`` of ``x`` is the ``j``-th position
  ``(r, q)`` of the top-left 8x8 in raster order, skipping those with
  ``r >= 4`` and ``q >= 4``.
- ``m == 4``: ``L = 16``. Position ``j`` is ``(j/4, j%4)``.
- ``m < 4``: no LF region (``L = 0``). The strip takes index 0 without search,
  ``cost0`` is 0 and every position is in the HF region.

The mode sets the transpose: for ``mode > 34`` every LF position ``(r, q)`` is
read as ``(q, r)``, so ``x[j] = c[q_j][r_j]``. Every position outside the LF
region is in the high-frequency (HF) region.

The number of secondary outputs is ``N = 8`` for 4x4 and 8x8 strips and
``N = 16`` otherwise. VVC signals only the first eight secondary levels of
these two shapes, so the search and the inverse use only outputs 0 to 7 there.

Output ``i`` of a secondary transform sits at position ``(i/4, i%4)`` of the
strip, or ``(i%4, i/4)`` when transposed. These positions are this block's
own. H.266 puts output ``i`` at position ``i`` of the 4x4 diagonal scan and
does not transpose it, so a rate stage that codes H.266 positions reorders the
levels.

LFNST set by mode:

==============  ====
mode            set
==============  ====
0, 1            0
2 to 12         1
13 to 23        2
24 to 44        3
45 to 55        2
56 to 66        1
==============  ====

Kernel memories
~~~~~~~~~~~~~~~

Kernel 1 of every set is in ``u_kern1`` and kernel 2 in ``u_kern2``. Each is
256 words of 128 bits, sixteen signed 8-bit entries a word, entry ``e`` in bits
``[8e+7:8e]``. For kernel ``K`` of set ``s``:

- ``L = 48``: ``K[i][16t + e]`` is entry ``e`` of word ``48s + 3i + t``
  (``i`` 0 to 15, ``t`` 0 to 2).
- ``L = 16``: ``K[i][e]`` is entry ``e`` of word ``192 + 16s + i``.

Quantizer and rate
~~~~~~~~~~~~~~~~~~

With ``per = qp / 6``, ``rem = qp % 6`` and the standard's scale pairs
``Q = {26214, 23302, 20560, 18396, 16384, 14564}`` and
``D = {40, 45, 51, 57, 64, 72}``:

- ``quant(v)``: ``a = |v|``, ``b = 14 + per``,
  ``m = min(32767, (a*Q[rem] + (85 << (b-8))) >> b)``, level ``-m`` for
  negative ``v`` and ``m`` otherwise.
- ``dequant(l)``: ``m = min(32767, ((((|l| * D[rem]) << per) + 32) >> 6))``,
  negative for negative ``l``. The clip applies after the shift. Negative
  levels are rounded on their magnitude, which differs from H.266's arithmetic
  shift where the product is exactly half a step.
- ``rate(l)``: 1 for ``l = 0``, else ``2*bitlen(|l|) + 1`` with ``bitlen`` the
  position of the top set bit plus one (``bitlen(1) = 1``).
- ``lambda``: ``max(1, (D[rem]^2 << (2*per)) >> 13)``, at most 415,872 (QP 63).
- ``term(v) = (v - dequant(quant(v)))^2 + lambda * rate(quant(v))``.

Costs are unsigned and 48 bits wide. No sum in this section can reach 2^40, so
none wraps.

Candidate costs
~~~~~~~~~~~~~~~

- ``cost0 = sum over j < L of term(x[j])``.
- Forward output of kernel ``K``:
  ``y[i] = clip16((sum over j < L of K[i][j]*x[j] + 64) >> 7)`` for ``i < N``,
  with an arithmetic shift and ``clip16`` to -32768..32767.
- ``Ex = sum of x[j]^2``, ``Ey = sum over i < N of y[i]^2``.
- ``costK = sum over i < N of term(y[i]) + (L - N)*lambda + max(0, Ex - Ey)``.

The middle term prices the LF positions that carry no secondary level as zero
levels, so a candidate whose levels are all zero ties exactly with index 0
whenever ``Ey <= Ex``.

LFNST is allowed for a strip when ``L > 0`` and ``quant(c) = 0`` at every HF
position. The search is:

1. ``best = cost0``, ``index = 0``.
2. If allowed and ``cost1 < best``: ``best = cost1``, ``index = 1``.
3. If allowed and ``cost2 < best``: ``best = cost2``, ``index = 2``.

Ties keep the lower index. The (L - N) and dropped-energy terms are part of
the final cost, so a kernel can run every output and still lose. The
testbench's no-abort strips are those with ``cost2 < cost1 < cost0``. The hardware aborts a candidate as soon as its
running cost reaches ``best``. Every term is non-negative, so the result is
exactly that of the full comparison above; aborts change only timing.

Strip output
~~~~~~~~~~~~

- Index 0: ``recon[p] = dequant(quant(c[p]))`` and ``level[p] = quant(c[p])``
  at every position ``p``.
- Index 1 or 2, with winning kernel ``K`` and ``l[i] = quant(y[i])`` for
  ``i < N``: ``z[j] = clip16((sum over i < N of K[i][j]*dequant(l[i]) + 64) >> 7)``
  for ``j < L``. ``recon`` is ``z[j]`` at LF position ``j`` (transposed as for
  ``x``) and 0 elsewhere. ``level`` is ``l[i]`` at output position ``i`` and 0
  elsewhere.
- ``hf = sum over HF positions of term(c[p])``.
- ``strip_total = best + hf``.

Split pick and records
~~~~~~~~~~~~~~~~~~~~~~

An ISP CU of ``W x H`` is split into ``n`` strips, with ``n = 2`` for 4x8 and
8x4 CUs and ``n = 4`` otherwise. Horizontal strips are ``W x H/n`` and vertical
strips ``W/n x H``. Mode and QP are the same for every strip of a CU. Levels are
16-bit two's complement wherever they are carried.

A split's total is the sum of its strips' totals. When both splits of a CU are
complete, the horizontal split is picked if its total is less than or equal to
the vertical one, else the vertical. The picked split's levels go to ``rate_``
and its record to the decision log, as laid out in the interface note.

Micro-architecture
------------------

Slice
~~~~~

A slice serves one CU at a time per split context. Strips run one at a time on
its column array, in arrival order. For each strip:

1. Load. ``strip_loader`` captures the LF vector into the split's context
   register set (with the transpose), and checks every HF coefficient for a
   zero level over 16 lanes. ``quant_lanes`` costs ``cost0`` four coefficients
   a cycle. ``Ex`` is summed at the same time.
2. Kernel 1 and kernel 2. ``kernel_fetch`` reads one 16-entry word a cycle;
   ``column_array`` multiplies it by the matching 16 coefficients; the
   ``adder_tree`` sums them and accumulates the three chunks of one output.
   ``cost_unit`` quantizes the output and forms its term in carry-save form.
   In one cycle it adds the term into the candidate's running sum and tests
   the new sum against ``best``, and a sum that reaches ``best`` aborts the
   candidate. A 48-entry pass takes 48 cycles (16 outputs of 3 words); a
   16-entry pass takes 16. When kernel 1 aborts, kernel 2 issues its first
   word in the cycle the abort is seen.
3. Inverse. When kernel 2 reaches its last output without an abort, the inverse
   of kernel 2 starts at once on speculation: ``dequant(l[i])`` is broadcast to
   the columns and multiplied with row ``i`` into 48 accumulators. The level is
   read in the cycle its row is issued and dequantized over the next two. If
   kernel 2 loses, the accumulators are cleared and the inverse of kernel 1
   follows (or none for index 0).
4. Output. ``output_stage`` requests the replay of the strip's slot from the
   top, produces the recon beats and levels four coefficients a cycle through
   ``quant_lanes``, adds the HF cost, and writes the levels into ``u_win_h`` or
   ``u_win_v``. It copies the winning kernel's 16 levels out of the cost
   unit's level store when it takes the strip's record, so the next strip's
   forward passes can write the store at once.

Where a select would sit in front of a wide load, we register its decode a
cycle ahead instead, which adds no cycle:

- The mode's transpose and set are decoded into the beat port register, ahead
  of the loader's capture enables.
- The lane values of the quarter that can issue next are chosen a cycle
  ahead and registered in the slice, behind the choice between the loader and
  the output stage. A replay beat that lands in the same cycle is taken from
  the port register.
- The output stage registers the slot's recon and kernel decodes with the
  slot record, ahead of the beat loads and the clock gate enables.
- The recon beat's LF slots and count compares follow ``rec_count`` one beat
  ahead.
- The output stage loads the slot's lambda with the slot record, so the two
  start rows of the HF sum come from a register and not from the QP decode.

The loader's HF zero check compares each coefficient against the limit and
against its negative side by side, which equals ``|c| > limit`` for every
16-bit ``c`` because the limit is below 1024, and keeps the negation of the
coefficient off the path.

Column pipeline, one register each: kernel address, SRAM read, capture at the
macro, operand register at the columns, multiply, tree with the chunk
accumulate, final add with round and clip, quantize (4), cost. The sequencer
sees the outcome of a word 12 cycles after it issued the word.

Every stage holds at most one carry-propagate add. The multiplier rows, the
squares, the quantizer products and the multi-operand sums are reduced in
carry-save form (3:2 compressors) ahead of their one add, and the tree keeps
the chunk accumulate in carry-save form. The four ``quant_lanes`` stages are:

1. quantizer product ``|v| * Q[rem]`` with its rounding, and ``|v|^2``;
2. shift by ``14 + per`` and clip, giving the level;
3. dequantizer product, shift and clip, and ``bitlen`` of the level;
4. error square and ``lambda * rate``, left as a carry-save pair.

The pair goes straight into the cost unit's running sum, the loader's cost0
sum and the output stage's HF sum. The cost unit and the loader add it to
their own registered totals. The output stage keeps the strip total as a
carry-save pair, which the split total adds at the strip end.

``winner_store`` keeps the levels of each split in its memory as a ring,
four 16-bit levels a word. A CU's words start where the previous CU of that
split ended, and a memory can hold the words of several CUs. A strip claims its
words when it ends, and the drain gives back each beat's words as it reads
them. A level write waits while its word still holds an undrained level of an
older CU. The slice keeps a free count for each ring, and the check compares
the word's offset in its strip against that register.

A finished split goes into a finish register of its side and is reported on
``dec_`` once the top has picked the slice's previous CU. Because the pick frees
both splits of that CU, the next CU's strips go on at once and its report can
reach the top while the previous CU still drains:

- A pick that arrives during a drain waits in a one-entry queue and starts when
  that drain ends. One entry is enough because the top picks a slice again
  only after the previous header has left on ``rate_``.
- The discarded split gives its words back at the pick, unless the running
  drain is on the same split. Those words then lie behind the drain in the ring
  and are given back when the drain ends.
- If the finish register is still full when the next split of that side
  finishes, the split stays in the split registers, and that side's next strip
  issues no quarter until it has moved up.
- A pick in the cycle in which a drain ends starts at once. A core reset clears
  the queue, the finish registers and both free counts.

Top
~~~

``coef_ingress`` decodes the header, allocates a new CU to the lowest-numbered
free slice, writes the beats into the CU buffer slot of that slice and split and
cuts them through to the slice. A slice is free for a new CU when it has
accepted both last strips of its previous CU. ``strip_feeder`` replays a slot on
the slice's request. ``recon_egress`` and ``rate_egress`` interleave the four
slices beat by beat. Each ends in a port register with a skid entry behind
it. The arbiter takes a beat whenever the skid entry is empty, so
``recon_ready`` and ``rate_ready`` reach only those two registers.
The ingress beat registers are sampled in every cycle like the header, with
no clock gate, so they are clocked with the other port registers.
``decision_ctrl`` picks the split, writes the decision log
and tells the slice which split to drain. ``ahb_slave`` (fabric domain) and
``core_regs`` (core domain) meet at ``cdc_handshake``.

Rates and latency
-----------------

At 16 columns a large strip with no abort takes 48 + 48 + 48 = 144 column
cycles. Four slices give 4000/144 = 27.78 strips per 1000 cycles
(24.75 million strips a second at 891 MHz) in steady state.

Latency counts from the cycle in which a strip's last beat is accepted on
``coef_`` to the cycle in which its first beat is valid on ``recon_``, for a
strip whose slice is idle. It follows the number of words ``P`` in one forward
pass: 48 for 48 LF entries and 16 outputs, 24 for an 8x8 strip and 16 for 16
entries and 16 outputs. The worst case is a strip whose kernel 2 runs to its end
and loses, so that the inverse of kernel 1 follows the decision:

=============================================  =========  ======  ======  ======
step                                           cycles     P = 48  P = 24  P = 16
=============================================  =========  ======  ======  ======
fixed path (see below)                         13 or 15   13/15   13/15   13/15
kernel 1 and kernel 2                          2P         96      48      32
decision drain                                 12         12      12      12
inverse                                        P          48      24      16
total, slices 0 and 2                          25 + 3P    169     97      73
total, slices 1 and 3                          27 + 3P    171     99      75
kernel 2 wins, slices 0 and 2                  13 + 3P    157     85      61
kernel 2 wins, slices 1 and 3                  15 + 3P    159     87      63
=============================================  =========  ======  ======  ======

The fixed path holds the ingress, the bus to the slice and its capture, the
inverse drain and output beat, the bus back and the ``recon_`` arbitration.
It is two cycles longer to slices 1 and 3, which sit one band register
further from the ingress and from ``recon_``. The first budget of
these steps gave 19 cycles for every slice; the design takes 13 and 15, as
the bench's run ``idle`` measured on every checked strip, and these figures
are the specification's since.

When kernel 2 wins, its inverse starts on speculation and outlasts the decision
drain, which then adds nothing. For a strip sent to an idle engine (every slice
idle and ``recon_ready`` high) both totals are exact. A 4x4 strip has no exact
figure, because its eight-word passes are shorter than the 12 cycles in which an
outcome is seen, and the waits for cost0 and for its levels are not fixed here.

The bound is 180 cycles.

A strip that arrives while its slice is busy has a loaded bound of 324 cycles,
with ``recon_ready`` and ``rate_ready`` held high. It can wait for five things:

- Columns (W1). The strip ahead of it holds the columns for at most
  2P + 12 + P = 156 cycles, when its kernel 2 runs to the end and loses.
  Ingress leaves two cycles between strips, and the strip ahead had its last
  beat accepted at least beats + 1 cycles before this strip's last beat. The
  wait is therefore at most 155 - beats. The worst case is an 8-beat strip
  with P = 48 (8x16 or 16x8) on slice 1 or 3, at 171 + 147 = 318 cycles,
  and 321 when each of the other three slices has a ``recon_`` beat waiting
  in the cycle of its first beat.
- Output of the strip ahead (W2). The strip's record waits for that strip's
  last recon beat. At P = 48 its own decision comes later anyway, and at
  P = 16 the wait adds about 30 cycles to a total near 75.
- Level writes behind a drain (W3). A 32x32 CU fills its split's ring, and
  the first strip of that split in the next CU writes each word only after the
  drain has read it. With four drains sharing ``rate_`` (one beat in four
  cycles) and writes taking the memory port first, that strip ends about 140
  cycles after the pick, and the strip behind it sees about 240 cycles.
- A full finish register (W4). Behind one running drain a slice holds a queued
  pick, a report at the top, a full finish register and the split registers
  of a finished CU, all of one side. Only a fifth CU that finishes that side
  before the drain ends stalls the output stage, for at most the rest of the
  drain. Small CUs take about 90 cycles each on a slice, which leaves the
  stall short or absent, and it stays under 270 cycles even at 40 cycles a
  CU. When the stall ends, the other side's next strip also waits for the
  released strip's output, about 47 cycles more behind a 32x32 CU, so the
  bound needs small CUs to finish at least about 38 cycles apart.

- Replay of the strip ahead (W5). The output stage reads the strip ahead
  back from the CU buffer, and a replay read waits while the ingress writes
  the same memory, since a strip's beats are taken without a gap once it
  has started. Three strips of the other slices in a row (48 beats in about
  54 cycles) hold the strip ahead's output that long. The strip behind sees
  this only through W2 and through the inverse accumulators, which its
  inverse takes once the strip ahead's output has read them. Its forward
  passes do not wait, because the output stage works from its own copy of the
  levels. At P = 48 the passes take 108 cycles and hide the stall. At P = 16
  the strip behind can wait for the stalled output, which ends at most
  171 + 64 + 54 = 289 cycles after the last beat of the strip ahead, and its
  own first beat then comes at most about 317 cycles after its last beat.
  A longer run of writes needs another slice's slot to be freed and loaded
  again while the strip ahead is still being read, which is not bounded
  here.

W1 is the binding case. The W2 to W5 figures are our estimates from the cycle
counts of the RTL, not measured cases, except for the case of the bench run
``replay_latency``: an index-1 8x32 strip behind an index-1 32x8 strip, with
a 32x8 strip for each other slice 87 to 99 cycles after it, took at most 310
cycles, against 309 without those strips. With ``rate_ready`` low a drain has no
upper length, and W3 and W4 grow with it.

Clocks and resets
-----------------

=========  ==========  ========  ==================  ===================
clock      port        period    setup uncertainty   hold uncertainty
=========  ==========  ========  ==================  ===================
core       clk_core    1.122 ns  34 ps               8 ps
fabric     clk_fabric  2.5 ns    75 ps               8 ps
shift      both        10 ns     300 ps              8 ps
=========  ==========  ========  ==================  ===================

The two functional clocks are asynchronous. Each reset must be held low for at
least 16 cycles of the slower clock, 40 ns. That covers the two-stage
synchronizers, behind which a register takes the reset within four edges of
its clock, and one full return to idle of the four-phase handshake.

Floorplan
---------

Slice
~~~~~

The slice outline is sized by the floorplan stage from the synthesized
netlist: the core holds the standard cells and the four memories at 53%
starting utilization, in the plan's 147:112 proportion, on the 0.054 um site
and 0.27 um row, with a 2.16 um margin. The trial synthesis record in runs/
gives the figures of each netlist. The slice came out about 1.7 times the first
estimate of 16,000 um2, because the 16-column slice holds about 85,000 cells
against the 29,000 first planned (the trial synthesis record gives the split
by unit).

- ``u_kern1`` (MY) and ``u_kern2`` (R0) sit at the north corners with their
  pins facing the column array between them.
- ``u_win_h`` (MY) and ``u_win_v`` (R0) sit on the south edge facing each
  other, with the ``lvl_`` pins between them.
- Every signal pin is on the south edge on M3 and M5. Signals route on M2 to
  M6.
- The grid is M1 and M2 rails with M5 and M6 straps, M5 straps over each
  memory, and the supply pins on the M6 straps. The core M5 straps are 2.7 um
  apart, half the M6 pitch, because at 5.4 um the rails under a row of clock
  buffers dropped 0.64% against the slice's 0.4% share. The memories' own
  grid stops 1 um inside the 2 um placement halo, so that core straps reach
  the first row's rail beside each memory.
- The slice has fourteen scan chains (``SLICE_CHAINS``). Thirteen were fixed
  at the RTL freeze, when 8,434 flops would have made twelve chains of 703.
  The output stage's copy of the winning levels took the netlist to 9,136
  flops, 703 a chain on thirteen, so a fourteenth chain was added. The
  current netlist has 9,071 flops, at most 648 a chain.
- Scan flops are swapped in after the grid and stitched by location after
  global placement, into chains of at most 700 flops.

After placement the slice's clock tree is built at SS from BUFx12 buffers,
with clock wires estimated on M5, and the memory clocks are hung on the
nearest ungated register leaf. The tree's buffers and dummy loads are then
held from every later repair, so that the tree stays RVT. The clock gates
stay free, because the ``scan_en`` buffering cannot reach a held gate's SE
pin. From the tree on, each session holds SS for setup and FF for hold, and
hold is repaired with ``scan_en`` free and a 12 ps margin (extraction took up
to 11.5 ps of a 6 ps margin in earlier runs, and flat timing reads hold
inside a block a few ps worse). Slew and load are repaired with a 20% margin
at global route. In the router's session the routed slice is then
extracted and repaired again: slew and load with a 10% margin, setup with a
25 ps margin for the late kit update, and hold. Only new and resized cells
are legalized, and the router routes the changed nets in the same session,
because on a database read in a new session it routes the whole slice
again. The ``scan_en`` port gets its own buffer tree before global
routing, because sign-off holds it by case analysis and the earlier repairs
leave it alone. Global route must end with zero overflow on M2 to M6 (clock
on M4 to M6) before detailed routing starts, and the router runs at a fixed
eight threads, since its result follows the thread count. The GDS is streamed
with the memories as empty cells.

The top's slow, typical and fast views come from the final database, one
corner a session, with the final stage's SPEF read before the SDC. The
view's clock-tree path (``max_clock_tree_path``) is what the top balances
the slices against, so it must carry the slice's wires: without the SPEF it
came out 104 ps short.

Top
~~~

The die follows from the slice outline, so it is derived in the top's
floorplan stage from the slice abstract that it reads:

- width = slice pitch (slice + 10 um channel) + slice + east strip, where the
  east strip is the 25 um keep-out plus the 2 um macro halo;
- height = width / 1.2, so the band between the slice rows takes what is
  left. The band is never lower than a CU buffer (46.8 um), its two 2 um
  halos and a 30 um bus lane of free layers, because the CU buffers close M1
  to M4 at the band's west end, where every bus between the west edge and the
  slices crosses. A trial global route with a 50 um band put all its overflow
  over the CU buffers. The two CU buffers stand 30 um apart.

With the slice at 194.832 x 149.580 um the band's height binds, so the width
follows from the height instead: the die is 456.192 x 380.160 um
(173,426 um2), the band 81.0 um and the east strip 56.5 um.

S0 and S1 sit above the band in R0, S2 and S3 below it in MX, so every slice
faces the band. ``u_cubuf_h`` (MY) and ``u_cubuf_v`` (R0) sit at the west end
of the band with the ingress rows between their pin edges, and ``u_declog``
sits against the east edge. The 25 x 25 um northeast corner is a placement
blockage and a routing obstruction on M1 to M9. Pins: ``coef_``, ``recon_``,
``clk_core`` and ``rst_core_n`` on the west edge, ``rate_`` on the east edge,
``ahb_``, ``clk_fabric``, ``rst_fabric_n`` and the scan ports on the south
edge, except the chains of S0 and S2. Those enter and leave on the west edge
at the two ends of the band, next to the slices' scan pins, because from the
south edge their nets would cross S2 on M7 with no room for a buffer. The
``rate_`` pins keep to 48 um of the east edge below ``u_declog``, so that the
registers behind the rate stage's port clock gates stay close together and
the gates are clocked near their registers. The top floorplan record in
runs/ gives the derivation for the current slice outline.

The top grid is M7 straps onto the slice M6 supply pins and the band's rails,
with an M8 and M9 mesh. The straps stand 5.4 um apart over the slices and
10.8 um elsewhere: at 10.8 um over the slices, the drop along their M6 pins
between straps took VDD to 2.19% with the slices' power in the load, and
every strap over the band stacks vias down to its rails across the buses. The via arrays up to M7 (from the band's M2 rails,
the memories' M4 bars and the slices' M6 straps) use a 0.078 um cut pitch,
since the default arrays break the deck's V6 spacing. The drop analysis
draws a block's power at the middle of each of its supply pin shapes, so the
slice's abstract has its M6 straps cut into pieces of about 5.4 um, with the
gaps halfway between the top's M7 straps, where they change no via array.
For the drop analysis the supplies are fed at bump
sites on a 35 um array, VDD and VSS alternating, so each rail's bumps are
50 um apart, each bump given as several points over its 16 um pad on the M9
straps. The 2% drop per rail is shared as 0.4% in the slice and 1.6% at the
top.

The top's clock tree is built with the slices and memories taken off the
clock, because the tree builder would otherwise put every non-register sink
on one macro tree and delay the register tree by a full slice latency. The
groups of registers under each clock gate are then delayed at the gate until
their mean arrivals at SS agree. The slices hang on the clock port through
one buffer in the band and a driver at each slice's pin, and the register
tree is delayed at its root until its mean arrival meets the slices' pins
plus the insertion delay of the slice view. Each memory takes the net of the
register tree whose arrival at its pin, counting the wire, best meets the
early edge of the registers that write it, since the memories' hold time is
50 ps. The tree's buffers and delay stages are held from repair, and hold is
repaired twice at SS and FF with leave to break setup. After detailed
routing the top is extracted and repaired in the router's session as the
slice is.

Late kit update
---------------

The foundry's late kit update bans 101 SLVT cells: every flip-flop (17 cells
with an ``ff`` group, scan flops included) and, in every logic family, the
cells of the smallest drive (84 cells). A family is the cell name without its
drive suffix, so ``BUFx2`` and ``BUFx12f`` are both ``BUF``. Latches and clock
gates are not flip-flops and stay allowed.

The update also raises the capacitance of M1 to M7 by 10%, both in the layer
RC that repair and global routing estimate with and in the extraction rules.
M8, M9, the vias and every resistance keep the kit's values.

The ECO of each level starts from its signed-off database and keeps the
base's logic. Its sign-off configuration reads, as the synthesized netlist,
the base's synthesized netlist with each banned cell on its twin of the same
function (RVT for a flop, LVT for logic), written at build time by
``flow/eco/synth_update.py``, since the updated Liberty has no banned cell.
