=========================================================
Run 070: release 1.6's tops of both grades in sign-off
=========================================================

Release 1.6 lays out the top of both grades again on the RTL with the
three mends of the port faults (run 068): the base grade's top from
synthesis at 943 ps with the settings of run 069, and the 1.2 GHz grade's
top with its own flow at 833 ps. The tiles of both grades are those of
releases 1.4 and 1.5. This run builds the new tops, judges each grade's
spare top and routed top in whole sign-off runs, and runs the project's
own checks, the DRC check of the undrawn windows and the hand-offs on the
spare tops.

1. Layouts
==========

The tops were built on 2026-12-24 in a build folder that held every stage
of both grades from a build of commit ``934937c`` (15:36 to 15:48 UTC,
``make top-spares`` and ``make g12-top-spares``, 8 threads each, one
after the other, each top in about 3.5 minutes from synthesis to its
spare GDS). The stages were redone where their inputs' content had
changed, which was every stage of both tops, since the RTL, bench and
flow had changed. The tiles' stages found nothing to redo, and ``make
layout-sums`` found their 8 files equal to the sums of releases 1.2, 1.4
and 1.5.

The first build of the mended base top, in the session before, had lost
``east_ready``'s port buffer: repair at global routing removed it and put
an OR2 from the rebuffering of its load straight on the port, and
sign-off's electrical check failed the port. Placement now holds the
buffer or inverter on the net of every switching port from the end of
placement repair (``flow/dtc_top/place.tcl``), 2,058 cells in each
grade. The 13 ports with none are the two clocks and 11 AHB address,
transfer and write data bits that drive nothing. This build, at commit
``b6c7291``, is the first with the hold; no later commit changes a layout
input.

The stage reports give the figures in the following table, in ps.
Placement is timed with ideal clocks at SS, and hold is at FF.

==================  ==========  =========  ==========  =========  ==========  =========
Stage               Base setup  Base hold  Base bufs   G12 setup  G12 hold    G12 bufs
==================  ==========  =========  ==========  =========  ==========  =========
3_3_place           +75.8       (ideal)    0           -29.6      (ideal)     9
4_1_cts             +0.7        +16.4      734         +1.3       +13.6       745
5_1_global_route    +4.9        +16.3      888         +0.8       +16.6       1,103
5_3_route           -0.3        +15.7      888         -2.5       +14.4       1,103
5_4_eco             +31.8       +13.0      888         +22.6      +14.4       1,103
==================  ==========  =========  ==========  =========  ==========  =========

Global routing ended with no overflow in either top, after one extra
iteration (10 and 29 tracks over after the rerouting of the first routes).
The router reported 0 violations after detailed routing. The ECO stage
closed the routed tops' setup, as in runs 061 and 069.

The spare stages placed 57 clusters (855 cells) on the base top and 48
(720 cells) on the 1.2 GHz top, with every register within 20.4 and 20.2
um of a cluster, and only the clusters' tie nets added. The rerouted-net
goals of both spare configurations were 45 and 44, the counts of the
layouts before the mends, and now hold the counts of these layouts.

Pictures: ``runs/pictures/dtc_top_070.png`` and
``dtc_top_g12_070.png`` (routed tops), ``dtc_top_spares_070.png`` and
``dtc_top_g12_spares_070.png`` (spare maps).

2. Sign-off
===========

Each run was a whole ``signoff run`` alone at 11 jobs, beside at most one
project check on 4 jobs and, from 17:38, the hand-offs and CI at a lower
priority. The tops' runs wrote their figures to ``runs/signoff.csv``
(``--record``), and the routed tiles' runs compared theirs with it. The spare tiles' whole
runs are those of 2026-12-24, 10:17 to 10:20 UTC, at commit ``934937c``:
all 18 input files that their reports list still have the hashes that
the reports give, and sign-off's levels check of each spare top read them
as PASS.

===========================  ===========  =======  ========================================
Configuration                Time (UTC)   Verdict  Main figures
===========================  ===========  =======  ========================================
``dtc_top_spares``           15:51-16:17  PASS     +37.4 / +15.7 ps, 86.98 mW, IR 0.88%
``dtc_top_g12_spares``       16:18-17:03  PASS     +22.5 / +14.2 ps, 97.93 mW, IR 1.09%
``dtc_tile``                 17:38-17:43  PASS     the routed tile of releases 1.2 and 1.4
``dtc_top``                  17:43-18:16  PASS     +37.7 / +15.7 ps, 86.97 mW, 10 faults
``dtc_tile_g12``             18:16-18:22  PASS     the routed tile of release 1.5
``dtc_top_g12``              18:22-19:29  PASS     +22.5 / +14.2 ps, 97.92 mW, 11 faults
===========================  ===========  =======  ========================================

Two earlier runs of the base grade's routed levels failed and were not
counted. The first run of ``dtc_top`` failed its levels check, since no
whole run of the routed tile had been made in this build folder; it was
stopped in its faults check. The first run of ``dtc_tile`` then failed
both its faults clean: sign-off's copy of a build over 3 GB leaves out
built files over 1 MB, and the tile's scan check found no netlist. The
base grade's routed configurations now list the files that each fault
reads, as the 1.2 GHz grade's did (commit ``ebc254a``), and the rows
above are the runs after it. No layout changed between them.

