Interface
=========

Macrame-LFNST has two clock domains. Everything on ``coef_``, ``recon_`` and
``rate_`` is synchronous to ``clk_core`` (891 MHz). The AHB-Lite port is
synchronous to ``clk_fabric`` (400 MHz), which is asynchronous to ``clk_core``.
The function behind the ports (regions, quantizer, cost, search, split pick) is
defined in the plan, section Function. This note defines what is seen at the
pins and registers.

All handshakes are valid/ready. A transfer happens on a rising edge of the
port's clock when valid and ready are both high. A source never drops valid or
changes the payload while valid is high and ready is low.

Top-level ports
---------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
port               dir  width  description
=================  ===  =====  ================================================
clk_core           in   1      core clock, 891 MHz (10 ns in shift mode)
rst_core_n         in   1      core reset, active low, asynchronous assertion
clk_fabric         in   1      AHB clock, 400 MHz (10 ns in shift mode)
rst_fabric_n       in   1      HRESETn, active low, released on a clk_fabric edge
scan_en            in   1      scan shift enable; 0 in functional mode
scan_in            in   77     chain inputs (see below)
scan_out           out  77     chain outputs
=================  ===  =====  ================================================

Chains 0 to 55 are the slice chains, fourteen for each slice (slice ``s`` owns
chains ``14*s`` to ``14*s+13``). Chains 56 to 75 are the top's ``clk_core``
chains and chain 76 is the ``clk_fabric`` chain. Every chain holds at most 700
flops. No chain mixes the two clocks. In
functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.

