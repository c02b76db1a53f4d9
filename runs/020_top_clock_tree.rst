==============================
Run 020: clock tree of the top
==============================

The placed top was taken through ``flow/dtc_top/cts.tcl`` (``make top-cts
THREADS=4``) with the routed tile's abstract and timing views of this
session, whose clock pin carries about 200 ps of insertion delay at SS and
95 ps at FF. Setup was repaired at SS and hold at SS and FF in one session.
The SRAM clock pins were taken off the net before the tree was built and
each was given a buffer of its own, fed from the net above the leaf buffer
nearest its pin. Figures are the flow's own, on placement estimates.

1. First tree
=============

The first tree left the top 140 ps short of setup::

    Timing, SS, propagated clocks, placement estimates
      setup_wns_ps           -139.7
      setup_tns_ps           -67681.7

Nearly every failing endpoint was a skid buffer register in ``u_egress``,
fed by a tile's ``east_valid`` through its clamp, the OR of the eight lanes
in ``capture`` and back out to the 1,240 skid flops. The path crosses about
600 um of the column twice. Its buffers stood every 35 to 50 um, each
adding 30 to 38 ps, about 95 ps for 100 um.

The cause was the estimate, not the path. ``set_wire_rc -clock`` replaces
the extraction rules for every net, not only the clock, so repair priced
the long nets at the platform's average wire (32 ohm/um) and buffered them
far too densely. The rules are now set again right after the tree is built,
and the same placement then met setup (+12.5 ps).

2. Tree settings
================

The tile outputs that cross the column to the skid buffer stayed the
top's longest paths, while the top's paths into the tiles kept 100 ps or
more (all but the chain inputs in the functional mode). Two ways to clock
the tiles ahead of the top were tried:

* ``-useful_skew 50`` within ``-max_skew 80``, which lets the tree builder
  clock the tile branches about 30 ps earlier.
* A stronger clock gate for each tile (``ICGx8DC`` for ``ICGx2``), swapped
  in after the tree was built, which brings each tile's clock forward by
  the 25 to 30 ps (SS) that it saves.

The west bus missed hold at first (-37 ps at SS, -31 ps at FF), since its
ports drove the tile pins with no cell between. The clock could not close
it at FF, and run 021 gives the bus cells of its own.

The routed results of the trees, each run from the same placement through
global routing, fill and detailed routing, are given in the following
table (flow figures, extracted wires, ps). The margin is repair's setup
margin.

==============================  =========  =========  =========  =========  =========
Tree                            Balanced   Useful     Useful,    Useful,    Useful,
                                skew 40    skew       swap       swap       margin 30
                                                                 margin 30
==============================  =========  =========  =========  =========  =========
Setup WNS at the tree, SS       +1.0       +5.3       +4.4       +21.3      +11.4
Setup WNS, global routes, SS    +25.9      +27.5      +15.1      +14.9      +39.0
Setup WNS, routed, SS           +4.3       +5.8       +4.3       +10.4      +19.7
Hold WNS, routed, SS            +34.1      +31.8      +29.8      +29.6      +27.0
Hold WNS, routed, FF            +11.2      +10.6      +10.4      +9.9       +10.6
==============================  =========  =========  =========  =========  =========

The route takes 5 to 20 ps from the global routes' figure, and single
runs scatter: the balanced tree with a margin of 30 ps came out at
-81.3 ps, on skid buffer registers. The useful skew was kept, the gate swap
dropped, and repair's setup margin raised from 10 to 30 ps (the last
column). With the swap, the sign-off of run 023 missed by 0.8 ps on a chain
input of ``u_tile_6`` in the functional mode, a top-to-tile path that the
swap had made 30 ps shorter.

3. What was not checked
=======================

The swap layout (fourth column) went to the sign-off command in run 023,
and the last column's settings, on the tile's final views, in run 024. The
other trees were judged by the flow alone.
