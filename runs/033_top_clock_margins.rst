======================================================
Run 033: spine on M6 and M7, tile lead and hold margin
======================================================

Run 031 left the paths out of the tiles 47 ps and those into them 64 ps,
while the inputs whose budgets count from the mean arrival of the top's
registers (``pmic_sw_ack``, ``east_ready``) lost what the padding had
added to it. The worst hold at FF, +10.3 ps, was a scan hop at the repair
margin of 10 ps. Three settings changed, each in ``TOP_CLOCK``:

* ``TILE_CLOCK_LEAD`` from +20 to -15 ps, so that the bands are padded to
  15 ps before the tiles' registers, and the mean arrival falls by 35 ps.
* ``SPINE_LAYERS`` from M5-M7 to M6-M7, whose wire has about 12 ohm/um
  against 19 on M5, with the non-default rule of run 031 taken out.
* ``HOLD_MARGIN`` from 10 to 20 ps, and in a second run to 25 ps.

1. Results
==========

With a hold margin of 20 ps the top met every sign-off timing check, and
the worst setup path runs from a tile into the skid buffer::

    u_tile_0/clk_core (dtc_tile)             0.3759
    u_tile_0/east_valid (dtc_tile)           0.7585
    u_egress.skid_data[1][218]$_DFFE_PP_/CLK 1.4503
    slack (MET)                              0.0315

The margin of 25 ps put hold cells on ``east_ready`` into the egress
data registers, whose input budget leaves little setup, and the routed top
missed there::

    u_egress.east_data[219]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1358.89 1381.84  -22.95 (VIOLATED)

The margin of 20 ps was kept. The figures are given in the following
table (ps). Flow figures are from the router's extraction, sign-off
figures from ``signoff run --only timing``, and flat figures from
``make flat-timing-func_FF`` and ``-func_SS`` on the sign-off extraction,
with the tile's own ``--only timing`` run of the layout of run 029.

==============================  ===========  ===========  ===========  ===========
Figure                          Run 029      Run 031      Margin 20    Margin 25
==============================  ===========  ===========  ===========  ===========
Flow setup WNS, tree, SS        -23.5        +9.5         -24.3        -24.3
Flow setup WNS, global, SS      +15.4        +7.6         +43.4        -24.3
Flow setup WNS, routed, SS      +6.5         -1.0         +29.0        -22.9
Flow hold WNS, routed, SS       +21.5        +29.1        +46.6        +50.4
Flow hold WNS, routed, FF       +10.2        +10.5        +18.7        +24.1
Buffers                         20,300                    20,928       22,900
Cell area (um2)                 5,105.3                   5,265.4      5,385.8
Sign-off setup WNS, SS          +9.4         -15.9        +31.5
Sign-off hold WNS, SS           +22.2        +29.0        +45.1
Sign-off hold WNS, FF           +9.6         +10.3        +17.8
clk_core mean arrival, SS       536.3        575.5        534.7
clk_core sink spread, SS        52.0         38.3         32.1
Clock skew (sign-off)           57.5         38.3         32.0
Port skew (sign-off)            40.9         22.7         17.0
Flat setup WNS, SS              +14.5                     +29.8
Flat hold WNS, FF               +3.9                      +13.6
==============================  ===========  ===========  ===========  ===========

Flat hold at FF is now set inside the tiles (+13.6 ps, against +13.3 for
the tile alone), and the top's own worst is +17.6 ps. In the shift mode
flat timing gave +13.6 ps of hold at FF and +300.2 ps of setup at SS. The
floorplan check of the routed layout (``check_final.txt``) passes, hand
clock cells included. The worst sign-off
hold at FF is a scan hop of the compare unit (``u_compare.read_data[140]``
to ``[153]``), at the repair margin less 2 ps.

2. Status copy of the crossing
==============================

In run 029 the worst hold at FF was the scan hop from
``u_cdc.status_copy[51]`` to ``[57]`` (+9.6 ps), two registers that the
chain joins with no cell between. The stock tree spent useful skew on
``clk_fab`` too and hung them on two leaves that parted near its root, so
the capturing register came 5.2 ps late at FF and the derates worked on
most of both branches (25 ps apart once derated, 11 ps of it given back
as common path). ``clk_fab`` now has a tree of its own, built without
useful skew within 20 ps, and both registers arrive at 151.9 ps. The hop
holds +23.3 ps, and ``clk_fab``'s worst hold at FF is +19.9 ps, at the
repair margin.

3. What limits it
=================

The top's registers are padded to the tiles' registers, so the tile's
insertion delay (206 ps) and the way from the pin through trunk, spine
and clock gate to the tile pins (376 ps at SS, derated, to the pin of
``u_tile_0``) bound the mean arrival. The spine's single-width wires on M6 and M7 take 60 to
85 ps a stage, and the router did not keep a wider rule. Hold at FF stays
at the repair margin, which cannot rise without costing setup on
``east_ready``.

4. What was not checked
=======================

The layout was built a second time from the committed scripts, whose
comments had changed, and its DEF came out byte for byte the same.

The other sign-off groups (layout, decks, function) were not run on this
layout. The top's views and GDS were not written again, so the insertion
delays in the integration notes still belong to run 027. The paths from
the tiles into the skid buffer stay the worst setup paths.
