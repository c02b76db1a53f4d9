===================================
Run 043: the layouts of release 1.1
===================================

The flow of commit ``c82ff23`` (runs 041 and 042) was built from an empty
build folder on this machine: ``make tile-gds tile-views tile-picture
top-final`` took 4 minutes. The top's layout was the same, byte for byte,
as build O of run 041. Both levels then had their whole sign-off, one at a
time, with ``signoff run signoff/NAME.toml -j 8 --record`` (tile 5 min 43 s,
top 32 min 56 s), and ``make own-checks`` ran on those runs (8 min 46 s).
Excerpts of both sign-off reports are in ``runs/signoff/``.

1. Verdicts
===========

::

    SIGNOFF PASS dtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    6 passed, 0 failed        (make own-checks)

The main figures, each the sign-off's own:

======================================  ==============  ==============
Figure                                  Tile            Top
======================================  ==============  ==============
Setup slack, SS                         +30.6 ps        +46.1 ps
Hold slack, FF                          +14.9 ps        +12.9 ps
Power, blend workload, TT               6.882 mW        104.077 mW
Cell area                               2,417.0 um2     4,400.3 um2
Placed instances, fill and taps out     15,158          32,458
Synthesized cells                       12,282          23,460
Static IR drop, worst net               0.144% (VDD)    1.246% (VDD)
Port skew ``clk_core``, SS              9.1 ps          14.6 ps
Mean ``clk_core`` arrival, SS           210.9 ps        529.4 ps
Mutants, all / control                  29 / 19         27 / 17
Coverage, lines / branches              100 / 100%      99.82 / 99.57%
======================================  ==============  ==============

The top's power counts each tile at its own run's 6.882 mW. The worst setup
path runs from ``east_ready`` into the egress data registers, and the worst
hold at FF from ``u_frame_ctrl.west_req_x1[2]`` to a scan input of the
egress. Flat timing (own checks) read setup +30.6 ps at SS, set inside the
tiles as the tile alone, and hold +12.9 ps at FF in the top (+14.2 ps
inside the tiles), in both modes.

2. Agreement after
==================

``make top-agreement`` and ``make tile-agreement`` on these runs
(``runs/agreement/043_*.rst``). The top::

    ====== ====== ====== ===== ======== ======== ======== ==============
    Mode   Check  Corner Paths Diff min Diff mean Diff max Worst sign-off
    ====== ====== ====== ===== ======== ======== ======== ==============
    func   setup  SS        20     -8.7     -2.5     +0.2           46.1
    func   hold   FF        20     -0.0     +0.0     +0.0           12.9
    shift  setup  SS        20     -6.4     -1.0     -0.1          316.1
    shift  hold   FF        20     -0.0     +0.0     +0.0           12.9
    ====== ====== ====== ===== ======== ======== ======== ==============

The tile::

    ====== ====== ====== ===== ======== ======== ======== ==============
    Mode   Check  Corner Paths Diff min Diff mean Diff max Worst sign-off
    ====== ====== ====== ===== ======== ======== ======== ==============
    func   setup  SS        20     -0.7     -0.3     -0.1           30.6
    func   hold   FF        20     -0.0     +0.0     +0.0           14.9
    shift  setup  SS        20     -0.2     -0.2     -0.2         2257.1
    shift  hold   FF        20     -0.0     +0.0     +0.0           14.9
    ====== ====== ====== ===== ======== ======== ======== ==============

No path of either level reads more than 0.2 ps optimistic in the flow.
Some setup paths of the top read up to 8.7 ps pessimistic: these sit well
above the worst (+46.1 ps) after the routes changed round them.

3. Hold buffers by stage
========================

The stage reports count the buffers that hold repair named ``hold*``.

=======  ====================  ==========  ========
Level    Stage                 In layout   Added
=======  ====================  ==========  ========
Tile     4_2_repair            1,205       1,205
Tile     5_1_route_global      1,385       180
Tile     5_3_eco               1,568       183
Top      4_1_cts               991         991
Top      5_1_global_route      2,526       1,535
Top      5_4_eco               2,526       0
=======  ====================  ==========  ========

