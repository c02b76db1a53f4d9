==========================================================
Run 066: sign-off of the 1.2 GHz grade (release 1.5)
==========================================================

The grade's four layouts were built from an empty build folder on a
machine of 15 cores and 48 GB, at commit ``84bd123``, together with every
layout of the base grade, in 22 minutes (17:57 to 18:19 on 2026-12-23).
The steps of release 1.5's ``make signoff`` were then run one at a time
in that checkout, in the order of the make target, and not as one
``make signoff``. The commits made while they ran (``84bd123`` to
``694dfe9``) change only run records, the specification's text and
``runs/signoff.csv``, whose grade top rows the second top run wrote.
No single ``make signoff`` of release 1.5 from a clean checkout was
run. Its length is estimated from these steps at about 3.5 hours on 12
sign-off jobs.

1. Layouts
==========

``make layout-sums`` found all 18 files of the sums of releases 1.2, 1.4
and 1.5 equal::

    dtc_tile_g12/6_final.def: OK
    dtc_tile_g12/6_final.gds: OK
    dtc_top_g12/5_4_eco.def: OK
    dtc_top_g12/6_final.gds: OK
    dtc_tile_g12_spares/7_1_spares.def: OK
    dtc_tile_g12_spares/7_1_spares.gds: OK
    dtc_top_g12_spares/7_1_spares.def: OK
    dtc_top_g12_spares/6_final.gds: OK

The release 1.5 sums were taken at commit ``0b0f42d`` from a development
build and from a clean clone's build. This build is a third, from an
empty folder, and the base grade's layouts are again those of releases
1.2 and 1.4, byte for byte.
The check was seen to fail once on the 1.5 sums: a folder of links to
this build with one byte of the grade's spare top DEF flipped (byte
36,648,923), checked with ``make layout-sums BUILD=/var/cache/flip``,
gave::

    dtc_top_g12_spares/7_1_spares.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [Makefile:226: layout-sums] Error 1

2. Steps
========

The steps and their results are given in the following table, in the
order in which they ran (UTC, 2026-12-23).

===========  ====================================================  ==============================================
Time         Step                                                  Result
===========  ====================================================  ==============================================
17:57-18:19  Build of every layout of both grades                  all layouts, layout sums 18 of 18
18:15-19:12  Whole run of ``dtc_top_g12``, -j 8, ``--record``      SIGNOFF FAIL on levels alone, record discarded
19:08-19:20  Whole run of ``dtc_tile_g12``, -j 12                  SIGNOFF PASS, record 19 of 19
19:20-19:59  Whole run of ``dtc_top_g12``, -j 14, ``--record``     SIGNOFF PASS, 23 figures recorded
19:29-19:52  ``make ci`` by ``.ci/run``, clean clone, empty        15 passed, 0 failed
             home, commit ``9ebd695``
19:59-20:03  Whole run of ``dtc_tile_g12_spares``, -j 14           SIGNOFF PASS, record 19 of 19
20:18-20:43  Whole run of ``dtc_top_g12_spares``, -j 14            SIGNOFF PASS, record 25 of 25
20:35-20:48  ``make handoff g12-handoff grade-dropin               DROPIN PASS, and FAIL on the planted pin
             grade-dropin-planted``
20:49-21:03  ``make g12-own-checks-spares``                        6 passed, 0 failed (run 063)
20:49-20:50  ``make drc-rest-dtc_tile_g12_spares``                 DRC REST PASS, 40 of 40 windows
20:49-20:55  Release run of ``dtc_tile_g12_spares``, -j 8          SIGNOFF PASS
20:56-21:36  Release run of ``dtc_top_g12_spares``, -j 8           SIGNOFF PASS
20:56-22:11  ``make drc-rest-dtc_top_g12_spares``, 6 jobs          DRC REST PASS, 1,156 of 1,156 windows
===========  ====================================================  ==============================================

The first top run failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dtc_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dtc_top_g12 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record

The tile's whole run of run 060 had been made in an earlier build folder,
so this build held no run of the tile. Without it the top's power also
left out the tiles' block power (33.38 mW in place of 97.31 mW), so the
rows that the run had written were taken out of ``runs/signoff.csv``
unread. The tile's run was made first, and the second top run passed
every check with the same figures otherwise.

3. Sign-off figures
===================

The figures of the sign-off runs are given in the following table, whole
runs and release runs, against the grade's limits.

