=====================================
Run 039: release 1.0 from a clean checkout
=====================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``e7b073e``
with an empty build folder, on 8 sign-off jobs. It built both levels to GDS
through their ECO stages, ran the whole sign-off of the tile and then of the
top, and the own checks. The two release runs that follow stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The recipe had passed ``--record`` to them too. Commit ``ed597ef`` passes it
to the whole runs alone, and the two release steps were then run in the same
clone and build, at that commit, with ``make signoff SIGNOFF_STEPS='...'``
naming only them. The tile's release passed. The top's failed on one planted
fault, the release-only fault of the flat timing check, which had never run
inside the sign-off::

    ERROR faults       8 of 9 items passed, 223 s
            error tile_slower_than_view: the command fails without the fault: make[1]: *** [scripts/rules.mk:196: flat-timing-func_SS] Error 1
    flat_timing: build/signoff/dtc_tile/layout/final.v is missing

The sign-off plants each fault in a copy of the build, and that copy holds
no netlist or parasitics of its own runs, although the fault named them
under ``needs``. Commit ``ddceaf8`` lets the check time the tiles on the
router's netlist and extraction (``FLAT_TILE_SOURCE=flow``), and the fault
now plants its slower cells there. By hand the check then passed on the
clean build (flat setup +23.1 ps) and failed on the planted one
(``FAIL: setup slack -269.2 ps``), and ``signoff run signoff/dtc_top.toml
--only faults``, with the fault made a plain one in a scratch edit, caught
all nine faults. The top's release run was then repeated at ``ddceaf8`` in
the same clone and build.

The layouts are those of run 038: the clean build gave the same top DEF and
the same GDS of both levels, byte for byte. None of the three later commits
touches a stage of the flow. The verdict lines were::

    SIGNOFF PASS dtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    6 passed, 0 failed        (make own-checks)
    SIGNOFF PASS dtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels    (--release)
    SIGNOFF PASS dtc_top: 31 passed; not applicable: frozen, antenna, rebuilt    (--release, at ddceaf8)

1. Times
========

The steps took the times in the following table (minutes, wall clock).
Two extra draws of the top's DRC ran beside the top's whole run and the
release runs, at 4 jobs, in another build of the same commit with the same
GDS.

====================================  =========
Step                                  Minutes
====================================  =========
Both levels to GDS, views, pictures   3
Tile, whole sign-off                  5
Top, whole sign-off                   31
Own checks                            9
Tile, release                         5
Top, release, first (failed faults)   31
Top, release, at ``ddceaf8``          36
====================================  =========

2. Results
==========

The main figures are compared with run 029, the last signed-off layouts,
in the following table.

======================================  ==================  ==================
Figure                                  Run 029             Run 039
======================================  ==================  ==================
Top setup / hold, sign-off              +9.4 / +9.6 ps      +23.1 / +27.3 ps
Tile setup / hold, sign-off             +36.9 / +13.3 ps    +36.9 / +13.3 ps
Flat setup (SS) / hold (FF)             +14.5 / +3.9 ps     +23.1 / +13.6 ps
Port skew ``clk_core``                  40.9 ps (FF)        21.7 ps (SS)
Mean ``clk_core`` arrival, SS           536.3 ps            542.5 ps
IR drop VDD / VDD_SW / VSS              1.56 / 0.43 /       1.07 / 0.43 /
                                        1.12%               0.86%
Power, top / a tile, TT                 119.3 / 8.88 mW     121.4 / 8.87 mW
Top cells, placed                       43,245              51,225
Top synthesized cells                   21,884              23,493
West-to-east latency                    14 cycles           15 cycles
Tile mutants, own bench                 63.3% / 65.0%       30 / 19 of 30 / 20
Top mutants, all / control              26 / 17             26 / 17
Faults planted, top / tile              none                8 / 2 caught
======================================  ==================  ==================

The top's worst setup path runs from the core reset synchronizer into the
compare unit's operand register, and its worst hold at FF is a scan hop
between lane registers of the egress. Flat hold is set inside the tiles, at
a scan input of a CRC state register of ``u_tile_0``. The top's chains are
758 and 759 flops long with the lane registers (at most 800).

3. Not run, or unchecked
========================

DRC is sampled. The deck ran on 232 of the top's 1,156 windows in the whole
run, and two more draws of the same GDS (``signoff run
signoff/dtc_top.toml --only drc --seed 2`` and ``--seed 3``, 29 and 27
minutes at 4 jobs) passed on 232 each. Together they covered 431 windows,
37.3% of the die::

    release-build/signoff/dtc_top/drc      232 windows    231 new    231 together
    int-build/signoff/top_drc_seed2/drc    232 windows    117 new    348 together
    int-build/signoff/top_drc_seed3/drc    232 windows     83 new    431 together

``scripts/drc_windows.py`` places each window clip by the median centre of
its layers' extents. It put two clips of the first draw in one place, so
the count may be a few windows short. It fails on a folder without clips.
The tile's deck ran on 36 of its 40 windows. The SRAM is a black box with a typical timing view, so the timing
around it and its 3 mW share of power are estimates. ``make handoff`` ran in this
clone and build after the release runs (6 minutes, at ``7089fc5``, whose
flow is that of ``ddceaf8``). Its manifest equals, file for file, that of
the same target in the other build, apart from these notes' own copy.