Coefficient input (``coef_``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
port               dir  width  description
=================  ===  =====  ================================================
coef_valid         in   1      beat valid
coef_ready         out  1      beat accepted when high with coef_valid
coef_data          in   256    sixteen coefficients, lane ``k`` in bits
                               ``[16k+15:16k]``, two's complement
coef_last          in   1      last beat of the strip
coef_cu            in   8      CU tag
coef_split         in   1      0 horizontal split, 1 vertical split
coef_strip         in   2      strip index within the split, 0 first
coef_last_strip    in   1      this is the last strip of its split
coef_width         in   3      strip width code (below)
coef_height        in   3      strip height code (below)
coef_mode          in   7      intra prediction mode, 0 to 66
coef_qp            in   6      quantization parameter, 0 to 63
=================  ===  =====  ================================================

Size codes 0 to 5 mean 1, 2, 4, 8, 16 and 32. Codes 6 and 7 are not allowed.
The strip area (width times height) must be 16 to 256. A strip is sent as
``area/16`` beats in raster order (row by row, left to right), coefficient
``n`` of the strip in beat ``n/16``, lane ``n%16``. ``coef_last`` is high on the
final beat and only there. The header fields (``coef_cu`` to ``coef_qp``) must
be the same on every beat of a strip.

Rules for the sender:

- Every CU is an ISP CU as the plan defines it in section Split pick and
  records, with each split sent as its ``n`` strips of the shapes given there.
  Other CUs are not allowed.
- Every CU sends both splits, each as its strips in index order. The strips of
  the two splits may be interleaved in any way.
- At most four CUs are open at once. A CU is open from its first beat until
  both of its last strips (``coef_last_strip`` high) have been sent.
- A CU tag may be used again only after the last ``rate_`` beat of its previous
  use (``rate_last`` with that tag). A core reset ends every CU, and every tag
  may be used again after it.
- ``coef_mode`` must be 0 to 66 and the size codes 0 to 5.

``coef_ready`` is low while the core is in reset, while the strip cannot be
taken, and while ``CTRL.enable`` is 0 except for the rest of a strip whose
first beat has been accepted. A strip cannot be taken when its CU is new and no
slice is free for a new CU, or when the strip slot of its slice and split still
holds the previous strip of that split. A new CU goes to the lowest-numbered
slice that has taken both last strips of its previous CU. A slot is free again
at the latest when the last ``recon_`` beat of its strip has been taken. The
rate in the plan, section Rates and latency, assumes a sender that presents
each strip only after the previous strip sent to the same slice and split has
left ``recon_``, with the slice known from the allocation rule. ``coef_ready``
never depends on ``coef_valid`` in the same cycle. Once the first beat of a
strip is accepted, ``coef_ready`` stays high for the rest of that strip unless
a reset occurs.

Reconstruction output (``recon_``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
port               dir  width  description
=================  ===  =====  ================================================
recon_valid        out  1      beat valid
recon_ready        in   1      sink accepts the beat
recon_data         out  256    sixteen dequantized primary coefficients, same
                               layout as ``coef_data``
recon_cu           out  8      CU tag of the strip
recon_split        out  1      split of the strip
recon_strip        out  2      strip index
recon_beat         out  4      beat number within the strip, 0 first
recon_last         out  1      last beat of the strip
=================  ===  =====  ================================================

Each strip produces exactly as many beats as it was sent with, in beat order.
Beats of strips from different slices can interleave beat by beat (round robin
over the four slices). Two strips from one slice never interleave, and a slice
outputs its strips in the order that it received them. Beats of a CU's last
strips can still wait at ``recon_`` after its ``rate_last``, so they can meet
the next use of its tag.

Rate output (``rate_``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
port               dir  width  description
=================  ===  =====  ================================================
rate_valid         out  1      beat valid
rate_ready         in   1      sink accepts the beat
rate_data          out  192    header or twelve levels
rate_cu            out  8      CU tag of the beat
rate_first         out  1      header beat of a CU
rate_last          out  1      last beat of a CU
=================  ===  =====  ================================================

After the split pick, the picked split of each CU is sent as one header beat
followed by its level beats. Header beat layout:

=============  ================================================================
bits           field
=============  ================================================================
[47:0]         picked split's total cost
[48]           picked split, 0 horizontal, 1 vertical
[50:49]        number of strips in the split, minus one
[58:51]        LFNST index of each strip, strip ``k`` in ``[52+2k:51+2k]``
[106:59]       other split's total cost
[191:107]      zero
=============  ================================================================

Level beats carry the levels of the split's strips in strip order, each strip
in raster order, twelve levels a beat, level ``m`` of the beat in bits
``[16m+15:16m]``. The final beat is padded with zero levels. A CU with total
area ``A`` sends ``1 + ceil(A/12)`` beats, and ``rate_last`` is high on the
final one. Beats of CUs from different slices can interleave beat by beat;
``rate_cu`` tags every beat. The CUs of one slice come out in the order that
their picks were made.

AHB-Lite slave (``ahb_``, south edge, ``clk_fabric``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ===================================================
port            dir  width  description
==============  ===  =====  ===================================================
ahb_hsel        in   1      slave select
ahb_haddr       in   16     byte address
ahb_htrans      in   2      transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite      in   1      write
ahb_hsize       in   3      transfer size
ahb_hburst      in   3      burst type (not used for decoding)
ahb_hprot       in   4      protection (ignored)
ahb_hwdata      in   32     write data (data phase)
ahb_hready      in   1      previous transfer complete on the bus
ahb_hrdata      out  32     read data
ahb_hreadyout   out  1      this slave's transfer complete
ahb_hresp       out  1      0 OKAY, 1 ERROR
==============  ===  =====  ===================================================

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are
supported. Every access other than the ones in the map below, and every access
that the map marks as refused, gets a two-cycle ERROR response and changes
nothing. BUSY and IDLE transfers get a zero-wait OKAY.

Accesses to registers in the core domain pass through a four-phase handshake
and take several ``clk_fabric`` cycles with ``ahb_hreadyout`` low. While the
core is in reset, those accesses answer ERROR.

Register and memory map
-----------------------

=============  ===========  ====  =============================================
address        name         acc.  description
=============  ===========  ====  =============================================
0x0000         ID           RO    0x4C464E31; answered in the fabric domain
0x0004         CTRL         RW    bit 0 ``enable``; other bits read 0
0x0008         STATUS       RO    bit 0 ``busy`` (a CU has been taken and its
                                  last ``rate_`` beat has not), bits [7:4]
                                  busy per slice (bit 4+s for slice ``s``),
                                  bit 8 ``ready`` (same as ``coef_ready``)
0x000C         STRIPS       RO    strips completed since core reset, 32 bits,
                                  wrapping
0x1000-0x17FC  DECLOG       RO    decision record of CU tag ``t``: low word at
                                  ``0x1000+8t``, high word at ``0x1004+8t``
0x2000-0x3FFC  KERNEL       RW    kernel memory word: bit 12 selects kernel 1
                                  (0) or kernel 2 (1), bits [11:4] the word
                                  address, bits [3:2] the 32-bit lane
=============  ===========  ====  =============================================

CTRL resets to 0 on a core reset. While ``enable`` is 0 the engine starts no
strip on ``coef_``. Clearing ``enable`` does not stop strips already accepted,
and a strip whose first beat has been accepted is taken to its end.

Kernel window. Lane ``k`` holds bits ``[32k+31:32k]`` of the 128-bit word. A
write to lanes 0 to 2 goes into an assembly register. A write to lane 3 writes
the whole assembled word into the addressed kernel memory of all four slices at
once. A read returns the lane of the word read from slice 0. The window is
refused (ERROR, nothing changed) while ``CTRL.enable`` is 1 or ``STATUS.busy``
is 1. The assembly register is not reset, so the lanes of a word must all be
written after a core reset.

Decision log. A read of the low word of an entry reads the whole 64-bit record
and keeps its upper half. A read of the high word returns that kept upper half
if the previous decision-log read was the low word of the same entry, and
otherwise reads the memory. A record is written once per CU, one core cycle
after the split pick. A read that meets that write in the same cycle returns the
record as it was before the write. The memory is not cleared by reset. Record
layout (64 bits):

==========  ==================================================================
bits        field
==========  ==================================================================
[47:0]      picked split's total cost
[48]        picked split, 0 horizontal, 1 vertical
[50:49]     number of strips in the split, minus one
[58:51]     LFNST index of each strip, strip ``k`` in ``[52+2k:51+2k]``
[59]        1
[63:60]     slice that took the CU, one-hot (bit 60+s for slice ``s``)
==========  ==================================================================

Resets
------

``rst_core_n`` is asynchronous and reaches the core through a two-stage
synchronizer. ``rst_fabric_n`` is the bus's HRESETn and resets the fabric
domain directly; the core sees it through its own synchronizer.

Core reset alone. Every strip and drain in flight is dropped. ``coef_ready``,
``recon_valid`` and ``rate_valid`` fall within four ``clk_core`` edges of
``rst_core_n`` falling and stay low until three edges after it rises. They fall
on the third edge when the synchronizer's first stage takes the fall on the
first edge, and on the fourth when it misses it. A beat that ``coef_`` accepts
inside that four-edge window is dropped. The SRAMs keep their contents
(kernels and decision log). CTRL.enable returns to 0. AHB accesses to core
registers answer ERROR while the core is in reset, and one that is pending when
the core reset starts is completed with ERROR. Such a write may already have
taken effect. A kernel word then holds its old or its new value, the same in
all four slices. The fabric side reads the core's reset state through a
synchronizer, so a core-domain access that starts within three ``clk_fabric``
edges of ``rst_core_n`` rising can also answer ERROR. The first core-domain
access that starts later completes.

Fabric reset alone. The engine keeps running and its outputs are unaffected. A
pending AHB response is discarded, and a kernel-word or register write that has
already reached the core takes effect. The assembly register keeps its value.

Minimum reset length. Each reset must stay low for at least 16 cycles of the
slower clock (40 ns in functional mode), which clears both synchronizers and
returns the handshake to idle on both sides. The first access on any port is
allowed in the first cycle after the reset rises (``coef_`` and AHB-Lite see
ready low or ERROR until the logic behind them is out of reset).

Meeting requests
----------------

- Kernel writes while the engine is enabled or busy answer ERROR and change
  nothing.
- Four slices finishing on one cycle: their ``recon_`` beats interleave round
  robin starting after the slice served last; their split picks are made one a
  cycle in slice order, and their ``rate_`` beats interleave round robin.
- A decision-log read in the cycle of that entry's write returns the old
  record.
- A strip for a slot that is still busy waits at ``coef_`` and holds the port.
- CU tag reuse before the previous ``rate_last`` of that tag is not allowed.

Slice ports (``lfnst_slice``)
-----------------------------

The slice is a hardened block; its ports are on its south edge and are
registered on both sides. It is clocked by ``clk_core`` only and reset by the
top's synchronized core reset on ``rst_core_n`` (active low, synchronous use).

============================  ===  =====  =====================================
port                          dir  width  description
============================  ===  =====  =====================================
clk_core                      in   1      core clock
rst_core_n                    in   1      synchronized core reset
scan_en                       in   1      scan shift enable
scan_in                       in   13     chain inputs
scan_out                      out  13     chain outputs
strip_valid                   in   1      load beat (cut through from coef\_)
strip_replay                  in   1      replay beat for the output stage
strip_data                    in   256    beat data
strip_last                    in   1      last load beat of the strip
strip_split                   in   1      split of the beat
strip_cu                      in   8      header, valid with strip_valid
strip_index                   in   2      header
strip_last_strip              in   1      header
strip_width                   in   3      header
strip_height                  in   3      header
strip_mode                    in   7      header
strip_qp                      in   6      header
fetch_valid                   out  1      request the next replay beat (pulse)
fetch_split                   out  1      the slot's split
rec_valid                     out  1      recon beat valid
rec_ready                     in   1      top can take the beat
rec_data                      out  256    recon beat data
rec_cu                        out  8      tag
rec_split                     out  1      split
rec_strip                     out  2      strip index
rec_beat                      out  4      beat number
rec_last                      out  1      last beat of the strip
dec_valid                     out  1      a split of a CU is complete (pulse)
dec_split                     out  1      which split
dec_cu                        out  8      tag
dec_total                     out  48     the split's total cost (bits 47:38 zero)
dec_strips                    out  2      strips in the split minus one
dec_index                     out  8      LFNST index per strip
dec_pick_valid                in   1      top's pick for the slice's CU (pulse)
dec_pick_split                in   1      picked split
lvl_valid                     out  1      level drain beat valid
lvl_ready                     in   1      top takes the drain beat
lvl_data                      out  192    twelve levels
lvl_cu                        out  8      tag
lvl_last                      out  1      last drain beat of the CU
kw_valid                      in   1      kernel memory access (pulse)
kw_write                      in   1      1 write, 0 read
kw_kernel                     in   1      0 kernel 1, 1 kernel 2
kw_addr                       in   8      word address
kw_data                       in   128    write data
kw_rvalid                     out  1      read data valid
kw_rdata                      out  128    read data
============================  ===  =====  =====================================

A slice has one strip slot per split in the top's CU buffer. The top sends a
strip's load beats only when the slot is free, so the slice never stalls
``strip_valid``. Each ``fetch_valid`` pulse asks for one replay beat of the
split's slot, and the slice keeps at most two beats requested and not yet
taken. The top answers every pulse with exactly one beat, in beat order, in a
cycle without a load beat for that slice, and frees the slot after the strip's
last beat has been replayed. A slice can stall its output stage on
``rec_ready`` and then simply stops asking. ``dec_`` reports each split's total once its last
strip has been output and the top has picked the slice's previous CU; when both
splits of a CU have reported, the top answers with ``dec_pick_valid``, and the
slice then drains the picked split's levels on ``lvl_`` (the other split's
levels are discarded). A pick can arrive while the slice still drains the
previous CU. The slice then drains it right after that CU's last beat, and the
top sends no further pick to that slice until the queued CU's header has left
on ``rate_``. The top adds the header beat on ``rate_``.
