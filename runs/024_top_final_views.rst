==========================================
Run 024: the top on the tile's final views
==========================================

The tile's final abstract, timing views and GDS (commit ``f96c7a7``) came
after run 023, and the top was run again from synthesis (``make top-final
THREADS=4``), with the clock tree settings of run 020 (useful skew, no gate
swap, repair margin 30 ps).

1. Report lines
===============

The routed top missed setup by 24 ps on three groups of paths::

    u_egress.east_data[231]$_DFFE_PP_/D  1373.07 1397.29  -24.22 (VIOLATED)   east_ready in
    u_sram_3.u_macro/addr_in[6]          1388.92 1412.42  -23.50 (VIOLATED)   SRAM address
    u_egress.skid_data[3][27]$_DFFE_PP_/D 1374.68 1397.78 -23.11 (VIOLATED)   tile 7 east_valid

Placement, with ideal clocks, read the skid buffer 60 ps short, and the
global route stage found 6,542 nets that needed sharper edges for running
into or over hardened blocks, and added 6,004 buffers for them.

2. Diagnosis and fixes
======================

Two causes were found, and both were mended.

* The tile's timing model counts its own clock tree (206 ps at SS) into
  every arc, and with ideal clocks placement took the tile outputs to come
  that much late, so it spent its repair on paths that the tree would
  settle. The placement stage now gives the tile clock pins an ideal
  latency of minus the insertion delay that the tile's SS model gives
  (``insertion_delay`` in ``query.tcl``).
* Since run 021 nothing kept top wires off the tiles above M5, and the
  router ran long nets over them on M6 and M7, where repair buffered them
  for the coupling into the tile. The grid step now leaves keep-outs for
  signal wires on M6 and M7 over each tile, which stop 0.4 um short of its
  north edge, where the north pins are reached.

With the first fix alone, the top met setup everywhere but on one tile
chain input (``scan_in[31]`` to ``u_tile_7``, -48.9 ps), a 600 um net that
ran beside the tiles and took 25 buffers. Wider wires for late nets
(``set_opt_config -wide_late_nets``) took 15 ps off it and did not close
it, and were left out.

The figures of the three runs are given in the following table (flow
figures, ps).

===============================  ===============  ===============  ===============
Figure                           Final views      Tile latency     Tile latency
                                                                   and keep-outs
===============================  ===============  ===============  ===============
Setup WNS at the tree, SS        -44.9            +10.5            -35.3
Setup WNS, global routes, SS     -45.8            -66.6            +42.0
Setup WNS, routed, SS            -24.2            -48.9            +15.5
Setup TNS, routed, SS            -560.6           -48.9            0
Hold WNS, routed, SS / FF        +24.0 / +10.3    +26.4 / +11.1    +30.2 / +10.4
Buffers                          16,865           15,477           16,909
Router violations                0                0                0
===============================  ===============  ===============  ===============

3. Routed top
=============

The figures of the layout that went to sign-off are given in the
following table.

=============================  ======================
Figure                         Value
=============================  ======================
Die (um)                       163.296 x 673.920
Instances (no fill or taps)    39,528
Fill instances                 189,889
Cell area (um2)                4,870.7
Clock tree, clk_core           latency 307 to 559 ps, largest register slew 46 ps
scan_en tree                   4,898 loads, 657 buffers, largest fanout 18
iso_en tree                    1,848 loads, 42 buffers, largest fanout 58
Global route                   no overflow
Wire length (um)               537,038
Router violations              0
=============================  ======================

4. Sign-off
===========

The layout went to a whole run, ``signoff run signoff/dtc_top.toml -j 4
--record`` (63 minutes), with the tile's views and GDS of its commit and
its whole run's report under ``build/signoff/dtc_tile``. The summary is in
``runs/signoff/dtc_top_excerpt.txt``::

    PASS  slack        36 of 36 items passed, 676 s
    PASS  drc          3 of 3 items passed, 3749 s
    OPEN  mutants      1 of 2 items passed, 3770 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail dtc_tile: build/signoff/dtc_tile/report.json says OPEN
    SIGNOFF OPEN dtc_top (not signed off): 27 passed; open: mutants, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

The sign-off figures against the flow's own are given in the following
table.

===========================  ============  =============
Figure                       Flow          Sign-off
===========================  ============  =============
Setup WNS, SS (ps)           +15.5         +8.4
Hold WNS, SS (ps)            +30.2         +30.1
Hold WNS, FF (ps)            +10.4         +3.0
Clock skew (ps)                            30.2
Port skew (ps)                             12.1
Clock slew, TT (ps)                        31.1
IR drop                                    1.25% (8.8 mV)
Power (mW)                                 118.7, of which tiles and SRAMs 106.9
Cell area (um2)              4,870.7       4,870.7
===========================  ============  =============

The worst hold, at FF, is on the west bus into ``u_tile_7``, whose port
buffers repair turned into delay cells (``HB1xp67``): sign-off reads it
7 ps worse than the flow's extraction. The worst setup path runs from
``u_tile_0``'s signature outputs to the compare unit (``u_compare.op_data``).

5. What is open or unchecked
============================

Two checks stay open, and neither is the layout's. ``mutants`` stands in
``signoff/pending`` for the testbench (24 of 30 caught). ``levels`` needs
the tile's own whole run to pass on this GDS: the run that this one read
(tile run 015) is OPEN on mutants, and the item is listed in
``signoff/pending`` until that run is repeated. DRC ran on 232 of the
1,156 windows of the die, as the command chooses, and the SRAM is a black
box with its typical view alone.
