===================================================
Run 061: closure rounds of the 1.2 GHz grade's top
===================================================

The grade's top is ``dtc_top`` with eight ``dtc_tile`` instances and six
SRAM macros, laid out at 833 ps on the base grade's floorplan. Its limits
are setup of at least +15 ps at SS, hold of at least +10 ps at FF, at most
1,300 hold buffers (the base grade has 2,526) and SLVT on at most 35% of
the instances (specification, sections 14.4, 14.5 and 14.7). Seven of the
nine rounds that led to the present settings were built again here, each
in a clone of its own at its commit with an empty build folder, one at a
time, with ``nice -n 10 make g12-top-final`` (the tile is built as its
prerequisite). A rebuild took 5 to 7 minutes. Every figure below comes
from these rebuilds, and where it differs from the figure first recorded
for the round, section 6 gives both.

1. Rounds
=========

The rounds and what each one changed are given in the following table.
Rounds B and H are built with a setting given on the make command line,
and rounds E and G were not built (section 6).

=====  ===========  ==========================================================
Round  Commit       Change
=====  ===========  ==========================================================
A      ``adaab1b``  The grade's first top, with the base grade's clock, repair
                    and ECO settings at 833 ps, synthesized in RVT and LVT
B      ``e9c0a2a``  Hold repaired only below its margin (the margin in the
                    hold uncertainty, ``HOLD_BY_UNCERTAINTY``), west bus and
                    chain inputs no longer padded by 20 ps
                    (``PORT_HOLD_EXTRA=0``), flat timing from the top's own
                    reference registers (``FLAT_SHARED_REFERENCE``), top
                    synthesized in RVT, LVT and SLVT. Built with
                    ``TOP_ECO="ECO_SETUP_MARGIN=22 ECO_HOLD_MARGIN=12
                    ECO_ROUNDS=3"``, which is the commit's ``TOP_ECO`` line
                    without ``ECO_FLAVOUR_STEPS``
C      ``e9c0a2a``  As B, with the ECO putting LVT and then SLVT on the cells
                    of paths below its setup margin
                    (``ECO_FLAVOUR_STEPS="R:L L:SL"``)
D      ``7435cd4``  The ``u_egress.east_data`` registers clocked later, behind
                    one ``BUFx4_ASAP7_75t_L`` on each of their leaf nets
                    (``LATE_REGISTERS``, ``LATE_BUFFER``)
F      ``0124917``  The late buffer is ``BUFx2_ASAP7_75t_SL``
H      ``36505c9``  No scan chain ends on a synchronizer's first stage, with
                    round F's hold repair margin of 14 ps. Built at
                    ``84bd123``, whose flow is that of ``36505c9``, with
                    ``TOP_HOLD_MARGIN=14``
I      ``84bd123``  As H, with the hold repair margin before the ECO at
                    13.3 ps (``TOP_HOLD_MARGIN``), as ``36505c9`` sets it
=====  ===========  ==========================================================

2. Results
==========

The stage reports of each rebuilt top (``build/dtc_top_g12/reports/``)
give the figures in the following table, in ps. Placement is timed with
ideal clocks at SS only. The tree stage ``4_1_cts`` holds the top's first
hold repair, and ``5_4_eco`` is the final stage. Hold buffers are counted
after the tree, after global route and at the final stage. The flavour
shares are those of the level figures (``scripts/level_figures.tcl`` on
``5_4_eco``, fill and taps out).

=====================  =======  =======  =======  =======  =======  =======  =======
Figure                 A        B        C        D        F        H        I
=====================  =======  =======  =======  =======  =======  =======  =======
Setup, 3_3_place       -102.0   -22.9    -22.9    -22.9    -22.9    -36.7    -36.7
Setup, 4_1_cts         -21.9    +3.9     +3.9     +1.8     +0.7     +0.4     +0.2
Hold FF, 4_1_cts       +13.9    +15.3    +15.3    +15.2    +14.8    +14.1    +13.4
Setup, global route    -20.5    -0.1     -0.1     +0.3     +1.6     +1.1     +1.2
Hold FF, global route  +14.1    +15.3    +15.3    +14.1    +17.4    +14.4    +13.7
Setup, 5_3_route       -27.2    -36.9    -36.9    -6.8     -25.5    -12.8    -5.3
Hold FF, 5_3_route     +10.1    +13.2    +13.2    +9.8     +16.9    +5.5     +12.3
Setup, 5_4_eco         -7.6     +7.3     +6.9     +22.3    +22.8    +22.1    +22.1
Hold FF, 5_4_eco       +14.0    +12.8    +13.0    +12.9    +12.6    +13.6    +15.1
Hold buffers, tree     1,190    693      693      1,037    900      1,108    966
Hold buffers, global   3,344    895      895      1,325    1,180    1,346    1,243
Hold buffers, final    3,356    895      895      1,335    1,180    1,366    1,249
Instances, final       33,603   31,355   31,355   31,652   31,591   31,867   31,722
RVT share              81.0%    78.1%    77.9%    82.9%    84.5%    82.2%    82.6%
LVT share              19.0%    13.0%    13.2%    9.3%     7.2%     9.4%     9.2%
SLVT share             0.0%     8.9%     8.9%     7.9%     8.3%     8.4%     8.2%
=====================  =======  =======  =======  =======  =======  =======  =======

