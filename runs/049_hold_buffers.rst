=====================================================
Run 049: what the top's 2,526 hold buffers mend
=====================================================

The routed top of release 1.2 (the SRAM clock gate ECO's layout
``6_1_sram_gates`` on release 1.1's top, whose DEF is byte for byte that of
run 048) holds 2,526 hold buffers among 29,932 logic cells, 8% of them. 991
stand in the tree stage's layout (5 of those already in the placed one),
1,535 came from the repair on global routes, and the routed ECO stages
added none. 2,371 are ``HB1xp67``. Nothing was built again.

The router's netlist and extraction of that layout
(``build/dtc_top_eco/6_1_sram_gates.v`` and ``.spef``) were timed in
OpenSTA with the functional constraints, at FF and at SS. Each corner was
timed once as routed and once with every hold buffer taken out of the
netlist in memory, the second time also with the ``clk_core`` data and
chain inputs counted 20 ps early, as every hold repair of the top counts
them (specification, section 13.5). The six sessions took 4 minutes on one
thread each, one after another, from the checkout's root::

    make build/checks/liberty/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_{FF,SS}_nldm_220123.lib
    out=build/hold_buffers
    mkdir -p $out
    nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
    for corner in FF SS; do
        libs=""
        for vt in RVT LVT SLVT; do
            libs="$libs $(ls $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz)"
            libs="$libs build/checks/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
        done
        export LIBERTY="$libs build/dtc_tile/dtc_tile_$corner.lib $nldm/fakeram7_2048x39.lib"
        export NETLIST=build/dtc_top_eco/6_1_sram_gates.v SPEF=build/dtc_top_eco/6_1_sram_gates.spef
        export SDC=constraints/dtc_top.func.sdc
        REPORT=$out/with_$corner.tsv sta -no_splash -no_init -exit scripts/hold_buffers.tcl > $out/with_$corner.log
        for padding in "" _padded; do
            env ENDS=$out/with_FF.tsv ${padding:+PORT_HOLD_EXTRA=20} REPORT=$out/without${padding}_$corner.tsv \
                sta -no_splash -no_init -exit scripts/hold_buffers.tcl > $out/without${padding}_$corner.log
        done
    done
    python3 scripts/hold_buffer_table.py $out --cts-def build/dtc_top/4_1_cts.def

``scripts/hold_buffers.tcl`` times every end in the fanout of the buffers
(2,031 ends). A buffer is taken out by joining its input and output nets
before the extraction is read, so a moved pin lies off the extracted wires
of its new net and sees no wire delay, and its driver does not see its
load. As a check, the slack with the buffers less their own delay on the
same path was compared on the 1,792 ends whose worst path starts at the
same pin in both runs. The edited netlist read 1.0 ps more at the median,
-0.6 to +12.2 ps more between the 5th and 95th percentiles and -33.2 to
+74.0 ps at the extremes. Each end is grouped by the
start of its worst path without the buffers, and each buffer goes to the
group of most of the ends behind it (12 reach more than one group). With
the buffers in place the sessions read the sign-off figures of runs 047 and
048, +12.9 ps at FF and +36.0 ps at SS.

The layout logs (``build/dtc_top/logs/4_1_cts.log`` and
``5_1_global_route.log``) give the slack before each repair, on estimates
and with the inputs padded, against the 14 ps repair margin. The tree
stage counted 931 ends below the margin, the worst at -47.5 ps (a scan
input of ``u_egress.lane_data[27]``, total -700 ps), and added 983
buffers, besides 3 in its setup repair. The global-route stage counted 38,
the worst at +6.7 ps (``u_tile_0/west_valid``), and added 1,535.

1. Results
==========

The buffers and the worst hold slack at their ends are given in the
following table, in ps (run 049, ``6_1_sram_gates``). Padded counts the
``clk_core`` data and chain inputs 20 ps early.

