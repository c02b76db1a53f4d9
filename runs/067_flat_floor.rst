=====================================================
Run 067: the grade's flat timing held to its floors
=====================================================

Flat timing, the project's own check of the top timed with its eight
tiles, failed only on a negative slack in both grades. The 1.2 GHz grade
must meet +15 ps of setup and +10 ps of hold in flat timing as at sign-off
(specification, section 14.4), so a layout of the grade with +5 ps of flat
setup or +3 ps of flat hold passed its own checks. The grade's figures of
run 063 (+23.6 / +13.6 ps) met the limit, so this was a check weaker than
its limit, not a miss.

1. Change
=========

The check now compares the worst slack of each check, in each mode and
corner, with a floor in ps, ``FLAT_SETUP_FLOOR_PS`` and
``FLAT_HOLD_FLOOR_PS``. The base grade keeps 0 and 0. The grade sets 15
and 10 in its settings. The report lists the floors, and a slack below
one gives a failure line with the slack and the floor, for example::

    FAIL: hold slack -0.07 ps is below its floor of +10 ps
    FLAT FAIL

A floor that is missing or not a number fails the run before the design
is read, as any missing setting does. A missing report, file or sign-off
run, a changed input and an unannotated net fail as before. The failure
line still begins with ``FAIL: setup slack``, which the sign-off faults
of the top configurations look for.

``make g12-flat-planted`` runs the check's functional mode at FF on the
spare top with the spare tile, as the own checks run it, and then two
planted cases of the same layout. Each must fail on one line, the hold
floor's. These are as follows.

* Mean. Every port budget is counted from the mean arrival of all port
  registers, the tiles' too, as the base grade counts them, in place of
  the reference registers of the top's sign-off run. This is a real
  reading of the layout, which puts the tiles' early registers into the
  reference at FF.
* Raised. The layout as checked, with the hold floor set 0.1 ps above the
  hold that the clean case read. This is a planted floor, not a weaker
  layout. It shows that the floor, not the sign of the slack, fails the
  run.

2. Runs
=======

The checks ran at commit ``a5f67fb`` on 2026-12-24, on two threads, in a
build folder of links to the grade's four layout folders and its RTL copy
in a build made from an empty folder at commit ``033f498``. That build's
layouts passed ``make layout-sums``, and the 8 files of the release 1.5
sums were checked again here, all OK, so they are run 063's layouts byte
for byte. No layout was built.

Flat timing reads the sign-off runs of the spare tile and spare top for
their netlists, extraction and reference registers. These were made here
with the slack check alone, each in its own output folder on two cores,
and gave the figures of run 066::

    signoff run signoff/dtc_tile_g12_spares.toml --only slack -j 2
    PASS  slack        30 of 30 items passed, 82 s
    figures: period_ns=0.833 setup_slack_ns=0.025673 hold_slack_ns=0.01365

    signoff run signoff/dtc_top_g12_spares.toml --only slack -j 2
    PASS  slack        36 of 36 items passed, 216 s
    figures: period_ns=0.833 setup_slack_ns=0.023611 hold_slack_ns=0.015217

Flat timing then ran as the release run runs it, through
``make g12-own-checks-spares`` with only that check
(``OWN_CHECKS=flat-timing CHECK_THREADS=2``), from 07:50 to 07:58. Each
of its four sessions passed. The functional mode gave at SS::

    floors           setup +15 ps, hold +10 ps

    Check          Flat   In tiles     In top        TNS   Tile alone    Top alone
    setup          23.6       25.7       23.6        0.0         25.7         23.6
    hold           31.6       37.4       31.6        0.0         37.4         31.6
    FLAT PASS

and at FF::

    setup         147.9      242.6      147.9        0.0        192.2        147.9
    hold           13.6       13.6       15.8        0.0         13.7         15.2
    FLAT PASS

The shift mode read the same hold at each corner, and setup of +297.9
and +571.0 ps. ``make g12-flat-planted CHECK_THREADS=2`` then ran from
07:58 to 08:05 and passed. Its output was the clean case, the mean case
and the raised case, in that order::

      setup         147.9      242.6      147.9        0.0        192.2        147.9
      hold           13.6       13.6       15.8        0.0         13.7         15.2
    FLAT PASS
      setup         164.2      258.9      164.2        0.0        192.2        147.9
      hold           -0.1       -0.1        1.7       -0.1         13.7         15.2
    FAIL: hold slack -0.07 ps is below its floor of +10 ps
    FLAT FAIL
    flat-planted: hold floor raised to 13.7 ps
      setup         147.9      242.6      147.9        0.0        192.2        147.9
      hold           13.6       13.6       15.8        0.0         13.7         15.2
    FAIL: hold slack +13.65 ps is below its floor of +13.7 ps
    FLAT FAIL
    flat-planted: both planted cases fail on the hold floor

The mean case's worst hold ends at ``u_tile_4/u_ingress.beat_data[34]``
inside the tiles and at ``u_egress.east_data[93]`` in the top. Which
budgets the moved reference changed on those paths was not traced.

Two failures of the setting itself were also seen at this commit. A floor
of ``ten`` failed with ``flat_timing: FLAT_HOLD_FLOOR_PS is 'ten', not a
number``. ``make g12-flat-timing-func_SS``, which times the grade's routed
tile and top, failed with ``flat-timing-func_SS:
build/signoff/dtc_tile_g12/report.json is missing`` because this build
held no sign-off run of the routed tile.

3. Before and after
===================

The grade's flat timing on its spare top with the spare tile is given
before and after the change in the following table.

====================================  ===================  ===================
Figure                                Before (run 063)     After (run 067)
====================================  ===================  ===================
Floors, setup / hold                  0 / 0 ps             +15 / +10 ps
Setup, func at SS                     +23.6 ps             +23.6 ps
Hold, func and shift at FF            +13.6 ps             +13.6 ps
Verdict, four sessions                FLAT PASS            FLAT PASS
Mean case, hold at FF                 not run              -0.07 ps, FLAT FAIL
Raised case, hold floor 13.7 ps       no floor to raise    +13.65 ps, FLAT FAIL
====================================  ===================  ===================

4. Not checked here
===================

The mean case reads -0.07 ps, so going by that figure the base grade's
floor of 0 would fail it too. No layout of the grade with flat slack
between 0 and the floors was at hand. The routed top before its last
repair reads -5.3 ps of setup at SS in the flow. So only the raised floor
shows the grade's floor failing a slack that 0 would pass. The other
five own checks and the grade's routed tile and top were not run. The
base grade's flat timing was not run either, and its floors of 0 were
read only from ``make -n``. The grade's routed top has a release-only
fault, ``tile_slower_than_view``, whose clean case must now clear +15 ps
of flat setup. That fault was not run. The sign-off runs that flat timing
read were slack-only runs, not whole runs.
