================================================
Run 063: the grade's spare stages and own checks
================================================

The spare stages of release 1.4 (runs 054 and 055) ran unchanged on the
grade's routed tile and top, in the build of commit ``84bd123`` made from
an empty build folder (``make g12-tile-spares g12-top-spares``). Their
DEF and GDS are held by ``runs/layouts_1.5.sha256``. The spare tile was
then signed off under ``signoff/dtc_tile_g12_spares.toml`` and the spare
top under ``signoff/dtc_top_g12_spares.toml`` in whole runs (run 066),
and the project's own checks ran on the spare top with the spare tile
(``make g12-own-checks-spares``, 20:49 to 21:03 on 2026-12-23).

1. Stages
=========

The cluster contents and distance rules are those of release 1.4
(specification, section 12.4). Each cluster holds fifteen cells: two
each of INVx1, BUFx2, NAND2x1 and NOR2x1, one each of AND2x2, OR2x2,
XOR2x2, AO22x1 and SDFHx1, and a TIELO and a TIEHI, all RVT. The stages'
reports (``reports/7_1_spares.txt``) give the figures in the following
table, with release 1.4's spare layouts of runs 054 and 055 beside them.

===========================================  ==========  ==========  ==========  ==========
Figure                                       Tile, 1.4   Tile, g12   Top, 1.4    Top, g12
===========================================  ==========  ==========  ==========  ==========
Logic cells of the start                     15,158      16,093      32,458      31,722
Registers                                    2,774       2,774       5,386       5,387
Clusters                                     12          12          48          44
Spare cells                                  180         180         720         660
Share of the logic cells                     1.19%       1.12%       2.22%       2.08%
Largest register-to-cluster distance         17.4 um     17.5 um     19.9 um     20.1 um
Distance rule                                20 um       20 um       25 um       25 um
Clusters within 25 um of u_ahb_regs median   -           -           3           4
Clusters within 25 um of ahb_hrdata median   -           -           2           2
Start cells moved, removed or resized        0           0           0           0
Nets added (tie nets)                        12          12          48          44
Router violations of the tie routing         0           0           0           0
===========================================  ==========  ==========  ==========  ==========

The top's cover gave 44 clusters, four fewer than the base grade's 48,
of which two had been added there at the ``ahb_hrdata`` cells. Why the
grade's registers needed fewer was not traced. The farthest register of the
top, ``u_cdc.status_hold[103]``, is 20.1 um from cluster ``c26``, within
the 25 um rule. The stages' own timing of the start and of the spare
layout is the same at every corner (top: 11.9 ps setup at SS and 9.2 ps
hold at FF), so the spares change no path. Those absolute figures are not
the layout's: the stage reads the constraints before the parasitics, as
run 059 found, and sign-off reads +23.6 and +15.2 ps.

2. Sign-off
===========

Both whole runs passed::

    SIGNOFF PASS dtc_tile_g12_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtc_top_g12_spares: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check held each spare layout to the grade's routed layout of
its level on ports, pins, pin order, outline, placement, logic and clock
tree, with the spare cells excepted. Its figures and the goals are given
in the following table.

========================  ==========  ==========  ==========================
Figure                    Spare tile  Spare top   Goal
========================  ==========  ==========  ==========================
Cells added               168         616         -
Cells moved               0           0           0
Cells removed             0           0           0
Cells resized             0           0           0
Nets rerouted             12          44          exactly the tie nets
Setup slack, SS           +25.7 ps    +23.6 ps    at least +15 ps
Hold slack, FF            +13.7 ps    +15.2 ps    at least +10 ps
Power, blend workload     7.991 mW    97.32 mW    at most 8.6 and 105 mW
Cell area                 2,518.2     4,356.4     within 2% of the record
                          um2         um2
========================  ==========  ==========  ==========================

As at release 1.4, sign-off counts one cell a cluster fewer as added than
the stages place (168 of 180 and 616 of 660). The uncounted cell is each
cluster's TIEHIx1, whose output drives nothing. This was found with the
frozen check alone (``--only frozen``, own output folder, 37 s each) on
two scratch copies of the spare tile's DEF. With the 12 TIEHIx1 cells
taken out it still counted 168 cells added, and with the 12 AO22x1 cells
taken out instead (their pins removed from the tie nets) it counted 156.
The scratch copies and their configuration were not kept. Release 1.4's
168 of 180 and 672 of 720 are one a cluster short in the same way, with
the same cluster contents, but were not tested so.
The drc check of each run drew 36 of the tile's 40 windows and 232 of the
top's 1,156 and found no violation.

3. Own checks
=============

``make g12-own-checks-spares`` passed 6 of 6 checks with the spare top,
the spare tile and their sign-off runs, at the grade's period
(``+period_ns=0.833``)::

    CLAMPS PASS                 1,848 tile outputs, each to its own clamp alone
    SCAN PASS                   4 tile chains, 2,050 bits; 40 top chains, 23,261 bits; no mismatch
    FOUR-STATE PASS             control outputs known 17.9 ns after both resets, 0 clamp outputs
                                passed a tile output while it was off, no top register or output
                                bit lost across two sleeps; 44 top and 12 tile spare flops left out
    tiles-off                   BENCH PASS in the power and four-state runs
    LEVEL PASS                  tile 16,273 instances, 0 SLVT; top 32,382 instances, 2,614 SLVT (8.1%),
                                1.6% over the eight tiles and the top; die 163.296 x 673.920 um,
                                seven channels of 9.720 um, tile column 4.320 um from the west edge
    FLAT PASS                   setup +23.6 ps at SS, hold +13.6 ps at FF (inside the tiles;
                                +15.8 ps in the top)

Flat timing counts every port budget from the reference registers that
the spare top's sign-off run chose at each mode and corner
(``FLAT_SHARED_REFERENCE``), without the 20 ps padding of the base grade.
Flat hold inside the tiles equals the tile's own figure (13.6 against
13.7 ps), and flat hold in the top reads 0.6 ps better than the top's own
run (15.8 against 15.2 ps). The level figures give the top's
``clk_core`` insertion at its port registers as 584.8 ps mean at SS,
spread 50.1 ps, and the tile's as 245.8 ps, against about 530 and
210 ps in the base grade.

``make drc-rest`` checked the windows that the sign-off's draws did not
reach. On the spare tile the 4 undrawn windows passed with 2,211 markers,
all of the 14 stock rules that the two spare runs list. The spare top's
924 undrawn windows are in run 066.

4. Not checked here
===================

The clusters were
not re-planned for the grade: the stage's cover ran as released and its
figures stand within the rules. Scan was flushed in the shift mode only,
as at release 1.4, and no chain holds a spare flop. The shorter clock
trees of the architecture plan (tile insertion 210 ps, top mean about
530 ps at SS) were not built. The grade's trees are longer, and the
closure did not need them shortened.
