=============================================
Run 025: top whole sign-off with the levels
=============================================

Run 024's layout was signed off whole again once the tile's own whole run
passed (run 017), with ``signoff run signoff/dtc_top.toml -j 4 --record``
at commit ``b5c4b36`` (42 minutes). The verdict line was::

    SIGNOFF OPEN dtc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

1. Results
==========

The figures against run 024's whole run are given in the following table.
The layout, GDS and constraints are the same, so only ``levels`` changed.

==========================  ====================  ====================
Figure                      Run 024               This run
==========================  ====================  ====================
Verdict                     OPEN (mutants,        OPEN (mutants)
                            levels)
levels                      tile run 015 OPEN     tile run 017 PASS
Setup WNS, func, SS         +8.4 ps               +8.4 ps
Hold WNS, func, FF          +3.0 ps               +3.0 ps
IR drop, VDD / VDD_SW       1.25% / 0.43%         1.25% / 0.43%
Power, workload, TT         118.7 mW              118.7 mW
Mutants, all / control      24 / 17               24 / 17
==========================  ====================  ====================

The worst setup path runs from ``u_tile_0/sig_data[190]`` to
``u_compare.op_data[225]``, and the worst hold at FF from
``west_data[1394]`` to ``u_tile_7/west_data[50]``.

2. Not checked
==============

DRC ran on 232 of the die's 1,156 windows, as the command draws them. A
second draw (``--seed 2``) was started and stopped, because run 027 changed
the layout. The SRAM is a black box in DRC and LVS, with its typical timing
view only.
