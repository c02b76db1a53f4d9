=============================================
Run 053: DRC of the windows left by the draws
=============================================

The sign-off's drc check on ASAP7 runs the flow's KLayout deck on 36 of a
die's 10 um windows or a fifth of them, whichever is more. Release 1.3's
top drew 232 of its 1,156 windows in its whole run and the tile 36 of 40,
so 924 windows of the top and 4 of the tile had never been through the
deck in that run. ``scripts/drc_rest.py`` now runs the same deck on every
window that the given sign-off runs did not draw. It places their clips on
the sign-off's own grid with ``scripts/drc_windows.py``, holds its deck
text to the runs' ``deck.drc`` (the same in all three runs read), and
checks each remaining window as every shape that touches the window grown
by 1 um, whole and flat, as the sign-off's clips hold them. Markers count
only where they touch the window, and once where two windows share them.

The deck's latch-up rule (``ACTIVE.LUP.1``) grows every device by 30 um and
looks for a tap in that reach, so a clip of 12 um with no tap of its own
would be flagged. The nearest tap cell of the layout within 30 um, clear of
the clip, is copied into each clip at its own place, as a run of the deck
on the whole die would see it. Every window of both layouts had one.

1. Allowed rules
================

A marker passes only if its rule is one that a passing sign-off drc run
lists as stock. Each run's note (``230315 markers lie in 12 rules that
stock blocks break too``) is held to its ``drc/violations.txt``, which
must hold exactly that count in that number of rules. The runs of the
tile and the ECO give 13 rules together::

    allowed  13 rules: LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1
             V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2

The platform's own design (gcd), built by the stock flow under the build
folder and checked whole by the same script (``make
drc-rest-stock-block``, 27 s), breaks seven rules. Five are among the 13.
``GATE.S.1`` (22 markers) and ``V1.S.4`` (36) are not, and stay
disallowed, because the sign-off's lists name rules and the block's list
is used only where no sign-off run is given::

    block    build/checks/drc_rest/stock_block/rules.txt: 7 rules, of them not allowed here: GATE.S.1 V1.S.4;
             allowed and not broken there: LIG.LISD.S.7 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V6.M7.AUX.2 V7.M8.AUX.2

2. Release 1.3's layouts
========================

The top is ``dtc_top_eco/6_final.gds`` with the DEF ``6_1_sram_gates.def``,
drawn by the sign-off run ``dtc_top_eco``, and the tile is
``dtc_tile/6_final.gds`` with its run ``dtc_tile``. The release run's
folders of the top are gone, and its draw of the same layout was the same
(run 052). The top ran with the script of commit ``c228e30`` on the
command line of ``make drc-rest-dtc_top_eco``, without the stock block's
comparison, which was added later and changes no verdict. The tile ran
with ``make drc-rest-dtc_tile DRC_REST_START=...`` at ``e4a17c0``. Both
passed::

    coverage 232 drawn + 924 here = 1156 of 1156 windows
    markers  1100575 in the windows, listed in build/drc_rest/dtc_top_eco/markers.txt
    DRC REST PASS

    coverage 36 drawn, 4 here, 40 of 40 windows together
    markers  2158 in the windows, listed in build/checks/drc_rest/dtc_tile/markers.txt
    DRC REST PASS

The coverage of the two checks is given in the following table.

==========  ============  ================  ===========  ============
Layout      Windows       Sign-off's draw   Script       Together
==========  ============  ================  ===========  ============
Top (ECO)   1,156         232 (20.1%)       924          1,156 (100%)
Tile        40            36 (90.0%)        4            40 (100%)
==========  ============  ================  ===========  ============

Every marker in the script's windows is of an allowed rule, and no window
failed. The markers by rule are given in the following table.

===============  =========  ======
Rule             Top        Tile
===============  =========  ======
LIG.LISD.S.7     36         0
LIG.S.4-5        20,261     211
M1.S.2           20,670     216
M4.S.3           160        0
M4.S.4           94         0
M4.S.5           4,082      48
M5.S.5           100        0
V0.S.1           107        1
V2.M3.AUX.2      62,043     490
V4.M5.AUX.2      141,982    980
V5.M6.AUX.2      27,626     212
V6.M7.AUX.2      259,183    0
V7.M8.AUX.2      564,231    0
===============  =========  ======

The table of runs (``runs/runs.csv``) holds a row for each layout, with
0 markers outside the allowed rules in its DRC column. The top took 3,438 s on 6 jobs, each a single-threaded KLayout run
(22.0 s a window), and the tile 44 s on 6 jobs for its 4 windows.

3. Agreement with the sign-off
==============================

The script ran as a trial on the tile's 36 drawn windows (``--windows``)
and counted the sign-off run's own markers in the same windows
(``--compare``). Nine rules gave the same count. ``V2.M3.AUX.2`` gave
4,506 here against 4,499. The seven more are markers that straddle the
edge between rows 5 and 6 (y = 55.890 um) beside undrawn windows, and the
sign-off's list holds none of them. No marker of the sign-off's list was
missing here.

4. Planted shape
================

``make drc-rest-planted`` puts a 24 nm wide M9 wire into a copy of the
tile's GDS in window 0,0, which the tile's run did not draw, and passes
only if the script fails with ``M9.W.1`` named::

    plant_shape: 24 nm wide wire on 90/0 at 1.500 1.500 um, window 0,0 of the grid 5 x 8 of 9.914 x 9.315 um
    DRC REST FAIL: markers of rules outside the stock class: M9.A.1 (1), M9.L.1 (2), M9.W.1 (1), M9.W.2 (2)
    drc-rest-planted: the planted wire fails the check on M9.W.1

The same wire in window 2,2, which the run drew, is left to the sign-off,
so the script passed and the target failed (``the planted wire passed``).
The script also failed with no result when the deck could not run
(``--klayout /bin/false``: ``the deck exited with 1 before its end`` in
all 4 windows), on a missing GDS, and on a stock run whose marker list was
cut to 100 lines (``100 markers in 2 rules, against 20976 in 10 in the
report``).

5. Not checked
==============

* The SRAM macros are black boxes with no shapes in the GDS. The
  sign-off's clips take them as their LEF pins. The script's clips hold
  none of the macros' pin squares on M4, so the top's wires that end on
  them are checked as drawn, without the pin.
* The latch-up rule merges every device of a clip into one region, so one
  tap within 30 um clears the whole clip, as it clears the whole die. The
  rule therefore checks little in either run.
* The layouts of release 1.4 (the spare tile of run 054, the spare top of
  run 055 and revision 02 of run 056) were not yet built when this ran,
  and the script has not run on them. The release run (run 057) runs it on
  all three.
* The top's run used one draw (the whole run's). The nine further draws of
  run 048 were not given, so the script checked more windows than it had
  to.
