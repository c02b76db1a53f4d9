=====================================
Run 017: tile whole sign-off, passed
=====================================

The tile layout of run 012 was signed off whole again, now with the tile's
own testbench of run 016 as an extra bench. The run was ``signoff run
signoff/dtc_tile.toml -j 8 --record`` at commit ``482b79d`` (12 minutes).
Before it, the tile was rebuilt from a clean stamp set with the thread
counts that commit pins (8 through placement, 4 from the clock tree on):
the GDS, the LEF and the three Liberty views came out byte for byte equal
to those that the top's stamps of run 024 hold. The verdict line was::

    SIGNOFF PASS dtc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

1. Results
==========

The figures against run 015 are given in the following table. Timing,
drop and power are those of the same layout, and only the function checks
changed.

==========================  ====================  ====================
Figure                      Run 015               This run
==========================  ====================  ====================
Verdict                     SIGNOFF OPEN          SIGNOFF PASS
Mutants, all                18 of 30              30 of 30
Mutants, control            13 of 20              20 of 20
Coverage, lines / branches  (tile bench absent)   100% / 100%
Setup WNS, func, SS         +36.9 ps              +36.9 ps
Hold WNS, func, FF          +13.3 ps              +13.3 ps
Port skew, SS               4.3 ps                4.3 ps (limit 47.2)
Clock slew, TT              33.0 ps               33.0 ps (limit 60)
IR drop, VDD                0.117%                0.117% (limit 0.4%)
Power, workload, TT         8.88 mW               8.88 mW
==========================  ====================  ====================

The worst hold at FF is ``west_data[149]`` into the ingress beat register,
the port whose budget the top's west channel feeds. The gate simulation
passed every run from three random starts and from all ones, on the
synthesized and the final netlist.

2. Not checked
==============

DRC ran on 36 of the tile's 40 windows of 10 um, as the command draws them,
and 21,040 markers in ten rules that stock blocks break too are not judged.
There is no LVS deck for the kit: the GDS's wires were traced to the cells'
pins. The rtl check rests 1,201 of its 8,546 compare points (CRC state
bits) on 20,000 random cycles, not on a proof.