Rounds D to I meet the setup and hold limits in the flow, and of these
only rounds F and I also meet the hold buffer limit (D 1,335, H 1,366).
Round I's final report is byte for byte that of the build of the same
commit in the main checkout. The router left no violation and global
routing no overflow in any round. With the tiles' own SLVT cells the
share over the whole design is at most 1.7%.

3. Causes and fixes
===================

3.1 Round A
-----------

With the base grade's settings the top failed setup at every timed stage
and carried 3,344 hold buffers after global route. The worst setup ends of
every stage are the ``east_data`` registers of the egress, fed by
``east_ready``. From the final report::

    u_egress.east_data[212]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1295.04 1302.61   -7.57 (VIOLATED)
    u_egress.east_data[214]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1293.77 1301.08   -7.31 (VIOLATED)

The input budget of 430 ps counts from the reference register, whose late
clock arrival is 617.0 ps at SS, while the capturing register's early
arrival is 526.8 ps, so 90.2 ps of the period go to the clock before any
logic. The ECO's three rounds brought the top from -27.2 ps to -7.6 ps and
stopped there, with 155.8 ps of total negative slack.

3.2 Rounds B and C
------------------

Without the 20 ps padding and with hold repaired only below its margin,
the top held 895 hold buffers, and setup after the tree rose from -21.9 to
+3.9 ps. The same ``east_ready`` paths stayed worst, and detailed routing
took them from -0.1 to -36.9 ps. The ECO without flavour steps (B) ended
at +7.3 ps in two rounds by resizing 29 cells. With the flavour steps (C)
it put 69 cells in LVT and 30 in SLVT and ended at +6.9 ps, so the steps
gained nothing. Every logic cell on the worst path was already SLVT, and
the gap between the reference's launch and the capture clock was still
84.7 ps (604.6 against 519.9 ps)::

    B  u_egress.east_data[221]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1290.68 1283.37    7.31 (MET)
    C  u_egress.east_data[221]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1291.22 1284.31    6.91 (MET)

3.3 Round D
-----------

The tree stage moved 240 ``east_data`` registers on 22 leaf nets behind
``BUFx4_ASAP7_75t_L``, whose mean arrival then lay at 569.3 to 598.0 ps.
The gap on the worst ``east_ready`` path fell to 64.8 ps (609.1 against
544.3 ps), detailed routing left -6.8 ps instead of -36.9 ps, and the ECO
reached +22.3 ps in two rounds. The later clock cost hold on the same
registers, which are now the worst hold ends at FF, and the hold buffers
rose from 895 to 1,335::

    u_egress.east_data[62]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1313.01 1290.69   22.33 (MET)
    u_egress.east_data[107]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  427.14  440.07   12.93 (MET)

The first line is setup at SS and the second hold at FF.

3.4 Round F
-----------

The SLVT buffer of half the drive gives nearly the same late arrival
(569.3 to 593.6 ps) and the same setup (+22.8 ps, gap 62.6 ps), but the
hold repair after the tree added 900 buffers instead of 1,037, and the
top ended with 1,180, within the limit. The worst hold end moved off the
egress to a scan input of the frame controller::

    u_egress.east_data[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1327.54 1304.76   22.77 (MET)
    west_req_y0[10] (output)              980.63  957.84   22.79 (MET)
    u_frame_ctrl.cancel_state[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)  376.49  389.09   12.61 (MET)

3.5 Rounds H and I
------------------

The scan stitching of commit ``36505c9`` changed the chain order, so
placement differs from round F's (-36.7 ps against -22.9 ps at
``3_3_place``), although synthesis reports the same cell counts. With
F's 14 ps margin (H) the top ended at +22.1 ps and +13.6 ps with 1,366 hold buffers, over
the limit. With 13.3 ps (I) the repair after the tree added 966 buffers
instead of 1,108, and the top ended with 1,249 and hold +15.1 ps at FF.
By the hold table of section 4, the lower margin saved 87 buffers on scan
hops and 46 on the west bus, whose worst pin holds +13.1 ps without its
buffers in H, just under 14 ps::

    H  u_egress.east_data[162]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1317.17 1295.04   22.13 (MET)
    H  u_egress.east_data[98]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  434.49  448.08   13.59 (MET)
    I  u_egress.east_data[181]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1333.44 1311.35   22.09 (MET)

4. Worst paths by unit
======================

The stage reports list only ten ends of each path group, so the worst 50
setup ends at SS of ``5_1_global_route`` and ``5_4_eco`` were timed again
in a session that sources the top's own corner script
(``flow/dtc_top/corners.tcl``), loads each stage's database with its
stored global routes or its extraction, reads the constraints after the
parasitics and lists the 50 worst ends. That short session script was
written for this run and is not part of the repository. Each end is
grouped by the top-level instance or port that it lies in. The results
are given in the following table as count and worst slack in ps. Every
end in ``u_egress`` is a register fed by ``east_ready``, most of them
``east_data`` and the rest window counters, header and skid registers,
except 1 end in round D and 3 in round I, which start at
``u_egress.header_read_index``.