==================================  =====  ===========  =======  ======  ===  =======  ===  ======  ===
Interface                           Ends   Buffers      FF with  FF w/o  < 0  FF w/o,  < 0  SS w/o  < 0
                                           tree, route                        padded
==================================  =====  ===========  =======  ======  ===  =======  ===  ======  ===
Input ports to tile pins (1)        1,198  727, 781     +32.8    +18.5   0    -1.5     21   +44.9   0
Input ports to top registers (3)    217    47, 198      +36.6    -22.0   57   -42.0    103  -13.6   9
Chain inputs to top registers       5      9, 10        +59.9    -34.9   5    -54.9    5    -30.3   4
Scan hops between top registers     95     62, 101      +20.1    -18.4   26   -18.4    26   -3.8    1
Top registers to SRAM pins          165    140, 131     +24.1    -13.9   21   -13.9    21   +36.2   0
Top registers to top registers      103    2, 41        +33.5    +20.2   0    +8.3     0    +68.7   0
Tile outputs to top registers       24     3, 24        +54.8    +38.5   0    +38.5    0    +106.2  0
Output ports (2)                    224    1, 249       +64.3    +52.5   0    +52.5    0    +123.1  0
All                                 2,031  991, 1,535   +20.1    -34.9   109  -54.9    176  -30.3   14
==================================  =====  ===========  =======  ======  ===  =======  ===  ======  ===

(1) 1,196 ``west_data`` and ``west_valid`` pins and two chain inputs of
the tiles. (2) 223 east outputs from the egress registers and one tile
chain output. (3) 216 egress registers behind ``east_ready`` and one behind
``west_valid``. No top register reaches a tile pin through a hold buffer.

The clock arrival at both ends of each group's worst path without the
buffers is given in the following table, in ps at FF. Launch is the early
arrival at the launching register's or tile's clock pin, or for an input
port that at the reference register of its budget (``u_egress.skid_data[0][60]``, the
register nearest the mean arrival). Capture is the late arrival at the
capturing pin. A tile's pin lies ahead of its own tree, which takes 89 to
144 ps in the tile's FF view.

=================================  ============================================  ======  =======  =====  =====  =====
Group                              Worst path without buffers                    Launch  Capture  Check  With   W/o
=================================  ============================================  ======  =======  =====  =====  =====
Input ports to tile pins           ``west_data[900]`` to ``u_tile_4``            321.6   241.1    66.4   +42.6  +18.5
``east_ready`` to egress           ``east_ready`` to ``east_data[133]``          321.6   376.1    2.8    +59.4  -22.0
Chain inputs                       ``scan_in[36]`` to ``skid_data[0][18]``       321.6   367.6    3.3    +70.1  -34.9
Scan hops                          ``lane_valid[7]`` to ``lane_valid[6]``        319.6   376.6    5.0    +32.9  -18.4
SRAM pins                          ``op_data[46]`` to ``u_sram_1`` ``wd_in[7]``  324.3   381.6    50.0   +65.2  -13.9
Top registers                      ``desc_new[36]`` to ``desc_old[36]``          317.3   376.8    7.8    +46.3  +20.2
Tile outputs                       ``u_tile_1/east_data[7]`` to ``lane_data``    201.1   365.2    0.5    +62.0  +38.5
Output ports                       ``east_data[57]`` to its port                 314.1   321.6    0.0    +65.0  +52.5
=================================  ============================================  ======  =======  =====  =====  =====