Excerpts of the spare tops' reports (base grade first)::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   13 of 13 items passed
        pass port_buffers 0 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
        setup/func/SS 0.037385 ns, u_compare.stage2_lane[2] to u_compare.op_data[93]
        hold/func/FF 0.015691 ns, u_compare.stage2_tx[1] to u_compare.stage2_tx[0]
    PASS  mutants      all 28 of 30, control 17 of 20
    PASS  coverage     lines 1092 of 1094, branches 471 of 473
    PASS  goals        11 of 11 items passed
        nets_rerouted/max 57 (at most 57)
    SIGNOFF PASS dtc_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  slack        36 of 36 items passed
        setup/func/SS 0.022472 ns, east_ready to u_egress.columns_left[3]
        hold/func/FF 0.014195 ns, west_data[630] to u_tile_3/west_data[54]
    PASS  goals        11 of 11 items passed
        setup_slack_ns 0.022472 (at least 0.015)
        hold_slack_ns 0.014195 (at least 0.01)
        nets_rerouted/max 48 (at most 48)
    SIGNOFF PASS dtc_top_g12_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

Further figures of the spare tops, base grade then 1.2 GHz grade:
``clk_core`` port skew at SS 35.1 and 33.1 ps (limits 47.15 and 41.65
ps); the bench's update cost 250.58 cycles a kilopixel and west-to-east
latency 15 cycles at full rate in both, with every beat held to 17; the
gate simulation's ``regs`` run, with its scan shift case, passed on four
seeds in both. The draws left the same five survivors as release 1.5 in
both grades (8 and 14 of all, 91, 105 and 109 of control), by line and
expression. The 1.2 GHz grade's bench took 39.4 s in all, under the 40 s
note.

The worst setup path of the 1.2 GHz spare top starts at ``east_ready``,
whose buffer is held at the size that placement gave it.

3. Own checks
=============

``make own-checks-spares`` (from 16:18, about 12 minutes) and ``make
g12-own-checks-spares`` (from 17:03, about 12 minutes) each passed 6 of 6, on 4 threads,
on the spare top with the spare tile and the sign-off runs above.

=====================  ===============================  ===============================
Check                  Base grade                       1.2 GHz grade
=====================  ===============================  ===============================
Clamps                 1,848 outputs to their own       1,848 outputs to their own
                       clamp alone                      clamp alone
Scan shift             4 tile chains, 2,050 bits;       4 tile chains, 2,050 bits;
                       40 top chains, 23,260 bits       40 top chains, 23,259 bits
Four-state             known 20.3 ns after resets,      known 17.9 ns after resets,
                       57 + 12 spare flops left out     48 + 12 spare flops left out
Tiles off              pass                             pass
Flat timing (floors)   +30.6 / +14.9 ps (0 / 0)         +22.5 / +13.6 ps (+15 / +10)
SLVT share, top        1,390 of 32,812 (4.2%)           4,777 of 32,660 (14.6%)
Channels, west edge    9.72 um, 4.32 um                 9.72 um, 4.32 um
=====================  ===============================  ===============================

Flat setup is at SS and flat hold at FF, in the functional mode; the
shift mode's figures are larger. The 1.2 GHz top holds more SLVT cells
than release 1.5's (2,614, 8.1%, run 063); where they came from was not
traced.

4. DRC of the undrawn windows
=============================

``make drc-rest-dtc_top_spares`` (from 17:20, 924 windows in 7,011 s on
4 jobs) and ``make drc-rest-dtc_top_g12_spares`` (from 19:17, 924
windows in 2,651 s on 10 jobs) ran the flow's deck on every window of
each spare top that its whole sign-off run's draw had not reached, 924 of
1,156, with the 14 stock rules that the passing sign-off drc runs list
allowed. Together with the 232 drawn
windows, all 1,156 windows of each spare top were checked.

=======================  ======================  ======================
Figure                   Base grade              1.2 GHz grade
=======================  ======================  ======================
Windows here             924                     924
Stock markers            1,105,937               1,106,071
Markers of other rules   none                    none
Verdict                  DRC REST PASS           DRC REST PASS
=======================  ======================  ======================

The spare tiles' undrawn windows were not checked again, since the tiles
are byte for byte those of runs 057 and 066, where they passed.

5. Hand-offs
============

``make handoff g12-handoff grade-dropin grade-dropin-planted`` ran from
17:38 to 18:20 under ``nice -n 10`` beside the sign-off runs. Each grade's
hand-off gathered 25 files from its spare top and spare tile, and each
constraint file was read back in a plain timing session. The drop-in
check found the two grades' abstracts and bump map alike: ``dtc_top``
2,074 pins on 163.296 x 673.92 um, ``dtc_tile`` 436 pins on 49.572 x
74.52 um and 42 bumps, 0 differences. Its plant, a pin moved by one M4
track, failed as it must::

    pin west_data[0]: shapes differ, base only M4 RECT 0.000 589.872 0.084 589.896, grade only M4 RECT 0.000 589.920 0.084 589.944
    DROPIN FAIL: 1 difference

6. Continuous integration
=========================

CI ran on a clean clone of commit ``ebc254a`` with an empty home folder
(``.ci/run``), from 18:42 to 19:11 under ``nice -n 5``, beside the
sign-off runs of the 1.2 GHz grade and the DRC check. It passed 11 of 11
steps; the top's bench, coverage and mutants took the longest lane, 1,754
s. Its build, from an empty folder, gave the base grade's routed top DEF
(``5_4_eco.def``) and spare top DEF and GDS byte for byte as section 1's
build did. CI builds no routed top GDS and no 1.2 GHz routed top.

7. Not run
==========

* The release runs (``--release``) of the new spare tops, and the release
  run of release 1.6 as one ``make signoff`` from a clean checkout with an
  empty build folder.
* A build of the 1.2 GHz grade's new tops, and of the base grade's routed
  top GDS, from an empty build folder.
* The spare tiles' whole runs in this session (section 2).
* The flow's agreement with sign-off on the new tops' worst paths.
