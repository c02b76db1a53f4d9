==========================================
Run 052: release 1.3 from a clean checkout
==========================================

``make signoff`` ran on a clean clone of commit ``083770f`` with an empty
build folder, on 12 sign-off jobs, without ``RECORD``, so that the whole
runs compared their main figures with the committed ``runs/signoff.csv``.
It started at 04:52:51 and ended at 06:52:27 (120 minutes), on a machine of
15 cores and 48 GB with nothing else beside it for most of that time.
Release 1.3 adds two steps to release 1.2's run: ``make layout-sums``,
which holds the six DEF and GDS files of the build to release 1.2's
(``runs/layouts_1.2.sha256``), and the release run of release 1.1's top.
Every step passed::

    === tile-gds tile-views tile-picture top-final eco-final: pass      (5 min)
    === layout-sums: pass                                               (6 files OK)
    SIGNOFF PASS dtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS dtc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS dtc_top_eco: 32 passed; not applicable: antenna, rebuilt
    === own-checks-eco: pass                                            (6 passed, 0 failed)
    SIGNOFF PASS dtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels   (release)
    SIGNOFF PASS dtc_top: 31 passed; not applicable: frozen, antenna, rebuilt                    (release)
    SIGNOFF PASS dtc_top_eco: 32 passed; not applicable: antenna, rebuilt                        (release)
    9 passed, 0 failed (06:52:27)

The steps started at: build 04:52, layout sums 04:57, tile 04:57, release
1.1's top 05:01, ECO 05:23, own checks 05:46, tile release 05:56, release
1.1's top at release 06:00, ECO release 06:26.

1. Layouts
==========

The build made each layout from the committed sources, and the layout
sums step found all six files equal to those of release 1.2::

    dtc_tile/6_final.def: OK
    dtc_tile/6_final.gds: OK
    dtc_top/5_4_eco.def: OK
    dtc_top/6_final.gds: OK
    dtc_top_eco/6_1_sram_gates.def: OK
    dtc_top_eco/6_final.gds: OK

The step failed on a copy of the build in which one byte of the ECO's GDS
was changed (``dtc_top_eco/6_final.gds: FAILED``, make's exit status 2). Every
layout figure of run 047 therefore stands for release 1.3, and so does
its picture (``runs/pictures/dtc_top_eco_cells.png``). The whole runs read
the figures again: setup +30.6 / +46.1 / +45.7 ps and hold +14.9 /
+12.9 / +12.9 ps for the tile, release 1.1's top and the ECO, power 6.88,
104.08 and 86.88 mW, static drop 0.144%, 1.246% and 1.041%.

2. Testbenches
==============

The testbench figures of the three whole runs are given in the following
table against release 1.2's (run 048).

==============================  ====================  ====================  ====================
Figure                          Tile                  Release 1.1's top     ECO
==============================  ====================  ====================  ====================
Bench runs                      5 (4 at 1.2)          12                    12
Mutants, all                    30 of 30 (29)         28 of 30 (27)         28 of 30 (27)
Mutants, control                19 of 20 (19)         17 of 20 (17)         17 of 20 (17)
Survivors                       103                   8, 14, 91, 105, 110   8, 14, 91, 105, 109
Lines / branches                100% / 100%           99.82% / 99.57%       99.82% / 99.57%
Gate simulation                 pass                  pass                  pass
Mutant check, seconds           229 (316)             1,131 (1,566)         1,121 (1,559)
==============================  ====================  ====================  ====================

Each survivor is answered in runs 050 and 051: tile 103 is equivalent
under the reset length of specification section 2.3, and the top's five are
equivalent at the top's ports, with their reasons. The summaries of the three whole runs are in
``runs/signoff/``. The ECO's faults check caught all ten of its faults in the whole run, among them the new
``sram_test_mode_untold`` (``caught by bench:run/test=bist,test_mode_bist=1:
%Fatal: fakeram7_2048x39.sv:266``) and ``sram_gate_stuck_open``, which now
ends every run with the model's ``$fatal``. The release runs caught
every fault too: two of the tile, nine of release 1.1's top, and eleven of
the ECO, with the one that is planted only at a release
(``tile_slower_than_view``). The record check passed in every whole run.

3. Not checked
==============

* The five top equivalences and the tile's rest on reasoning, monitored
  runs and runs at other reset lengths, not on a formal proof (runs 050
  and 051).
* The top's DRC is sampled as at release 1.2 (pending row
  ``drc_windows``). The drc check drew the same windows of the same
  layout, so the run adds no window to the ten draws of run 048.
* The mutant check times fell because the run had 12 jobs and no other
  work beside it, not because of the testbench.
