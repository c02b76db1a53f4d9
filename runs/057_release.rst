==========================================
Run 057: release 1.4 from a clean checkout
==========================================

``make signoff`` ran on a clean clone of commit ``bb77c3e`` with an empty
build folder, on 12 sign-off jobs, without ``RECORD``, so that the whole
runs compared their main figures with the committed ``runs/signoff.csv``.
It started at 10:12:40 and ended at 12:48:22 (156 minutes), on a
machine of 15 cores and 48 GB. Two own-check runs of the development
build (10:13 to 10:28, at the lowest priority) and a CI run on a clean
clone (12:27 to 12:41) shared the machine with it. Release 1.4's run
signs off the spare tile, the spare top and metal revision 02, each in a
whole and a release run, runs the own checks on the spare top and on
revision 02, and runs the project's DRC check (``make drc-rest``) on the
three layouts. Steps joined by ``|`` ran side by side, with one sign-off
run among them::

    === build: tile-gds ... metal-final drc-rest-stock-block: pass      (10:12, 8 min)
    === layout-sums: pass                                                 (10 files OK)
    SIGNOFF PASS dtc_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtc_top_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dtc_top_metal: 32 passed; not applicable: antenna, rebuilt
    === own-checks-spares: pass                                           (6 passed, 0 failed)
    === own-checks-metal: pass                                            (6 passed, 0 failed)
    === drc-rest-dtc_tile_spares: pass
    SIGNOFF PASS dtc_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (release)
    SIGNOFF PASS dtc_top_spares: 31 passed; not applicable: antenna, rebuilt, faults                    (release)
    === drc-rest-dtc_top_spares DRC_REST_JOBS=8: pass
    SIGNOFF PASS dtc_top_metal: 32 passed; not applicable: antenna, rebuilt                             (release)
    === drc-rest-dtc_top_metal DRC_REST_JOBS=8: pass
    13 passed, 0 failed (12:48:22)

The steps started at: build 10:12, layout sums 10:20, spare tile 10:20,
spare top 10:24, revision 02 10:41, own checks and the tile's DRC check
11:00, spare tile release 11:08, spare top release with its DRC check
11:12, revision 02 release with its DRC check 11:59. The DRC checks of the
two tops took 47 and 49 minutes and set the length of their steps; the
release runs beside them took about 20 minutes each.

1. First attempt
================

A first run, on a clean clone of ``3780533`` from 09:08, was stopped at
10:11 during the spare tile's release run. Its build, layout sums, the
whole runs of the spare tile and the spare top (SIGNOFF PASS) and the DRC
check of the spare tile passed, and two steps failed:

* The whole run of revision 02 failed ``faults`` on one of 12 faults::

      FAIL  faults       11 of 12 items passed, 188 s
              fail tiles_off_clamp_open: the command exited with 0 and did not print 'on scan_out while the tiles are isolated'

  The fault patches ``rtl/dtc_top.sv``, but revision 02's tiles-off check
  simulates the patched copy in ``build/metal``, which the planted RTL
  did not reach. The fault now makes the copy again from the planted RTL
  (``build = "make metal-copy"``), and ``--only faults`` then passed 12 of
  12 on the development build.
* The own checks of the spare top and of revision 02 ran side by side in
  one check folder, and revision 02's level figures failed on the other's
  report (``cat: build/checks/level_figures/report.txt: input file is
  output file``). Each now has a folder of its own (``checks_spares``,
  ``checks_metal``), and both passed 6 of 6 side by side on the
  development build before the second run started.

Both fixes are in ``bb77c3e``, and the run was started again from an empty
build folder.

2. Layouts
==========

The build made every layout from the committed sources in 8 minutes, and
the layout sums step found the six files of release 1.2 and the four spare
files of release 1.4 equal to their committed sums::

    dtc_tile/6_final.def: OK
    dtc_tile/6_final.gds: OK
    dtc_top/5_4_eco.def: OK
    dtc_top/6_final.gds: OK
    dtc_top_eco/6_1_sram_gates.def: OK
    dtc_top_eco/6_final.gds: OK
    dtc_tile_spares/7_1_spares.def: OK
    dtc_tile_spares/7_1_spares.gds: OK
    dtc_top_spares/7_1_spares.def: OK
    dtc_top_spares/6_final.gds: OK

The release 1.4 sums (``runs/layouts_1.4.sha256``) were taken from the
development build that made runs 054 to 056, and two rebuilds from empty
build folders (both release runs) gave the same bytes. The check was seen
to fail once: a folder of links to the development build with one byte of
the spare top's DEF flipped (byte 36,763,534) gave::

    dtc_top_spares/7_1_spares.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [Makefile:170: layout-sums] Error 1

