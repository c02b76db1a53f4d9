=========================================
Run 018: SRAM faults and tiles off
=========================================

The top's mutant bar was missed at 24 of 30 (run 005), and coverage left
the BIST mismatch branch and the compare unit's parity checks unrun, since
the testbench could not make a memory fail. The project's SRAM simulation
model now takes armed faults (stuck bits, a coupling fault and a one-time
upset), and the ``bist`` case runs a failing BIST before a passing one and
then upsets stored words between frames. The run was ``signoff run
signoff/dtc_top.toml --only design,bench,coverage,mutants -j 4`` on the
testbench of commit ``99b2005``, against the same command on ``7edcd35``.

1. Results
==========

The figures before and after are given in the following table.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
Bench, all twelve runs      pass, 14.4 s        pass, 16.2 s
Lines covered               99.15% (1047)       99.81% (1054)
Branches covered            98.89% (445)        99.56% (448)
Mutants, all modules        24 of 30            25 of 30
Mutants, control logic      17 of 20            17 of 20
==========================  ==================  ==================

The caught mutant ends BIST one cycle early. The failing BIST run now must
read ``0x2B02`` in ``BIST`` and the exact first failing address of each
memory, including word 2047 of SRAM 5, whose coupling fault only the last
read of the run sees. A byte-parity bit and a dirty bit flipped in stored
words must each give a window, and the next frame nothing.

Each new test was seen to fail on a scratch copy of the RTL: BIST ending
one cycle early (``BIST after a run with FAIL 2b expected: 0x01c reads
00000b02, expected 00002b02``) and the parity check removed (``frame 5
requested 0 windows, expected 2``).

2. Tiles off
============

A second testbench top, ``dtc_tb_tiles_off``, drives every tile output to
new random values in each core cycle from the fall of ``pmic_sw_req`` until
the tiles leave reset with the rail good, and checks that the chain
outputs, the east port and ``west_ready`` stay quiet. The sign-off's design
check refuses a bench that forces signals inside the design, so it runs as
the project's own check (``make tiles-off``, in CI). A copy of the RTL with
one clamp held open fails it (``tile chain outputs 739474ae on scan_out
while the tiles are isolated``).

3. What is open
===============

Five survivors remain, so the bar for all modules is unmet and stays in
``signoff/pending``. The clamp held open on one signature bit is not caught
even by the tiles-off bench, because ``sig_data`` is read only in a hash
pass, which never runs while a tile is off. The others are those of run 005: a tile
egress hold branch, a consistent inversion of one CRC bit, extra SRAM reads
while coalescing and a request field's reset value while the request is not
valid. The coverage points left are a default branch of frame control and
the coalescer's wait for a full rectangle queue in the band state.
