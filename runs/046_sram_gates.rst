=======================================================
Run 046: SRAM clock gates as an ECO on the routed top
=======================================================

Release 1.1's routed top was rebuilt from an empty build folder, and the
ECO stage (``make eco-gates``, ``flow/dtc_top_eco/gates.tcl``) was run on it
five times, each time from the same start. Each attempt below changed what
the one before it showed. Figures are the stage's own gate table and repair
table (``build/dtc_top_eco/reports/6_1_sram_gates_gates.txt`` and
``_table.txt``), on wires extracted as sign-off extracts them, in ps.
Arrival is the late arrival at SS and the early arrival at FF of the
macro's clock pin, against release 1.1's.

1. Attempts
===========

The stage creates each gate at its buffer's site, tries each cell on
placement estimates against the buffer's own arrival, legalizes the gates
with every other cell locked, fills again, routes the nets whose pins
changed and then repairs only what misses the top's ECO margins (22 ps
setup, 12 ps hold).

=======  ==============================================  ============  ===========  ==========  ===========
Attempt  Cells tried                                     Worst shift,  Cells added  Hold bufs   Nets routed
                                                         SS / FF                                again
=======  ==============================================  ============  ===========  ==========  ===========
1        ICGx1 to ICGx5, RVT and LVT                     +22.2 / +9.4  34           26          71
2        and the DC cells (ICGx2p67DC to ICGx8DC)        +8.2 / +1.8   8            0           19
3        and SLVT, for gates beyond 2.5 ps otherwise     stopped       -            -           -
4        SLVT fillers in the ECO's fill                  +2.2 / -2.1   8            0           19
5        SE on a test-mode net of the right polarity     +2.2 / -2.1   6            0           17
=======  ==============================================  ============  ===========  ==========  ===========

* Attempt 3 stopped in the fill: the fill cells were those of release
  1.1's flavours, and the SLVT gates need SLVT fillers beside them.
* The macro's clock pin is 25 fF. Release 1.1 drives it with BUFx12f for
  ``u_sram_0`` and ``u_sram_3``, BUFx8 for 2 and 5 and BUFx4 for 1 and 4.
  The strongest plain gate, ICGx5, came 22 ps late at SS on the BUFx12f
  macros, and the late clock cost their inputs hold: the repair added 26
  hold buffers at ``u_sram_2.u_macro/wd_in[38]`` and its neighbours.
* ICGx8DC (LVT) brought those two within 8.2 ps. Its SLVT twin brought
  them within 1.3 ps; the other four gates keep LVT cells
  (ICGx5p33DC and ICGx3), which come within 2.2 ps.
* The port's own cell of ``test_mode`` is an inverter, so the net that it
  drives carries the inverse of the test mode. Attempts 1 to 4 tied SE to
  it, which would have held every gate open in the functional mode. This
  was found by reading the netlist, before any proof ran. The stage now
  walks from the port through buffers and inverters, keeps the nets of
  even polarity, and gives each gate the one whose driver stands nearest.
  With SE on those nets the repair of attempt 4 (two slew buffers on the
  inverted net, which the gates had loaded) was no longer needed.

2. Result
=========

The gate table of attempt 5::

    Macro    Buffer                 Gate                    Moved um    Start SS    Start FF    dSS ps    dFF ps    ENA ps
    u_sram_0 BUFx12f_ASAP7_75t_L    ICGx8DC_ASAP7_75t_SL        0.00       567.8       322.0      +0.6      -0.5     180.7
    u_sram_1 BUFx4_ASAP7_75t_L      ICGx3_ASAP7_75t_L           0.65       594.0       334.6      +2.2      -0.1     224.1
    u_sram_2 BUFx8_ASAP7_75t_L      ICGx5p33DC_ASAP7_75t_L      0.27       579.2       327.8      +1.7      -2.1     206.8
    u_sram_3 BUFx12f_ASAP7_75t_L    ICGx8DC_ASAP7_75t_SL        1.62       567.9       322.0      +1.3      -0.1     179.6
    u_sram_4 BUFx4_ASAP7_75t_L      ICGx3_ASAP7_75t_L           0.76       596.2       334.4      +2.1      -0.5     339.4
    u_sram_5 BUFx8_ASAP7_75t_L      ICGx5p33DC_ASAP7_75t_L      1.94       579.1       327.8      +2.0      -1.9     205.6

    Figure                                    Start   With gates
    setup_wns_ps SS                            44.2         43.8
    hold_wns_ps FF                             12.9         12.9

    dtc_top 6_1_sram_gates, repair after the gates, margins 22 ps setup and 12 ps hold: nothing to repair

Six cells were added and six removed, none moved or resized, and 17 nets
were routed again: the four clock nets that fed the buffers, the six
gated clock nets, the four enable nets (``u_sram_0`` and 3, and 2 and 5,
share one) and three test-mode nets. The sign-off's frozen check counts
19 nets rerouted: the router also rewired two neighbouring signal nets
(``_13438_`` and ``net8228``) that the stage had not touched, as a DEF
comparison of the two layouts shows.
The largest gate moved 1.94 um from its buffer's site, into the next free
span of its row or the row beside it. ``make eco-picture`` rings the six
gates (``runs/pictures/dtc_top_eco_cells.png``).

The macro clock table (``make eco-clock-table``), one corner a session on
each layout's own extraction, against release 1.1 rebuilt::

    ========  ======  ======  =====  ======  ======  =====  ===========  ===========  ===========  ===========  =============
    Macro     SS 1.1  SS ECO  Shift  FF 1.1  FF ECO  Shift  Hold FF 1.1  Hold FF ECO  Hold SS 1.1  Hold SS ECO  Gate setup SS
    ========  ======  ======  =====  ======  ======  =====  ===========  ===========  ===========  ===========  =============
    u_sram_0  567.7   568.4   +0.7   321.9   321.4   -0.5   52.7         52.2         151.8        142.1        180.8
    u_sram_1  593.8   596.0   +2.2   334.5   334.4   -0.1   28.7         28.6         104.0        102.8        224.2
    u_sram_2  579.1   580.8   +1.7   327.8   325.7   -2.1   14.5         17.6         96.5         100.2        207.0
    u_sram_3  568.5   569.1   +0.6   322.7   321.9   -0.8   41.9         43.0         151.8        142.2        179.8
    u_sram_4  596.0   598.1   +2.1   334.3   333.8   -0.5   25.5         25.8         106.2        104.1        339.6
    u_sram_5  579.8   581.0   +1.2   328.4   325.8   -2.6   19.8         23.3         104.5        108.6        205.8
    ========  ======  ======  =====  ======  ======  =====  ===========  ===========  ===========  ===========  =============

    Largest shift of a macro's clock arrival: 2.6 ps, within the 5 ps limit.

Hold is the worst hold slack of the macro's inputs, setup at the gate is
the setup slack of its enable. The hold at SS of ``u_sram_0`` and 3 fell
by about 10 ps to 142 ps, since the SLVT gate is the faster at SS on the
early path; it is not near a limit.

3. Not checked here
===================

The choice of cell rests on placement estimates, which read the buffer and
the gate alike; after routing the shifts came within 0.6 ps of the
estimates. The two SLVT gates are the only SLVT logic cells of the top; the fill put
ten SLVT fill and decap cells in the row between them. No draw
of the drc check was aimed at the gates' windows in this run (see run 047).