3. Sign-off
===========

The figures of the sign-off runs are given in the following table, whole
run and release run, against the record of run 047 that each configuration
compares with.

=================================  ==============  ==============  ==============  ==============
Figure                             Spare tile      Spare top       Revision 02     Run 047 record
=================================  ==============  ==============  ==============  ==============
Verdict, whole                     PASS (29)       PASS (31)       PASS (32)
Verdict, release                   PASS (29)       PASS (31)       PASS (32)
Setup slack, SS                    +30.6 ps        +45.6 ps        +45.4 ps        +30.6 / +45.7
Hold slack, FF                     +14.9 ps        +12.9 ps        +12.9 ps        +14.9 / +12.9
Power, blend workload, TT          6.88 mW         86.88 mW        86.88 mW        6.88 / 86.88
Static IR drop                     0.144%          1.04%           1.04%           0.144 / 1.04
Port skew, ``clk_core``            9.1 ps          14.5 ps         14.3 ps
Cells added / moved / removed /    168 / 0 / 0 /   672 / 0 / 0 /   0 / 0 / 0 / 0
resized (frozen)                   0               0
Nets rerouted (frozen)             12              48              6
drc windows drawn                  36 of 40        232 of 1,156    232 of 1,156
Stock markers in them              21,105          230,827         230,824
Coverage, lines / branches         100 / 100%      99.82 / 99.57%  99.82 / 99.57%
Mutants, all / control             30 / 19         28 / 17         28 / 17
Faults, whole / release            none listed     none listed     12 of 12 /
                                                                   13 of 13
=================================  ==============  ==============  ==============  ==============

The cells added are sign-off's own count, one a cluster fewer than the 15
that each stage places (180 and 720). Which cell it leaves out was not
found. The spare top's power counts each tile at the 6.882 mW of the spare
tile's own run, and each SRAM at the limits' fixed 3 mW. Revision 02's
setup is 0.3 ps below the spare top's, on the ``ahb_hrdata`` ports that
its two gates now drive.

The mutant survivors are those of release 1.3: tile 103, and top 8, 14, 91,
105 and 109 (110 in release 1.3's numbering of the ECO's draw), each
answered in runs 050 and 051.

4. Own checks
=============

The own checks passed 6 of 6 on the spare top and 6 of 6 on revision 02,
each on the spare tile, side by side in their own folders. On revision 02:

* the clamp check found 1,848 tile outputs, each reaching its clamp alone;
* the scan shift flushed the 4 tile chains (2,050 bits) and 40 top chains
  with no mismatch; no spare sits on a chain;
* the four-state run left out the 48 top and 12 tile spare flops by name,
  and nothing else (its log lists them), kept every top register and
  output bit known across both sleeps, and let no clamp pass a tile output
  while the tiles were off;
* flat timing read setup +30.6 ps at SS (inside the tiles) and hold
  +12.9 ps at FF (in the top);
* the level figures gave SLVT 2 of the top's 33,178 instances and none of
  the tile's 15,338, and channels of 9.720 um.

5. DRC of every window
======================

The project's DRC check ran the flow's deck on every window that the whole
run of each layout did not draw. It ran beside the release runs, so their
draws were not counted, which left more windows to the deck, not fewer.
The allowed rules are the 13 that the passing sign-off drc runs of the
build list as stock markers.

=================  ======  ========  ==========  ========  =============================  ========
Layout             Die     Drawn     Checked     Together  Markers, all stock             Time
=================  ======  ========  ==========  ========  =============================  ========
Spare tile         40      36        4           40        2,175                          45 s
Spare top          1,156   232       924         1,156     1,101,816                      47 min
Revision 02        1,156   232       924         1,156     1,101,815                      49 min
=================  ======  ========  ==========  ========  =============================  ========

No marker of any other rule was found, so the pending row ``drc_windows``
stays with the project's check standing in.

6. Not checked
==============

* The SRAMs are black boxes in the GDS, so the DRC check's clips hold no
  SRAM pin squares (run 053).
* The spare top's sign-off ``[frozen]`` table compares no fill, so the
  fill removed and placed again around the spares is held only by the
  layout sums, against release 1.4's own layout.
* Sign-off flags neither the open spare outputs nor the tied inputs, and
  an ``[[allow]]`` entry for them fails as matching no finding, so neither
  spare configuration has one (run 054).