Over all 2,031 ends the top's ``clk_core`` registers launch at 313 to
330 ps and capture at 358 to 377 ps, the tile pins capture at 228 to
241 ps and launch at 199 to 211 ps, and the SRAM clock pins capture at 345
to 382 ps.
The worst end without the buffers, from ``without_FF.log``::

     321.6 ^ u_egress.skid_data[0][60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     321.6 v input external delay
     322.9 v scan_in[36] (in)
     343.9 v input76/Y (HB1xp67_ASAP7_75t_R)
     343.9   data arrival time
     367.6 ^ u_egress.skid_data[0][18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     375.6   clock uncertainty
     375.6   clock reconvergence pessimism
     378.8   data required time
     -34.9   slack (VIOLATED)

2. Cause
========

At FF every ``clk_core`` register of the top sits behind 310 to 380 ps of
clock path: the trunk, the spine on M6 and M7, four or five delay buffers
per band and the band's tree. The pads are there because the bands are matched at SS to
the tiles' registers, whose own tree takes about 206 ps at SS (run 033,
``TILE_CLOCK_LEAD`` 0). The 5% derate acts on all of it at both ends. Two
top registers share most of it, and the common part is credited back
(38.3 ps on the hop from ``u_compare.read_data[40]`` to ``[39]``). An
input port's budget counts from the reference register's clock, so nothing
is credited. On the worst path above the capture register's clock is about
12 ps later than the reference's nominally, and the derates add about 34 ps
more. With 8 ps of hold uncertainty, ``east_ready`` into 216 egress data
registers and the chain inputs need 245 and 19 buffers.

The 1,508 buffers of the west bus are not needed by the top's own check:
without them the bus holds +18.5 ps at FF and +44.9 ps at SS. They come
from the 20 ps by which the repair counts these inputs early, because flat
timing counts the budgets from the mean arrival of both levels' registers
and the tiles' registers arrive first at FF (run 041), and from the repair
margin of 14 ps, which is the ECO's 12 ps and 2 ps for the estimate. With
the inputs padded, 982 of the 1,198 pins fall below 14 ps and 21 below 0.

The SRAM's typical view asks 50 ps of hold at its inputs, derated by 10%,
and the macro's clock passes its own clock gate, so it arrives 19 to 63 ps
after the registers that write it, derates included, which costs 271
buffers. The scan hops join a flop's QN to the next SI with no logic
between them. Where the two hang on different branches of the tree, the
skew between them and the derate on the branches outweigh the
clock-to-output delay (163 buffers).

The other 320 buffers guard paths that meet hold without them: 250 at
output ports (+52.5 ps), 43 between top registers (+20.2 ps, +8.3 ps
padded) and 27 behind tile outputs (+38.5 ps). All but 6 came from the
repair on global routes, which counted only 38 ends below its margin and
added 1,535 buffers. How the estimate read these paths at that stage was
not traced.

3. What could need fewer
========================

These are suggestions for a later release, none of them tried here.

* Count the west inputs' minimum delay from a reference that the top and
  flat timing share, for example a clock latency budget at the tile pins.
  The 20 ps padding could then go, and with it most of the 1,508 buffers
  of the west bus, which holds +18.5 ps without them.
* Count each interface's budget from the mean of its own port registers.
  ``east_ready``'s egress registers capture 37 to 55 ps after the common
  reference at FF, derates included.
* Clock the SRAM gates from higher in their band, so that the macros'
  clocks meet the registers that write them. Setup on the read paths and
  the ECO's macro clock table would need checking again.
* Order the scan chains after the tree so that a hop stays within one
  leaf's cluster, or let a balanced insertion bound the skew between the
  leaves of a band more tightly than 25 ps.
* Repair hold on extracted wires only, as the ECO stage does, with its
  12 ps margin. With the inputs padded, 235 ends lie between 12 and 14 ps
  without buffers, and the 250 buffers at output ports, whose ends hold
  +52.5 ps without them, would not be needed on the extraction.

4. Not checked
==============

No layout without the buffers was built, so the figures without them come
from an edited netlist on the routed wires, with the caveat above. Flat
timing was not run without the buffers, and the flat need of the west bus
rests on the 20 ps of the specification. The shift mode and TT were not
timed. The cause of the 250 buffers at output ports was not found.
``hold_buffers.tcl`` fails on the synthesized netlist, which has no hold
buffers, and ``hold_buffer_table.py`` fails on the grid stage's DEF,
which has none either.
