======================================================
Run 069: the base grade's top laid out again at 943 ps
======================================================

The base grade's top is now synthesized from ``rtl/``, which holds the
SRAM clock gates of release 1.2, and laid out at 943 ps with the settings
that closed the 1.2 GHz grade's top (run 061, round I): RVT, LVT and SLVT
in synthesis, the ECO's flavour steps, a hold repair margin of 13.3 ps
with the west bus and chain inputs unpadded, the ``east_data`` registers
behind late SLVT buffers, the synthesized gates at their macros' clock
pins and flat timing from the top's own reference registers. The base
tile and spare tile are those of releases 1.2 and 1.4. The spare stage
then ran on the new routed top.

Everything was built at commit ``38a268e`` into an empty build folder on
2026-12-24, under ``nice -n 10`` and beside a sign-off run of another
checkout, with ``make tile-gds tile-views top-final tile-spares
top-spares`` (07:26 to 07:31, the top from synthesis to GDS in 2.5
minutes). The 1.2 GHz grade's layouts had been built in the same folder
at ``577f832`` and match the sums of release 1.5 in all 8 files; at
``38a268e`` their stages found nothing to redo. Each top layout was then
judged by ``signoff run CONFIG --only slack,electrical,clocks -j 4``, its
``[frozen]`` table by ``--only frozen``, and the spare top's power by
``--only power -j 2``.

1. Flow
=======

Synthesis at 943 ps gave 23,460 cells with 5,386 flops and 14 clock gates
(8 tile gates and the 6 SRAM gates), 21,815 RVT, 1,530 LVT and 101 SLVT.
The floorplan script fixed the six ``ICGx2_ASAP7_75t_R`` gates beside
their macros' clock pins, and the tree fed each from a leaf 6.0 to 13.3
um from the pin. The tree stage moved 240 ``east_data`` registers on 19
leaf nets behind ``BUFx2_ASAP7_75t_SL``, whose mean arrival rose from
537.9 to 562.6 ps at SS. The ECO stage put 6 cells of its worst paths in
LVT in one round, none in SLVT, and added no cell.

The stage reports (``build/dtc_top/reports/``) give the figures in the
following table, in ps. Placement is timed with ideal clocks at SS. Hold
is at FF.

==================  ==============  ======  ======  =======  =========  ==========
Stage               Wires           Setup   TNS     Hold FF  Hold bufs  Cell area
==================  ==============  ======  ======  =======  =========  ==========
3_3_place           estimates       +75.0   0.0     (ideal)  3          4,149.6
4_1_cts             estimates       +4.2    0.0     +17.1    828        4,242.0
5_1_global_route    global routes   +20.5   0.0     +17.0    1,031      4,256.9
5_3_route           extracted       +13.4   0.0     +16.2    1,031      4,256.9
5_4_eco             extracted       +32.1   0.0     +16.2    1,031      4,256.9
==================  ==============  ======  ======  =======  =========  ==========

Global routing left no overflow (12 tracks after the first routes, none
after the extra iteration), and the router reported 0 violations after
detailed routing and after the ECO. The final floorplan check passed.
The level figures (``make level-figures``) on ``5_4_eco`` give::

    utilization, taps in, fill out     49.68% (7.98% of the area left by macros)
    instances, fill and taps out       31431 (26928 RVT, 2258 LVT, 2245 SLVT)
    SLVT share                         7.1% (at most 35%)
    SLVT share, eight tiles and top    1.5%
    channels                           9.720 9.720 9.720 9.720 9.720 9.720 9.720 um
    insertion delay, clk_core          395 registers, 555.5 ps mean, 526.3 to 576.6 ps, spread 50.3 ps
    LEVEL PASS

The tile's figures are those of release 1.4: 15,158 instances, 65.98%,
no SLVT.

2. Sign-off timing
==================

The timing runs passed slack, electrical and clocks on both layouts. The
figures are given in the following table beside release 1.4's spare top
(run 057) and the 1.2 GHz grade's spare top (run 066).

================================  ==========  ==========  ==============  ==============
Figure                            Routed top  Spare top   1.4 spare top   g12 spare top
================================  ==========  ==========  ==============  ==============
Period                            943 ps      943 ps      943 ps          833 ps
Setup slack, SS                   +32.2 ps    +33.5 ps    +45.7 ps        +23.6 ps
Hold slack, FF                    +16.2 ps    +16.2 ps    +12.9 ps        +15.2 ps
Port skew, ``clk_core``, SS       36.0 ps     36.0 ps     14.3 ps         37.8 ps
Hold buffers                      1,031       1,031       2,526           1,249
Instances, fill and taps out      31,431      32,106      33,178          32,382
SLVT cells                        2,245       2,245       2               2,614
================================  ==========  ==========  ==============  ==============