At release 1.0 the top held 10,759 (7,254 from the ECO) and the tile 959.
Of the top's 2,526, 1,490 end at tile pins, most of them the ``west_data``
inputs that the flat reference pads (run 041). ``make top-cell-pictures``
draws them by stage (``runs/pictures/dtc_top_cells_1.0.png`` and
``dtc_top_cells_1.1.png``).

4. Power by group
=================

From ``scripts/power_groups.py`` (``runs/power/043_top.rst`` and
``043_tile.rst``). The top::

    =========================  ========  =========  =======  =========  ======
    Group                      Internal  Switching  Leakage  Total      Share
    =========================  ========  =========  =======  =========  ======
    clock network                 1.520      2.299    0.001      3.819    3.7%
    registers                     6.666      0.168    0.002      6.836    6.6%
    combinational                 0.872      1.596    0.009      2.478    2.4%
    macros                       17.116      0.000    0.773     17.889   17.2%
    macros (power.macro_mw)      18.000      0.000    0.000     18.000   17.3%
    blocks (own runs)            55.054      0.000    0.000     55.054   52.9%
    =========================  ========  =========  =======  =========  ======
    total                        99.228      4.063    0.785    104.076
    =========================  ========  =========  =======  =========  ======

The top's logic by kind::

    ===============  ========  =======
    Kind             Total     Cells
    ===============  ========  =======
    logic               0.974    17601
    setup buffers       0.657     3830
    hold buffers        0.460     2526
    port buffers        0.358     2044
    setup remaps        0.022      422
    slew buffers        0.005      170
    ===============  ========  =======

The tile::

    =========================  ========  =========  =======  =========  ======
    Group                      Internal  Switching  Leakage  Total      Share
    =========================  ========  =========  =======  =========  ======
    clock network                 0.406      0.603    0.000      1.009   14.7%
    registers                     2.529      0.548    0.003      3.079   44.7%
    combinational                 1.323      1.463    0.008      2.794   40.6%
    =========================  ========  =========  =======  =========  ======
    total                         4.258      2.614    0.011      6.882
    =========================  ========  =========  =======  =========  ======

Against release 1.0 (run 040) the top lost 17.4 mW: 15.9 mW in the eight
tiles, 1.3 mW in its own logic (hold buffers 1.07 to 0.46 mW, setup buffers
1.30 to 0.66 mW) and 0.17 mW in its clock network.
``scripts/power_activity.py`` (``runs/power/043_top_activity.rst``) still
finds no top register behind a clock gate and the SRAMs idle through the
workload (17.889 mW); 1,941 of the 2,526 hold buffers toggle.

5. DRC windows
==============

The sign-off's drc check draws 232 of the top's 1,156 windows (a fifth),
weighted by signal wire, and 36 of the tile's 40. Further draws ran with
``signoff run NAME.toml --only drc --seed N --out DIR -j 4``, each in a
folder of its own, and ``scripts/drc_windows.py`` placed every clip in its
window (each clip's shapes must all touch one window grown by 0.6 um, but
for its tap cell) and listed the windows never drawn. Every draw passed.

=========================  =====  =====  ========
Draw                       Clips  New    Together
=========================  =====  =====  ========
Tile, whole run            36     36     36
Tile, ``--seed 2``         36     4      40
Top, whole run             232    232    232
Top, ``--seed 2``          232    116    348
Top, ``--seed 3``          232    86     434
Top, ``--seed 4``          232    70     504
Top, ``--seed 5``          232    64     568
Top, ``--seed 6``          232    49     617
Top, ``--seed 7``          232    46     663
Top, ``--seed 8``          232    40     703
Top, ``--seed 9``          232    38     741
Top, ``--seed 10``         232    37     778
=========================  =====  =====  ========

The tile's 40 windows are all covered. The top's ten draws covered 778
windows (67.3%); each new draw added fewer, since the windows with few
signal wires come up rarely. Of the 378 never drawn, 131 lie mostly over
the tiles, 85 over the SRAMs and 162 in sparse rows of the top. Draws 5
to 10 ran during and after run 044, on the same layout. The list
is ``build/signoff/drc_missing.txt`` of the run (``--missing``), not
committed. Each top draw took 25 to 50 minutes on 3 or 4 jobs beside other
runs, so 95% is out of reach of further draws in this release; the item
stays in ``signoff/pending``.
