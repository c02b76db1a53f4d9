=========================================
Run 029: both levels signed off
=========================================

The testbench of commit ``db78ead`` counts every SRAM access of each frame
through the project's memory model: in each of the six SRAMs every panel
word must be read once before its single compare write and once by the
coalescer after it (up to the band's screen tile in a band frame), no word
outside the panel may be touched, and nothing may be touched between frames
but BIST, whose March C- accesses are counted too. A copy of the RTL that
keeps SRAM 5 enabled through the coalesce scan fails it::

    BENCH FAIL at 59454.264 ns: frame 1: SRAM 5 has 88 reads and 40 writes, expected 80 and 40 for a 20x2 grid with 0 BIST runs

With it the top's testbench catches 26 of 30 mutants, and the mutant row
left ``signoff/pending``. Both levels were then signed off whole on the
layouts of run 028, the tile first: ``signoff run signoff/dtc_tile.toml -j 8
--record`` (18 minutes) and ``signoff run signoff/dtc_top.toml -j 8
--record`` (26 minutes), followed by ``make own-checks``. The verdict lines
were::

    SIGNOFF PASS dtc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dtc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

1. Results
==========

The figures that changed against run 028 are given in the following table.
Layout, timing, drop and power are those of run 028.

============================  ====================  ====================
Figure                        Run 028               This run
============================  ====================  ====================
Top verdict                   SIGNOFF OPEN          SIGNOFF PASS
Top mutants, all              25 of 30              26 of 30
Top mutants, control          17 of 20              17 of 20
Tile mutants, all / control   30 / 19 of 30 / 20    30 / 19 of 30 / 20
Own checks                    6 passed              6 passed
============================  ====================  ====================

The survivors of the top's draw are a tile egress hold branch, one
inverted CRC bit, a clamp held open and a request field's reset value, and
in control logic an early ``iso_en`` release while the tiles are held in
reset, the compare unit's SRAM enable gate and the hash beat count (runs 005
and 018).

2. Not checked
==============

The release bars were not applied. At a release only a design's own bench
counts, and the tile's sign-off reports 63.3% and 65.0% of its mutants for
the top testbench alone, against 100% and 95% with the tile testbench,
which stands as an extra bench. DRC is sampled as in run 028.
