=====================================================
Run 028: whole sign-off of both levels, own checks
=====================================================

Both levels were signed off whole at commit ``03c9a7a``, the tile first,
since the top's ``levels`` check wants the tile's run on the same RTL and
testbench: ``signoff run signoff/dtc_tile.toml -j 8 --record`` (17 minutes)
and then ``signoff run signoff/dtc_top.toml -j 8 --record`` (24 minutes),
on the tile of run 012 and the top of run 027. A first top run before the
tile's (same layout) failed ``levels``, because the tile's run 017 predates
the RTL assertion and the testbench of run 018::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dtc_tile: build/signoff/dtc_tile/report.json says PASS, but changed since: rtl/dtc_compare.sv

The verdict lines were::

    SIGNOFF PASS dtc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN dtc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The summaries are in ``runs/signoff/``. Then ``make own-checks`` ran on
these layouts and runs ("6 passed, 0 failed").

1. Sign-off figures
===================

The figures of both levels are given in the following table.

============================  ========================  ==========================
Figure                        dtc_tile                  dtc_top
============================  ========================  ==========================
Setup WNS, func, SS           +36.9 ps                  +9.4 ps
Hold WNS, func, FF            +13.3 ps                  +9.6 ps
Setup WNS, shift, SS          +2,274 ps                 +305.5 ps
Port skew, clk_core           4.3 ps SS                 34.0 ps SS, 40.9 ps FF
                                                        (limit 47.2)
Clock slew, TT                33.0 ps                   31.6 ps (limit 60)
IR drop                       0.117% (limit 0.4%)       VDD 1.56%, VDD_SW 0.43%,
                                                        VSS 1.12% (limit 2.0%)
Power, workload, TT           8.88 mW                   119.3 mW, tiles included
Coverage, lines / branches    100% / 100%               99.81% / 99.56%
Mutants, all / control        30 of 30 / 19 of 20       25 of 30 / 17 of 20
Cell area                     2,348.7 um2               5,105.3 um2 outside tiles
============================  ========================  ==========================

The top's worst setup path runs from ``u_tile_7/east_valid`` into the
egress skid buffer, and its worst hold at FF lies inside the crossing's
status copy. The only open item is the top's mutant bar, as listed in
``signoff/pending``.

2. Own checks
=============

The results of ``make own-checks`` are given in the following table.

===============  =====================================================================
Check            Figures
===============  =====================================================================
Clamps           1,848 tile outputs, each to its own clamp alone; enables from
                 ``u_power_seq.iso_en`` and ``test_mode`` through buffers only
Scan shift       4 chains in the tile (2,051 bits), 40 at the top (21,166 bits), no
                 mismatch; ``iso_en`` toggled 211 times while shifting;
                 ``pmic_sw_req`` held at 1 in all 1,206 cycles
Four-state       control outputs known 20.3 ns after both resets; two sleeps with
                 the tile outputs unknown; no clamp passed an unknown, no top
                 register or output bit lost its value; frames after wake match
Tiles off        runs ``power`` and ``four_state`` pass with random tile outputs in
                 every off window
Flat timing      setup +14.5 ps SS, hold +3.9 ps FF (+7.5 ps inside the tiles),
                 against the tile alone +36.9 / +13.3 ps and the top on the views
                 +9.4 / +9.6 ps; shift mode setup +305.5 ps, hold +3.9 ps
Level figures    tile 64.12% utilization, 0% SLVT, clk_core at port registers
                 214.3 ps SS (spread 7.1 ps); top 0% SLVT, clk_core 509.7 ps SS
                 (spread 48.7 ps), clk_fab 215.6 ps (spread 15.1 ps); die
                 163.296 x 673.920 um, channels 9.72 um, west channel 4.32 um
===============  =====================================================================

3. Not checked
==============

DRC ran on 232 of the top's 1,156 windows in the whole run, and on 232 in
each of two more draws (``--only drc --seed 2`` and ``--seed 3``), which
may overlap. The tile's run covered 36 of its 40 windows. The SRAM is a
black box in DRC and LVS, and its timing view is typical only. The rtl
check rests 1,201 of the tile's 8,546 compare points on random cycles, not
on a proof.
