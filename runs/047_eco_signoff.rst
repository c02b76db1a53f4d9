======================================================
Run 047: sign-off of the ECO, its own checks and power
======================================================

The layouts of run 046 (tile, release 1.1's top and the ECO, built from an
empty build folder) were signed off in this build: the tile's whole run,
then the ECO configuration's whole run with ``--record``, 8 jobs each, and
the own checks on the ECO's layout (``make own-checks-eco``).

1. Sign-off
===========

The tile's whole run gave SIGNOFF PASS (29 checks) in 4 minutes 50
seconds, with the figures of run 043. The ECO's whole run took 29 minutes
and passed every check but faults::

    PASS  frozen       6 of 6 items passed, 111 s
    PASS  rtl          6 of 6 items passed, 163 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  power        4 of 4 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 1558 s
    ERROR faults       7 of 9 items passed, 194 s
            error chain_broken: the command fails without the fault: make: *** [scripts/rules.mk:125: scan-shift-top] Error 1
    SIGNOFF FAIL dtc_top_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

The scan check looked for the stitched netlist and chain report in the
ECO's own build folder, where the stage writes none, since the chains were
stitched in release 1.1's placement. ``CHECK_TOP_START`` now names that
placement, and the chain faults list those files as their needs. The
faults check alone then passed, 9 of 9 (``--only faults``, 323 s); the
tenth fault, flat timing on a slower tile, is planted at a release only.
The recorded figures went into ``runs/signoff.csv`` from this run. The
clean whole run of the ECO is run 048's.

The ECO's figures against release 1.1's (run 043) are given in the
following table, from the two runs' reports.

============================  ===============  ===============
Figure                        1.1 (run 043)    ECO (run 047)
============================  ===============  ===============
power_mw                      104.077          86.877
setup_slack_ns                0.0461           0.0457
hold_slack_ns                 0.0129           0.0129
cell_area_um2                 4,400.3          4,402.6
placed_cells                  32,458           32,458
synth_cells                   23,460           23,448
ir_drop_pct (VDD)             1.246            1.041
cells_added / removed         (none)           6 / 6
cells_moved / resized         (none)           0 / 0
nets_rerouted                 (none)           19
lines / branches, %           99.82 / 99.57    99.82 / 99.57
mutants, all / control        27 / 17          27 / 17
============================  ===============  ===============

The synthesized copy of the patched RTL has 23,462 instances in the
synthesis report, 23,448 by the sign-off's count. The mutant survivors are
the same six as at release 1.1 with the ECO's bench; none of the draw lies
on a gate's enable.

2. Own checks
=============

``make own-checks-eco`` passed all six checks on the ECO's layout, with
the tile's and the ECO's sign-off runs: clamps (1,848 outputs), scan shift
(40 top chains, 23,262 bits, and 4 tile chains, 2,050 bits), four-state,
tiles-off, flat timing and level figures. Flat timing::

    Flat timing, func mode at SS
      top parasitics   build/signoff/dtc_top_eco/parasitics/SS.spef (sign-off extraction of dtc_top_eco)
      Check          Flat   In tiles     In top        TNS   Tile alone    Top alone
      setup          30.6       30.6       53.8        0.0         30.6         45.7
    Flat timing, func mode at FF
      hold           12.9       14.4       12.9        0.0         14.9         12.9

The level figures count 2 SLVT cells of the top's 32,458 (the two
ICGx8DC gates) and the channels and west gap of release 1.1.

3. Power
========

``scripts/power_groups.py`` (``runs/power/047_top_eco.rst``), against
``runs/power/043_top.rst``::

    Group                        1.1 (run 043)  ECO (run 047)
    clock network                        3.819          3.735
    registers                            6.836          6.836
    combinational                        2.478          2.478
    macros                              17.889          0.773
    macros (power.macro_mw)             18.000         18.000
    blocks (own runs)                   55.054         55.054
    total                              104.076         86.877

``scripts/power_activity.py`` (``runs/power/047_top_eco_activity.rst``)
finds the six gates closed all through the blend window (ENA probability
0), and each macro's clock still with no transition there, against 2,121 M
transitions a second at release 1.1. The macros keep 0.129 mW of leakage
each. The gates themselves take 0.047 mW with the eight tile gates, and the
clock network lost 0.08 mW with the six buffers. Sign-off's fixed 3 mW for
each macro stays.

The static drop on VDD fell from 1.246% to 1.041% at the same point, the
rail stub at the west end of an egress row beside the east SRAM column
(run 045); VDD_SW reads 0.337% and VSS 0.982%.

4. Not checked here
===================

No run of the bench sets ``test_mode``, so the SRAM model's exemption of
scan from its clock check is untried. The DRC draws over the ECO's windows
are in run 048's record. The macro clock table is run 046's.
