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