The base grade's bars are +20 ps of setup and +10 ps of hold, and the
port skew limit is 5% of the period, 47.15 ps. The mean ``clk_core``
arrival at the new tops' registers is 540.6 ps at SS. The flow read the routed
top within 0.1 ps of sign-off (+32.1 and +16.2 ps). The frozen check held
the routed top's ports, pins, pin order and outline to the 1.2 GHz
grade's spare top (4 of 4 items), and the spare top to the routed top
with no cell moved, removed or resized and 45 nets rerouted, the tie net
of each cluster.

The spare top's power on the blend workload is 31.62 mW without the
tiles (18.77 mW of it the SRAMs, 0.81 mW leakage), since this build has
no sign-off run of the tile to give their block power. With eight of the
spare tile's 6.882 mW (run 057, the same layout byte for byte) the top
reads about 86.7 mW, against 86.9 mW at release 1.4 and the bar of
90 mW. That sum is an estimate and no whole run measured it.

``make handoff g12-handoff grade-dropin`` then gathered both grades'
spare layouts, 25 files each, read every constraint file back without a
message, and found the two abstracts and the bump map alike (2,074 top
pins, 436 tile pins, 42 bumps, 0 differences), in 10 minutes.

3. Worst paths
==============

The top closes at 943 ps with 12.2 ps of setup and 6.2 ps of hold above
the bars, so no setting was changed after this first build. Its worst
setup ends are those of the 1.2 GHz grade: 43 of the 50 worst at SS are
``u_egress`` registers fed by ``east_ready``, then four SRAM pins (+44.1
to +53.1 ps), two ``u_compare`` ends and one tile pin. The ECO stops once
every end is above its 22 ps margin, which sets the final +32.2 ps. From
the sign-off report::

    u_frame_ctrl.desc_old[237]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)   0.5784 (reference)
                              0.4300    1.0084 ^ input external delay
     8    5.3868    0.0461    0.0638    1.2388 ^ hold13582/Y (BUFx2_ASAP7_75t_R)
     9    4.7241    0.1107    0.0834    1.3222 ^ hold12821/Y (HB1xp67_ASAP7_75t_R)
     1    0.8341    0.0246    0.0338    1.3840 ^ hold13575/Y (HB1xp67_ASAP7_75t_R)
    13    4.8848    0.0294    0.0265    1.4766 ^ clock_late_210409/Y (BUFx2_ASAP7_75t_SL)
                                        0.0322   slack (MET)

Three hold buffers on this path take 181 ps. The late clock of the
``east_data`` registers, which gains setup on the 430 ps budget, costs
hold from ``east_ready`` at FF, and the repair pads it on the shared net.
The same late clocks set the port skew of 36.0 ps at
``u_egress.east_data``, against 14.3 ps at release 1.4.

The SRAM clock gates' enables meet setup at SS by +51.1 ps at worst
(``u_sram_3``, from ``u_frame_ctrl.state``), against 179.6 ps with the
ECO's gates at release 1.2, since the synthesized gate sits one tree
stage later. The SRAM inputs hold by at least +35.5 ps at FF
(``u_sram_2`` write data). The worst hold ends at FF are scan inputs of
``u_bist``, ``u_compare`` and ``u_egress`` (+16.2 to +16.5 ps).

4. Spare stage
==============

The stage placed 45 clusters of 15 cells, 675 cells or 2.15% of the
31,431 logic cells, with every register within 21.2 um of a cluster
(``u_cdc.status_hold[77]``, rule 25 um), three clusters within 25 um of
the median of the ``u_ahb_regs`` registers and two of the ``ahb_hrdata``
cells. No start cell moved, the tie routing left no violation, and 45
tie nets were added. Sign-off counts 630 cells added, one a cluster short
as in runs 057 and 063. The stage's own timing reads +3.3 ps of setup on
both the start and the spare layout, because it reads the constraints
before the parasitics (run 059). Sign-off reads +33.5 ps.

5. Picture
==========

``runs/pictures/dtc_top_069.png`` is the routed top, drawn by ``make
top-final`` as ``build/dtc_top/dtc_top_final.png`` (``5_4_eco.def`` at
0.6 um a pixel, without physical cells and supplies) and reduced to 32
colours as ``make tile-picture`` does.

6. Not checked here
===================

No whole sign-off ran on either layout, so the design, bench, proof,
gate simulation, crossing, power with the tiles, IR drop, DRC, LVS,
fault and record checks of the new tops are not judged, and
``runs/signoff.csv`` still holds the release 1.1 and 1.4 rows of
``dtc_top`` and ``dtc_top_spares``, which the new layouts will not meet
within 2%. The project's own checks other than the level figures, flat
timing, the hold buffers by interface, the SRAM clock table and ``make
drc-rest`` did not run. The
bench ran on the RTL alone, with the SRAM clock check define and the
test-mode BIST run (``--only design,bench``, 16 of 16). Whether RVT and
LVT alone would close the top at 943 ps, without its 2,245 SLVT cells,
was not tried.