=====  ==============================  ================================================
Round  Global route                    Final stage
=====  ==============================  ================================================
A      ``u_egress`` 50, -21.3          ``u_egress`` 48, -7.6. ``u_frame_ctrl`` 1, +1.0.
                                       ``west_req_valid`` 1, +4.9
B      ``u_egress`` 50, -0.1           ``u_egress`` 43, +7.3. West outputs 3, +13.9.
                                       ``scan_out`` 1, +15.8. ``u_compare`` 2, +17.4.
                                       ``g_lane[7]`` 1, +22.8
C      ``u_egress`` 50, -0.1           ``u_egress`` 43, +6.9. West outputs 2, +15.8.
                                       ``g_lane[7]`` 1, +22.9. ``u_compare`` 3, +24.2.
                                       ``u_frame_ctrl`` 1, +29.1
D      ``u_egress`` 50, -5.0           ``u_egress`` 49, +22.3. ``west_req_x0`` 1, +26.4
F      ``u_egress`` 50, +0.2           ``u_egress`` 41, +22.8. ``west_req_*`` and
                                       ``west_ready`` outputs 7, +22.8. ``u_compare``
                                       2, +28.4
H      ``u_egress`` 47, -0.3.          ``u_egress`` 33, +22.1. ``u_compare`` 9, +24.0.
       ``u_compare`` 3, +23.3          West outputs 4, +23.6. ``scan_out`` 2, +25.3.
                                       ``u_frame_ctrl`` 2, +34.0
I      ``u_egress`` 50, -0.7           ``u_egress`` 47, +22.1. ``u_compare`` 3, +28.8
=====  ==============================  ================================================

No tile pin and no SRAM pin is among the worst 50 ends of any round. At
the final stage the sessions read exactly the stage reports' worst setup.
At global route they read -21.3 ps for A (report -20.5 ps), -5.0 ps for D
(+0.3 ps), +0.2 ps for F (+1.6 ps), -0.3 ps for H (+1.1 ps) and -0.7 ps
for I (+1.2 ps). The stage's report times on the constraints read before
its last estimate, and the session reads them after it. Whether that moves
the reference register was not traced.

The top's hold buffers by interface, from ``make GRADE=g12
hold-buffer-table`` on the final stage (run 049's scripts, two threads,
about 3 minutes each), are given in the following table for the last
three rounds. Each figure is the sum of the buffers added by the tree
stage and by global route. The worst end of the input ports to top registers is
``east_ready`` into the egress in each of these rounds. Most buffers mend
scan hops, the SRAM inputs and the input ports, and the west bus takes 1
to 127.

==================================  =====  =====  =====
Interface                           F      H      I
==================================  =====  =====  =====
Input ports to tile pins (west)     1      127    81
Input ports to top registers        270    247    254
Chain inputs to top registers       12     12     12
Top registers to top registers      86     109    123
Scan hops between top registers     442    501    414
Top registers to SRAM pins          318    356    355
Tile outputs to top registers       7      7      4
Top registers to output ports       44     7      6
All                                 1,180  1,366  1,249
==================================  =====  =====  =====

5. Pictures
===========

``runs/pictures/dtc_top_g12_round_X.png`` is each round's routed top,
drawn by ``make g12-top-final`` as ``build/dtc_top_g12/dtc_top_final.png``
(``flow/dtc_top/picture.tcl`` on ``5_4_eco.def`` at 0.6 um a pixel,
without physical cells and supplies) and reduced to 32 colours as ``make
tile-picture`` does. The pictures show wires, not cells, so the hold
buffers cannot be told from other cells in them. In round A vertical wires
cover most of the western SRAM column (``u_sram_0`` to ``u_sram_2``) and
the rows between it and the tile column, and from round B on more of that
column is bare. The later rounds look alike at this scale.

6. Not checked here
===================

Rounds E and G tried other late buffers by settings alone, and their
settings were not kept, so they were not built and no figure of theirs is
given. No whole sign-off, flat timing or agreement table was run on any
round. The hold table by interface was made only for rounds F, H and I,
since the build folders of rounds A to D had been deleted by then.

The figures first recorded for the rounds agree with the rebuilds but
for these:

* Round A was recorded at -27.2 ps at global route. The rebuild reads -20.5 ps
  at global route and -27.2 ps after detailed routing (``5_3_route``), and
  -7.6 ps at the final stage. Its 3,344 hold buffers are those after global
  route. The ECO added 12, so the final stage holds 3,356.
* Commit ``e9c0a2a`` also adds SLVT to the top's synthesis flavours
  (``TOP_VT``), which its message does not name.

The specification, section 14.4, gives the top's hold margin after the
tree and global route as 14 ps (the ECO's 12 ps and 2 ps for the
estimates), while round I runs at 13.3 ps.
