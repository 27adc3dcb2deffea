=====================================
itapua-vr verification
=====================================

1 Method
========

The reference model (``model/itapua_vr_model.py``) is written from the
specification and computes every output beat of a tile bit for bit. Its
generator (``model/gen_cases.py``) writes the test cases into ``tests/cases``.
The self-checking testbench (``tb/itapua_vr_tb.sv``) drives each case's input
beats into the design, collects the output beats and compares them with the
model's.

2 Case files
============

Each case NAME has two files, read with ``$readmemh``. One word is one line
of hexadecimal digits.

The input file ``NAME.in.hex`` holds one 136-bit word (34 digits) per input
beat.

=========  =============================================================
Bits       Field
=========  =============================================================
[127:0]    ``s_axis_tdata``
[129:128]  ``s_axis_tuser``
[130]      ``s_axis_tlast``
[134:131]  0
[135]      1 marks the end of the file's beats, the rest of the word is 0
=========  =============================================================

The expected file ``NAME.out.hex`` holds one 152-bit word (38 digits) per
output beat, tile by tile, each tile ending with its status beat.

=========  =============================================================
Bits       Field
=========  =============================================================
[127:0]    ``m_axis_tdata``
[143:128]  ``m_axis_tuser``
[144]      ``m_axis_tlast``
[150:145]  0
[151]      1 marks the end of the file's beats, the rest of the word is 0
=========  =============================================================

Within a tile the model lists rows by path order, then row, then half. The
bench compares each tile's beats as a set, and checks the ordering rules of
section 3.6 of the specification separately. In a status beat the bench
compares bits [79:0] exactly, except bits [79:64] of a tile with flag 8 set,
and does not compare bits [111:80], which are timing-dependent.

The generator leaves out any tile in which an active edge overflow would
occur after the tile is fully covered, since flag 5 of such a tile depends on
when the stop arrives.