=================================  ==============  ==============  ==============  ==============  ================
Figure                             Tile            Top             Spare tile      Spare top       Grade's limit
=================================  ==============  ==============  ==============  ==============  ================
Verdict, whole                     PASS (30)       PASS (31)       PASS (29)       PASS (31)
Verdict, release                   -               -               PASS (29)       PASS (31)
Setup slack, SS                    +25.7 ps        +21.6 ps        +25.7 ps        +23.6 ps        +15 ps at least
Hold slack, FF                     +13.6 ps        +15.2 ps        +13.7 ps        +15.2 ps        +10 ps at least
Power, blend workload, TT          7.991 mW        97.31 mW        7.991 mW        97.32 mW        8.6 / 105 mW
Update cycles per kilopixel        -               250.58          -               250.58          271 at most
West-to-east latency               -               15 cycles       -               15 cycles       17 at most
Port skew, ``clk_core``, SS        7.2 ps          37.9 ps         7.2 ps          37.8 ps         41.65 ps at most
Static IR drop, worst net          0.134%          0.97% (VDD)     0.134%          0.97% (VDD)     0.4% / 2%
Cell area                          2,500.2 um2     4,290.4 um2     2,518.2 um2     4,356.4 um2
Die area                           3,694.1 um2     110,048 um2     3,694.1 um2     110,048 um2     base outline
Coverage, lines / branches         100 / 100%      99.82 / 99.57%  100 / 100%      99.82 / 99.57%  90 / 90%
Mutants killed, all / control      100 / 95%       93.3 / 85%      100 / 95%       93.3 / 85%
Faults                             2 of 2          11 of 11        none listed     none listed
drc windows drawn, violations      36 of 40, 0     232 of 1,156,   36 of 40, 0     232 of 1,156,
                                                   0                               0
Stock markers in them              21,288          229,718         21,418          230,143
=================================  ==============  ==============  ==============  ==============  ================

The top's frozen check held its ports, pins, pin order and outline to the
base grade's spare top with no change, and the tile's to the base grade's
spare tile, so each grade's layout drops into the other's place. The spare
layouts were held to the grade's routed layouts of their levels (run
063). The top's faults include the ECO's two bench faults of release 1.2
and the grade's ``pmic_guard_short``::

    pmic_guard_short pass caught by bench:run/test=power,late_pmic_ns=900: BENCH FAIL at 139474.605 ns:
        pmic_sw_req rose before the PMIC answered its fall at 138612.450 ns

The top's port skew of ``clk_core`` is 37.9 ps against a limit of
41.65 ps, at ``u_egress.east_data[209]``, one of the registers that the
late buffers of round D clock later (run 061). Its mean port register
arrival is 567.6 ps at SS. The base grade's top read 14.3 ps.

The mutant survivors are those of the base grade: tile 103, and top 8,
14, 91, 105 and 109 (runs 050 and 051). The stock markers of the top lie
in 14 rules, against 13 at release 1.4, and the project's DRC check
allows those that the two spare runs list (run 063).

The grade's spare top is drawn in ``runs/pictures/dtc_top_g12_spares.png``
by ``make g12-top-spares-picture`` (its title names the checkout's commit
at the time of drawing, ``694dfe9``), with the 44 clusters ringed over the
top's 5,387 registers. Its routed top without spares is run 061's picture
of round I. Short excerpts of the four whole runs and the last lines of
the two release runs are in ``runs/signoff/*_g12*_excerpt.txt``.

4. Continuous integration
=========================

``.ci/run`` on a clean clone of ``9ebd695`` with an empty home ran the
four lanes beside the second top run, at a lower priority, in about 23
minutes::

    bench-check pass 1295
    tile-bench-check pass 123
    eco-bench-check pass 155
    metal-bench-check pass 191
    model-check pass 7
    tile-ci pass 73
    top-synth-early pass 169
    top-ci pass 727
    g12-bench-check pass 581
    g12-tile-bench-check pass 81
    g12-grade-ci pass 458
    15 passed, 0 failed

A second run on a clean clone of ``1ce9438`` with an empty home, from
22:11 to 22:26 with nothing else running, passed 15 of 15 in 14 minutes
50 seconds (``real 14m49.507s``), its longest lane being the top's bench,
coverage and mutants (783 s). CI runs the grade's flow through placement
at both levels; its routing, spare stages, sign-off, own checks and DRC
check are left to the release run, whose steps this run made.

5. DRC of the undrawn windows
=============================

The spare tile's 4 undrawn windows passed (run 063). The spare top's 924
undrawn windows ran on 6 jobs beside the release run and took 74 minutes
(4,455 s, 28.4 s a window)::

    coverage 232 drawn, 924 here, 1156 of 1156 windows together
    markers  1104528 in the windows, listed in build/checks/drc_rest/dtc_top_g12_spares/markers.txt
      V7.M8.AUX.2               564244  stock
      V6.M7.AUX.2               259476  stock
      V4.M5.AUX.2               141988  stock
    DRC REST PASS

Every marker lies in one of the 14 rules that the two spare runs list as
stock, so every window of both spare layouts has been through the deck
with no marker of another rule.

6. Not checked here
===================

Release 1.5's ``make signoff`` did not run as one command from a clean
checkout. Its steps ran one at a time in the checkout that built the
layouts from empty, as listed above. The base grade's sign-off of run 057
was not run again (``make signoff-base``). The flow agrees with sign-off
within 2 ps except on seven of the top's 40 worst setup paths (run 064).
