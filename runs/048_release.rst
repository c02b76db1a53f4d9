==========================================
Run 048: release 1.2 from a clean checkout
==========================================

``make signoff`` ran on a clean clone of commit ``5a4a87d`` with an empty
build folder, on 8 sign-off jobs, without ``RECORD``, so that the whole runs
compared their main figures with the committed ``runs/signoff.csv`` (runs
043 and 047). It started at 23:21:50 and ended at 01:15:52 (114 minutes),
on a machine of 15 cores and 48 GB, beside DRC draws on 3 jobs for all of
that time, on 6 jobs for its last ten minutes, and ``make handoff`` for
five minutes. Every step passed::

    === tile-gds tile-views tile-picture top-final eco-final: pass      (5 min)
    SIGNOFF PASS dtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS dtc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS dtc_top_eco: 32 passed; not applicable: antenna, rebuilt
    === own-checks-eco: pass                                            (6 passed, 0 failed)
    SIGNOFF PASS dtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels   (release)
    SIGNOFF PASS dtc_top_eco: 32 passed; not applicable: antenna, rebuilt                        (release)
    7 passed, 0 failed (01:15:52)

The steps started at: build 23:21, tile 23:26, release 1.1's top 23:31,
ECO 00:01, own checks 00:32, tile release 00:40, ECO release 00:46. The
record check passed in every whole run (25 figures of the ECO), and the
faults check of the ECO's release run caught all ten planted faults, the
stuck-open SRAM gate and the flat timing fault among them. The ECO's goals
passed (8 of 8): power 86.877 mW against 90, 6 cells added and 19 nets
rerouted against 100 each, setup +45.7 ps and hold +12.9 ps.

The DEF and GDS of the ECO and the tile's GDS were the same, byte for
byte, as those of runs 046 and 047 and of the clean clone that CI built,
so every figure of run 047 stands for release 1.2. The ECO's whole run's
summary is in ``runs/signoff/dtc_top_eco_excerpt.txt``.

1. DRC windows of the ECO
=========================

``make eco-drc-windows`` (``scripts/eco_windows.py``) lists the windows of
10 um that hold a cell that the ECO added or any wire or via of a net whose
wiring changed: 103 of the top's 1,156, for the six gates and 19 nets. Two
of the nets (``_13438_`` and ``net8228``) were moved by the router next to
the gates without the stage touching them, and the stage's own report,
which lists the nets it routed again, leaves them out; the target names
them. ``scripts/drc_windows.py --wanted`` counts the wanted windows that
the drc check's draws took. Every draw passed with no marker.

The draws are given in the following table. Seed 1 is the whole run's
draw (run 047, the same windows in run 048), seeds 2 to 5 ran in a build
of their own from the same commit, whose DEF and GDS were byte-identical,
and seeds 6 to 10 in the main build, each with
``signoff run signoff/dtc_top_eco.toml --only drc --seed N --out DIR -j 3``
(33 to 34 minutes each).

=======  =========  ===================  ==========================
Seeds    drc        Windows together     Wanted windows together
=======  =========  ===================  ==========================
1        pass       232                  23
1 to 5   pass       568                  73
1 to 7   pass       664                  82
1 to 10  pass       778 (67.3%)          87 of 103
=======  =========  ===================  ==========================

The 16 wanted windows never drawn are the following, in um. All 16 are
among the windows that release 1.1's ten draws never reached either, so
the draw, which weights windows by their signal wire, is unlikely to reach
them with a few seeds more.

======  ===  =======  =======  =======  =======  ==============================================
Column  Row  Left     Bottom   Right    Top      Holds
======  ===  =======  =======  =======  =======  ==============================================
11      23   105.662  227.944  115.268  237.854  clock net of the gates of ``u_sram_2`` and 5
3       24   28.817   237.854  38.423   247.765  test-mode net of the gates of ``u_sram_2`` and 5
4       24   38.423   237.854  48.028   247.765  the same test-mode net
7       24   67.240   237.854  76.845   247.765  the same test-mode net
8       24   76.845   237.854  86.451   247.765  the same test-mode net
9       24   86.451   237.854  96.056   247.765  the same test-mode net
13      24   124.873  237.854  134.479  247.765  ``_13438_``, moved by the router
14      24   134.479  237.854  144.085  247.765  ``_13438_``
15      24   144.085  237.854  153.690  247.765  ``_13438_``
10      56   96.056   554.993  105.662  564.904  enable net of ``u_sram_0`` and 3
3       58   28.817   574.814  38.423   584.725  test-mode net of the gates of ``u_sram_0`` and 3
4       58   38.423   574.814  48.028   584.725  the same test-mode net
8       58   76.845   574.814  86.451   584.725  clock net of the gates of ``u_sram_0`` and 3
7       59   67.240   584.725  76.845   594.635  that test-mode net
9       59   86.451   584.725  96.056   594.635  that test-mode net
11      59   105.662  584.725  115.268  594.635  the gate ``u_sram_3.u_icg.u_cell`` and its nets
======  ===  =======  =======  =======  =======  ==============================================

The gate of ``u_sram_3`` stands in a window that no draw reached, so that
gate and 15 other windows of the ECO's wiring are unchecked by the deck.
The other five gates' windows were drawn. The whole die stands as at
release 1.1: 778 of 1,156 windows in ten draws, 67.3%.
