==================================================
Run 038: the merged top and the ECO stage's margins
==================================================

Commit ``0047b43`` brought together the lane registers of run 035, the
clock spine of run 033, the ECO stages of run 034, the tile's own bench of
run 036 and the hand-off of run 037. The top was built from synthesis to
GDS in a build folder of its own (three minutes) and timed with
``signoff run signoff/dtc_top.toml --only timing -j 4``. The tile's layout
was unchanged, byte for byte.

The routed top missed setup in the router's extraction on the chain ports
of the functional mode, and the ECO stage, at its first margins of 3 ps,
mended them::

    Startpoint: scan_in[18] (input port clocked by clk_core)
    Endpoint: u_tile_4 (rising edge-triggered flip-flop clocked by clk_core)
                                 -34.7   slack (VIOLATED)

Sign-off then read +4.4 ps of setup, on the lane select of the compare
unit, whose registers hang on two bands of the spine::

    Startpoint: u_compare.stage2_lane[2]$_DFFE_PP_
    Endpoint: u_compare.op_data[1]$_DFFE_PP_
         0.5856 ^ u_compare.stage2_lane[2]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
         1.0201 v rebuffer17302/Y (BUFx3_ASAP7_75t_L)
         1.4310   data arrival time
         0.0044   slack (MET)

The select fans out through fourteen buffers in series across the compare
channel, so the path is mostly wire. At ECO margins of 25 ps the router's
extraction read +25.9 ps on it and sign-off +8.0 ps: the flow extracts with
the nominal rules, and sign-off times SS with maximum RC. Setup is now
repaired to 45 ps in the ECO stage, which leaves about 20 ps at sign-off.
Hold is repaired to 25 ps.

1. Results
==========

The figures are compared in the following table. Flow figures are the ECO
stage's own table (``build/dtc_top/reports/5_4_eco_table.txt``), sign-off
figures come from ``--only timing``, and all are in ps.

======================================  ==========  ==========  ==========
Figure                                  Margins 3   Margins 25  45 and 25
======================================  ==========  ==========  ==========
Flow setup WNS before the ECO, SS       -34.7       -34.7       -34.7
Flow setup WNS after the ECO, SS        +10.0       +25.9       +46.1
Flow hold WNS after the ECO, FF         +19.6       +26.5       +27.8
ECO rounds                              1           1           2
Cells added / resized                   5 / 4       6,704 / 35  7,254 / 86
Nets rerouted                           18          12,618      13,511
Sign-off setup WNS, SS                  +4.4        +8.0        +23.1
Sign-off hold WNS, FF                   +16.5       +26.0       +27.3
Port skew ``clk_core``, SS              21.7                    21.7
Mean ``clk_core`` arrival, SS           542.4                   542.5
======================================  ==========  ==========  ==========

The worst setup path at 45 and 25 ps runs from the core reset synchronizer
into the compare unit's operand register (+23.1 ps). The worst hold at FF
is a scan hop between lane registers of the egress (+27.3 ps). The ECO
stage's router and antenna checks found nothing in any of the three runs,
and the final floorplan check passed. On the layout of margins 25 the
clamp, scan shift, four-state, tiles-off and level checks passed.

2. Not checked
==============

Flat timing and the whole sign-off were not run on these layouts here;
run 039 runs both from a clean checkout. The margin of 45 ps rests on the
one path above. The 7,254 cells that the ECO adds are hold buffers for the
most part, in rows that were empty.
