==========================================
Run 065: power of the grade by group
==========================================

The power of the grade's routed tile and top was split by group from the
whole sign-off runs ``dtc_tile_g12`` and ``dtc_top_g12`` of run 066, on
the blend workload at TT with ``clk_core`` at 0.833 ns, with
``scripts/power_groups.py`` and ``scripts/power_activity.py``
(``runs/power/065_tile.rst``, ``065_top.rst`` and
``065_top_activity.rst``). The top's run counts each tile with the
7.991 mW of the tile's own run and each SRAM with the 3.0 mW of its
``power.macro_mw``, so both were given to the script::

    python3 scripts/power_groups.py build/signoff/dtc_tile_g12 --out runs/power/065_tile.rst
    python3 scripts/power_groups.py build/signoff/dtc_top_g12 --macro-mw fakeram7_2048x39=3.0 \
        --block-mw dtc_tile=7.991 --out runs/power/065_top.rst
    python3 scripts/power_activity.py build/signoff/dtc_top_g12 --out runs/power/065_top_activity.rst

1. Results
==========

The groups of both levels are given in the following table in mW, with
the base grade's tile of run 043 and its ECO top of run 047 beside them.

==========================  ===========  ===========  ===========  ===========
Group                       Tile, base   Tile, grade  Top, base    Top, grade
==========================  ===========  ===========  ===========  ===========
Clock network               1.009        1.252        3.735        4.299
Registers                   3.079        3.495        6.836        7.735
Combinational               2.794        3.244        2.478        2.577
SRAM leakage                -            -            0.773        0.773
SRAMs, ``power.macro_mw``   -            -            18.000       18.000
Tiles, from their own runs  -            -            55.054       63.928
Total                       6.882        7.991        86.877       97.312
Limit of the grade          -            8.6          -            105
==========================  ===========  ===========  ===========  ===========

The grade's period is 11.7% shorter, so the same workload runs 13.2%
more cycles a second. The tile rose by 16.1%, and the top by 12.0%, of
which the eight tiles make 8.87 mW and the top's own cells 1.56 mW. The
18 mW that sign-off adds for the SRAMs does not follow the clock, which
holds the top's rise below the clock's.

In the tile the clock network rose most, by 24.1%. The grade's tile tree
gives a mean insertion of 247.4 ps against 210.9 ps (run 060), and its
hold buffers take 0.456 mW (1,664
cells). At the top the hold buffers take 0.080 mW (1,249 cells, 706 of
which never toggle in the workload), against 0.460 mW for the base
grade's 2,526 in run 043. The six SRAM clocks do not toggle in the
workload window, so the macros take leakage alone, as in the base
grade's ECO. The register groups rose by 13.5% (tile) and 13.2% (top),
in step with the clock.

2. Not checked here
===================

Power at SS and FF was not computed, and the blend workload is the only
one. The SRAM's 3.0 mW is the sign-off's fixed allowance, not a figure of
the macro. Glitch power is left out, since the activity comes from a run
without cell delays.
