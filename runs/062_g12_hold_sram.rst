=========================================================
Run 062: hold buffers and SRAM clocks of the grade's top
=========================================================

The 1.2 GHz grade's routed top of round I (``build/dtc_top_g12/5_4_eco``,
commit ``36505c9``, whose DEF and GDS are held by the 1.5 layout sums)
holds 1,249 hold buffers among 31,722 logic cells, 3.9% of them, against
2,526 among 29,932 in the base grade's routed top (run 049). 966 stand in
the tree stage's layout, 277 came from the repair on global routes and 6
from the routed ECO stage. Two tables were made on this layout from a
build of commit ``84bd123``, each on two threads from the checkout's root:

    make GRADE=g12 hold-buffer-table HOLD_TOP=build/dtc_top_g12 HOLD_STAGE=5_4_eco
    make GRADE=g12 sram-clock-table

The first times the router's netlist and extraction with the grade's
functional constraints in six sessions, as run 049 did: at FF and SS with
the buffers, without them, and without them with the ``clk_core`` data and
chain inputs counted 20 ps early. The second gives each macro's clock
arrival and slacks, one corner a session, as the ECO's table of run 046
did. Both took about 4 minutes.

1. Hold buffers by interface
============================

With the buffers in place the sessions read +15.5 ps at FF and +29.9 ps at
SS (the flow's ECO stage read +15.1 ps at FF). The buffers and the worst
hold slack at their ends are given in the following table, in ps, with the
base grade's buffers of run 049 beside them. Padded counts the inputs
20 ps early, as the base grade's repair did and the grade's no longer does.

==================================  =====  ==========  =======  ======  ===  =======  ======  ===  ==========
Interface                           Ends   Buffers     FF with  FF w/o  < 0  FF w/o,  SS w/o  < 0  Base grade
                                           tree/route                        padded                buffers
==================================  =====  ==========  =======  ======  ===  =======  ======  ===  ==========
Input ports to tile pins            81     80, 1       +22.9    +9.8    0    -10.2    +32.1   0    1,508
Input ports to top registers        183    149, 105    +18.8    -15.4   37   -35.4    -10.8   17   245
Chain inputs to top registers       6      12, 0       +35.0    -45.4   6    -65.4    -50.0   6    19
Top registers to top registers      166    96, 27      +23.3    -6.2    7    -10.2    +3.2    0    43
Scan hops between top registers     406    311, 103    +15.9    -38.1   34   -38.1    -34.5   8    163
Top registers to SRAM pins          312    303, 52     +30.5    -29.6   88   -29.6    -10.8   7    271
Tile outputs to top registers       4      4, 0        +67.0    +54.9   0    +54.9    +141.3  0    27
Top registers to output ports       5      5, 1        +69.3    +47.5   0    +47.5    +103.5  0    250
All                                 1,163  966, 283    +15.5    -45.4   172  -65.4    -50.0   38   2,526
==================================  =====  ==========  =======  ======  ===  =======  ======  ===  ==========

The route column counts the buffers of the global-route repair and the
ECO stage together. Seventeen buffers reach ends of more than one
interface and are counted with most of their ends. The clock arrival at
both ends of each interface's worst path without the buffers, at FF::

    Interface                           Launch  Capture  Check   With    W/o
    Input ports to tile pins             345.8    254.3   84.6   22.9    9.8   west_data[824] -> u_tile_4/west_data[56]
    Input ports to top registers         345.8    422.2    7.4   27.4  -15.4   east_ready -> u_egress.east_data[140]
    Chain inputs to top registers        345.8    399.9    3.4   35.0  -45.4   scan_in[33] -> u_egress.lane_data[24]/SI
    Top registers to top registers       339.1    417.9    8.2   33.5   -6.2   u_egress.skid_data[0][8] -> east_data[8]
    Scan hops between top registers      339.5    418.1    8.4   29.1  -38.1   skid_data[0][7] -> east_data[0]/SI
    Top registers to SRAM pins           344.6    423.2   50.0   33.0  -29.6   u_compare.op_data[229] -> u_sram_5 wd_in[34]

The west bus, which took 1,508 buffers at 943 ps, takes 81. Its inputs
now count their minimum delay from the reference registers that the top
and flat timing share (specification, section 14.4), so the 20 ps padding
of the base grade is gone. Without any buffer the bus holds +9.8 ps at FF,
below the 13.3 ps repair margin, so each of its 81 worst pins keeps one
buffer. The output ports, which took 250 buffers at 943 ps for no end
below the margin, take 6, since hold is now repaired only below the
margin, on the uncertainty, as the ECO stage does.

The interfaces that grew are those inside the top whose clocks part early.
The egress's east_data registers hang behind the late buffers of round D
(run 061), which clock them nearer the mean arrival that the
``east_ready`` budget counts from. On the worst register path into them
the capture comes 78.8 ps after the launch at FF, derates included, and
the scan hops and register paths into them take 103 and 27 buffers on
global routes. The SRAM inputs without buffers read 15.7 ps worse at FF
than in the base grade (-29.6 against -13.9 ps). On their worst path the
macro's clock is captured 78.6 ps after the launching register's, derates
included, against 57.3 ps in the base grade.

2. SRAM clocks
==============

Each macro's clock is gated by the synthesized ``ICGx2_ASAP7_75t_R`` of
its ``u_sram_N.u_icg``, which the floorplan fixes beside the macro's clock
pin, found by query. The gate table of ``make g12-sram-clock-table``, in
ps, is given below. The clock columns are the late arrival at SS and the
early arrival at FF of the macro's clock pin. Hold is the worst hold slack
of the macro's inputs, input setup the worst setup slack at them, read
setup the worst setup slack of a path through the macro's outputs, and
gate setup the setup slack of the gate's enable.

========  ========  ========  =======  =======  ==============  =============  =============
Macro     Clock SS  Clock FF  Hold FF  Hold SS  Input setup SS  Read setup SS  Gate setup SS
========  ========  ========  =======  =======  ==============  =============  =============
u_sram_0  676.7     367.0     44.3     101.2    70.8            349.9          181.7
u_sram_1  675.4     364.2     34.2     120.9    241.7           369.9          360.6
u_sram_2  681.9     372.4     20.0     68.2     123.1           266.1          225.6
u_sram_3  674.7     365.5     30.5     97.2     73.1            353.7          178.8
u_sram_4  674.9     364.1     32.4     118.5    215.5           331.2          361.9
u_sram_5  681.6     372.5     20.1     68.9     154.6           255.6          225.5
========  ========  ========  =======  =======  ==============  =============  =============

The six macro clocks arrive within 7.2 ps of each other at SS and 8.4 ps
at FF, against 29.7 and 13.0 ps in the base grade's ECO layout (run 046),
where the gates stand at the sites of release 1.1's buffers with three
different drives. The worst SRAM input holds +20.0 ps at FF
(``u_sram_2``), against +17.6 ps in the base grade, with the 52 repair
buffers of the table above. The read paths keep at least +255.6 ps at SS,
and every gate's enable at least +178.8 ps.

3. Not checked here
===================

The figures without buffers come from an edited netlist on the routed
wires, with run 049's caveat: on the 873 ends whose worst path starts at
the same pin both ways, the edited netlist read 1.3 ps more than the slack
with the buffers less their delay at the median, and -29.9 to +81.4 ps at
the extremes. No layout without the buffers was built. The shift mode and
TT were not timed. The SRAM's timing view is typical only, so its
figures are estimates at every corner.
