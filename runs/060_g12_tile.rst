=======================================
Run 060: the tile of the 1.2 GHz grade
=======================================

The grade's tile is the base grade's RTL (``rtl/``) synthesized and laid
out at 833 ps on release 1.4's outline, 49.572 x 74.520 um, with the tile
settings of commit ``16fff7a``, which have not changed since. It was built
with ``make GRADE=g12`` into ``build/dtc_tile_g12`` on 4 threads to
placement and 8 threads after it. Synthesis to placement took 15 s and the
rest of the flow to GDS 30 s. The layout then had its whole sign-off,
``signoff run signoff/dtc_tile_g12.toml -j 8 --record``.

1. Flow
=======

Synthesis at 833 ps with RVT and LVT gave 12,562 cells, 8,533 RVT and
4,029 LVT, against 12,282 cells, all but a few RVT, at 943 ps. No SLVT
cell was needed. The stage reports of the flow
(``build/dtc_tile_g12/reports/``) give the figures in the following
table, in ps, with the base grade's tile of run 043 beside them.

================  ===================  ============  ==============  ===========  ==============
Stage             Clocks, wires        Setup, SS     Hold, FF        Hold bufs    Base: setup,
                                                                                  hold, buffers
================  ===================  ============  ==============  ===========  ==============
3_3_place         ideal, estimates     +13.7         (ideal)         0            -
4_2_repair        propagated           +19.3         +15.0           1,476        +27.6, +15.0,
                                                                                  1,205
5_1_route_global  propagated, routes   +19.1         +15.0           1,664        +22.5, 1,385
6_final           propagated, routed   +25.5         +13.7           1,664        +30.2, +14.9,
                                                                                  1,568
================  ===================  ============  ==============  ===========  ==============

Placement filled 61.5% of the outline and the routed tile 67.7%, with
16,093 instances, 8,344 RVT and 7,749 LVT (48.2%). The ECO stage found
nothing below its margins of 22 ps setup and 13 ps hold and changed
nothing. The worst routed paths are::

    u_egress.sig_data[153]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1020.54  995.03   25.50 (MET)
    u_blend.g_layer[3].g_banked.even_bank[12]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  148.23  161.89   13.66 (MET)

As at 943 ps, the worst setup paths end at the CRC signatures
(``u_egress.sig_data``, ``g_crc[*].u_crc.state``), and the worst hold is
at a scan input in the blend's delay banks.

2. Sign-off
===========

The whole run passed::

    PASS  slack        30 of 30 items passed, 40 s
    PASS  power        3 of 3 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 332 s
            note: survivor 103 (control): rtl/dtc_blend.sv:104: u_ctrl.reset stuck at 0 as the condition of 'odd_bank <= '0;', in the logic of u_blend.g_layer[4].g_banked.odd_bank
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtc_tile_g12: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

The sign-off figures of both grades' tiles are given in the following
table. The base grade's are those of run 043, which runs 047 and 057
repeated on the same layout.

=====================================  ===============  ===============  ===============
Figure                                 Base (run 043)   Grade (run 060)  Grade's limit
=====================================  ===============  ===============  ===============
Period                                 943 ps           833 ps           833 ps
Setup slack, SS                        +30.6 ps         +25.7 ps         at least +15 ps
Hold slack, FF                         +14.9 ps         +13.6 ps         at least +10 ps
Power, blend workload, TT              6.882 mW         7.991 mW         at most 8.6 mW
Cell area                              2,417.0 um2      2,500.2 um2      -
Placed instances                       15,158           16,093           -
Synthesized cells                      12,282           12,562           -
Hold buffers                           1,568            1,664            -
Mean ``clk_core`` arrival, SS          210.9 ps         247.4 ps         -
Port skew ``clk_core``, SS             9.1 ps           7.2 ps           -
Static IR drop, worst net              0.144%           0.134%           0.4%
End of the blend workload, bench       19,397 ns        17,137 ns        -
Mutants killed, all / control          29/30, 19/20     100%, 95%        -
Coverage, lines / branches             100 / 100%       100 / 100%       -
=====================================  ===============  ===============  ===============

The power rose by 16.1%, against 13.2% for the clock frequency alone.
The clock network rose most, from 1.009 to 1.252 mW (run 065). The mean
clock arrival grew by 37 ps, so the tile's tree gives more of its
insertion to the 5% derate than at 943 ps. A shorter tree was not tried. The one surviving
control mutant is run 042's bank reset, which the locked bench cannot
reach.

The first whole run of this layout, without ``--record``, failed two
checks. The record check had no row of ``dtc_tile_g12`` in
``runs/signoff.csv``, which the second run wrote. The faults check failed
because its clean run of ``make scan-shift-tile`` failed. The second run
overwrote that log, so the cause of the failure was not read, and the
clean run passed in the second run on the same layout.

3. Agreement of the flow with sign-off
=======================================

The build's table of ``make g12-tile-agreement`` compares the flow's
slack on the 20 worst paths of each mode and check with this sign-off
run's (``runs/agreement/064_tile.rst``, with the top's in run 064)::

    ===== ===== ====== ===== ======== ========= ======== ==============
    Mode  Check Corner Paths Diff min Diff mean Diff max Worst sign-off
    ===== ===== ====== ===== ======== ========= ======== ==============
    func  setup SS        20     -0.2      -0.1     +0.0           25.7
    func  hold  FF        20     -0.0      +0.0     +0.0           13.6
    shift setup SS        20     +0.7      +0.8     +0.8         2247.9
    shift hold  FF        20     -0.0      +0.0     +0.0           13.6
    ===== ===== ====== ===== ======== ========= ======== ==============

Every difference is within 2 ps. The flow reads the shift-mode setup paths
0.8 ps optimistic, on paths with 2.2 ns of slack, where the base grade's
tile read them 0.2 ps pessimistic.

4. Picture
==========

``runs/pictures/dtc_tile_g12.png`` is the routed tile without fillers and
rails, drawn by ``flow/dtc_tile/picture.tcl`` from
``build/dtc_tile_g12/6_final.def`` at 0.1 um a pixel and reduced to 32
colours as ``make tile-picture`` does, on one thread into a folder of
this run's own.

5. Not checked here
===================

The cause of the first run's failing scan shift was not found. The own
checks on the grade's layouts and flat timing with the top are not part
of this run. The tile's tree was not shortened to give back derate, and
no setting of the tile was changed for the grade beyond the outline and
the flavours.
