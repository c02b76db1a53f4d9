==============================
Oamaru-DTC Integration Notes
==============================

Oamaru-DTC is delivered as one hardened block, ``dtc_top``, of 163.296 x
673.920 um in ASAP7. It holds the eight tiles of the compositor on the
switched rail VDD_SW and the rest of the design, with its six SRAM macros, on
VDD. The fetch engine abuts its west edge, the compressor sits across a
channel from its east edge, and the fabric, the PMIC and the tester connect on
its north edge. Both rails and ground come from bumps over the block. The
ports, registers and commands are given in the interface specification, and
the design in the specification.

1. Hand-off files
=================

``make handoff`` gathers the files of the following table into
``build/handoff/`` and writes ``manifest.sha256``, which holds the SHA-256 of
each of them and can be checked with ``sha256sum -c``. The target fails when
any of them is missing or empty.

=================================  ===========================================================
File                               Contents
=================================  ===========================================================
``dtc_top.gds``                    Layout of the routed top, with the tiles' layout merged in
``dtc_top.lef``                    Abstract of the top (section 8)
``dtc_top_SS.lib``                 Timing model at the slow corner (section 7)
``dtc_top_TT.lib``                 Timing model at the typical corner
``dtc_top_FF.lib``                 Timing model at the fast corner
``dtc_top.v``                      Routed netlist of the top, with the tiles and SRAMs as
                                   instances of ``dtc_tile`` and ``fakeram7_2048x39``
``dtc_top.spef``                   Parasitics of the top's routed nets
``dtc_top_func_SS.sdc`` (TT, FF)   Constraints of the functional mode, one for each corner
                                   (section 5)
``dtc_top_shift_SS.sdc`` (TT, FF)  Constraints of the scan shift mode, one for each corner
``dtc_top.upf``                    Power intent: domains, supply states and the tile clamps
``dtc_top_bumps.csv``              Bump map: name, net, pad centre and pad side in um
``dtc_tile.gds``                   Layout of the tile, as merged into the top's
``dtc_tile.lef``                   Abstract of the tile
``dtc_tile_SS.lib`` (TT, FF)       Timing models of the tile, one for each corner
``dtc_tile.v``                     Routed netlist of the tile
``dtc_tile.spef``                  Parasitics of the tile's routed nets
``dtc_top_spares.tsv``             Spare map of the top (section 9)
``dtc_tile_spares.tsv``            Spare map of the tile (section 9)
``integration.rst``                These notes
=================================  ===========================================================

The top's own files are enough to place the block and to time it at the next
level. The tile's files serve a flat analysis, which reads the tile's netlist
and parasitics once for each of the eight instances. The netlists carry no
supply pins, and the UPF assigns the supplies.

The files belong to release 1.6. Its top is the spare top, a routed top
laid out anew from synthesis with spare cells added, and its tile is the
spare tile of release 1.4 (run 054), byte for byte. The parasitics are the
flow's extraction, made with the same rules, model and via resistance as
sign-off's own. The insertion delays of section 4 and the reference
registers of section 5 were measured on release 1.2's layout (run 047)
and do not belong to release 1.6's top. The timing models and constraint
files of the hand-off carry those of its own layout.

After gathering, ``make handoff`` reads each constraint file once in a plain
OpenSTA session, with the gathered netlist, parasitics and tile model and the
kit's RVT, LVT and SLVT Liberty (with the sequential views of section 10), as
a new user would. The target fails and removes the manifest when any message
is printed while a file is read, or when a port's setup or hold slack differs
by more than 0.1 ps from that of the source constraints on the same layout.
The records of these sessions stand in ``build/dtc_top_spares/views/read/``.
Linking the netlist prints a warning for each kind of fill, decap and tap
cell, since these have no timing view and are taken as black boxes.

2. Supplies and bumps
=====================

2.1 Rails
---------

The supplies are listed in the following table. The nominal voltage is that
of the UPF's supply states.

==========  ========  ========  ===================================================
Net         Nominal   Domain    Supplies
==========  ========  ========  ===================================================
VDD         0.70 V    PD_TOP    Top logic, clamps and the six SRAMs, always on
VDD_SW      0.70 V    PD_TILE   The eight tiles, off during panel self-refresh
VSS         0 V       both      Ground of both domains
==========  ========  ========  ===================================================

VDD_SW is switched by the PMIC outside the die, so the block contains no
power switch. The UPF has two supply states, RUN with every rail on and
TILES_OFF with VDD_SW off. Both rails share one nominal voltage, and the UPF
holds no level shifter. Every tile output passes an AND gate on VDD that
clamps it to 0 (specification, section 10.1), and the UPF's isolation
strategy describes those gates, so that no tool inserts more.

2.2 Bump map
------------

The 42 bumps stand on a 50 um pitch with 16 um square pads, the first at
(12, 12) um from the south-west corner, in three columns of 14. Nets alternate
along each row and column. The columns over the tile column and its clamp
channel carry VDD_SW, and the one east of them VDD, as the following table
gives.

===========  ========================  ======
Column x     Nets                      Bumps
===========  ========================  ======
12 um        VDD_SW and VSS, 7 each    14
62 um        VDD_SW and VSS, 7 each    14
112 um       VDD and VSS, 7 each       14
===========  ========================  ======

In all there are 7 VDD, 14 VDD_SW and 21 VSS bumps. Each bump is a pin of the
abstract on the two 1.6 um M9 straps of its net under its pad. The block
draws nothing above M9, so the pads and their V9 vias are the integrator's, at
the centres that the bump map gives.

The static IR drop limit is 3% at 1.25 times the power of a full-panel blend,
that is 2.4% at the blend's own power, shared as 2.0% for the top from bump to
tile pin and 0.4% inside each tile (specification, section 13.3). The shares
count from the bumps, and drop ahead of them is outside these figures.

3. Power-down sequence
======================

The PMIC handshake uses the two ports of the following table, both on the
north edge.

=================  ===  =========================================================
Port               Dir  Description
=================  ===  =========================================================
``pmic_sw_req``    out  VDD_SW requested on, from a ``clk_core`` register
``pmic_sw_ack``    in   VDD_SW good, asynchronous, taken by a two-stage synchronizer
=================  ===  =========================================================

Software puts the block to sleep with a ``CTRL.SLEEP`` command and wakes it
with ``CTRL.WAKE``, or with a ``CTRL.KICK`` that wakes it first (interface
specification, section 3). The steps of each sequence are given in the
following table (specification, section 10.2).

=====  ====================================================  ==============================
Step   Block                                                 PMIC
=====  ====================================================  ==============================
Sleep
1      Asserts ``iso_en``, so the top reads every tile
       output as 0
2      Asserts the tile reset and stops the tile clocks
3      Lowers ``pmic_sw_req``                                Turns VDD_SW off, and lowers
                                                             ``pmic_sw_ack``
4      Waits for ``pmic_sw_ack`` to fall, sets
       ``IRQ_STATUS.ASLEEP``
Wake
1      Raises ``pmic_sw_req``                                Turns VDD_SW on, and raises
                                                             ``pmic_sw_ack`` once it is good
2      Waits for ``pmic_sw_ack``, then starts the tile
       clocks with the tile reset asserted
3      Releases the tile reset after 8 cycles
       (``TILE_RESET_CYCLES``)
4      Releases ``iso_en`` two cycles later, sets
       ``IRQ_STATUS.AWAKE``
=====  ====================================================  ==============================

After a core reset the block starts with ``iso_en`` and the tile reset
asserted and ``pmic_sw_req`` low. It waits until ``pmic_sw_ack`` has been low
for 1,024 core cycles in a row (``PMIC_OFF_CYCLES``) and then wakes as above,
so an acknowledge left high from before the reset is never taken as power
being good (specification, section 10.3).

The PMIC's side of the handshake must keep to the bounds of the following
table, in which a core cycle is 943 ps. The 1.2 GHz grade waits 1,160 core
cycles of 833 ps, the same 0.97 us, and its ``pmic_sw_req`` bound is 833 ps
(section 11).

=======================================  ===================================================
Event                                    Bound
=======================================  ===================================================
``pmic_sw_req`` after its register's     At most 943 ps at SS, with no hold check. The PMIC
clock edge                               takes it as a level, without a clock.
``pmic_sw_ack`` after a change of        Within 1,024 core cycles (about 0.97 us)
``pmic_sw_req``
``pmic_sw_ack`` rising                   Only once VDD_SW is within its limits, since the
                                         tile clocks start as soon as it is synchronized
``pmic_sw_ack`` low after a core reset   1,024 core cycles in a row before the first wake
=======================================  ===================================================

``pmic_sw_ack`` must change as a clean level, because it is synchronized by
two flops and a change is taken two to three core cycles after it arrives.

While the tiles are off, the registers, the AHB-Lite slave and the SRAM
contents stay on VDD, and ``west_ready`` stays 0. ``pmic_sw_req`` is held at
1 while ``test_mode`` is 1, so VDD_SW stays on through test.

4. Clocks and resets
====================

The clock ports are listed in the following table. Both are on the north
edge and are asynchronous to each other. The uncertainty is 28 ps for setup
and 8 ps for hold in both modes.

============  ================  ==========  ============================================
Clock         Functional mode   Shift mode  Logic
============  ================  ==========  ============================================
``clk_core``  943 ps            5,000 ps    Tiles, compare, coalescer, egress, BIST and
                                            power sequencer
``clk_fab``   1,876 ps          5,000 ps    AHB-Lite slave, registers and interrupt
============  ================  ==========  ============================================

The insertion delay of each clock from its port to the registers, as the
timing models give it at 20 ps of input slew, is given in the following table
(early to late).

======  ==================  ==================
Corner  ``clk_core``        ``clk_fab``
======  ==================  ==================
SS      487 to 561 ps       203 to 216 ps
TT      370 to 434 ps       159 to 170 ps
FF      303 to 361 ps       133 to 143 ps
======  ==================  ==================

These figures are the rising edge's, on the layout of release 1.2 (run
047), and move with the layout. The models of each hand-off carry those of
its layout as the clock pins' tree delays. OpenSTA adds them to the models' arcs where the next level's
clocks are propagated, and with ideal clocks it takes the edge to arrive at
the block's registers.

From release 1.2 the clock of each SRAM macro passes a clock gate of its
own inside the block, which opens only in the cycles that access the macro
and is held open while ``test_mode`` is 1 (specification, section 9.3).
The gates add no port, register or command, and nothing seen at the ports
and registers changes (interface specification). Each gate is placed
beside its macro's clock pin (specification, section 9.3).

``rst_core_n`` and ``rst_fab_n`` are asynchronous and active low. Each is
synchronized in its own domain, must be held for at least four cycles of its
clock, and needs that clock running while it is asserted (specification,
section 2.3). Both must be asserted at power-up. Where ``ahb_hready`` is
looped back from ``ahb_hreadyout`` with no interconnect, ``rst_fab_n`` must
also be high for a few ``clk_fab`` cycles before it is first asserted, as that
section gives. In the functional mode the constraints hold the wire from each
reset port and from ``pmic_sw_ack`` to its first synchronizer stage to 943 ps,
and the wire from the register of ``pmic_sw_req`` to its port to 943 ps, with
no hold check on any of these four ports.

5. Port timing
==============

The port budgets of the constraints are given in the following table. They
count from the mean clock arrival at the port registers, not from the clock
port (specification, section 13.1). Every interface has a minimum delay of
0, and the constraints drive every input with a ``BUFx2_ASAP7_75t_R``.

========================================  ============  ==========  =========  =================
Ports                                     Clock         Max delay   Load       Left in the block
========================================  ============  ==========  =========  =================
West (``west_*``)                         ``clk_core``  380 ps      2 fF       535 ps
East (``east_*``)                         ``clk_core``  430 ps      4 fF       485 ps
AHB-Lite (``ahb_*``, ``irq``)             ``clk_fab``   940 ps      4 fF       908 ps
Chain ports 0 to 37, functional mode      ``clk_core``  100 ps      4 fF
Chain ports 38 and 39, functional mode    ``clk_fab``   100 ps      4 fF
Every port, shift mode                    own clock     2,500 ps    4 fF       2,472 ps
========================================  ============  ==========  =========  =================

The hand-off constraints state these budgets as plain delays from the clock
edge at the port, with every clock propagated, so that they need no helper
and hold at one corner each. The mean clock arrival is taken at the port
register nearest it on the routed layout. An input delay adds that
register's late arrival to its maximum and its early arrival to its minimum,
and an output delay takes them away, as a timer does with a reference pin.
``pmic_sw_req``, whose bound ignores clock latency, keeps its plain output
delay of 0. The reference registers and their arrivals are given in the
following table.

======  =========================================  ============  =======================
Corner  Reference register                         Clock         Arrival, early to late
======  =========================================  ============  =======================
SS      ``u_egress.header_entry[0][2]``            ``clk_core``  492.7 to 566.9 ps
SS      ``u_cdc.slot_panel_w[5]``                  ``clk_fab``   199.9 to 233.3 ps
TT      ``u_compare.read_data[18]``                ``clk_core``  384.3 to 441.3 ps
TT      ``u_cdc.status_copy[106]``                 ``clk_fab``   155.0 to 180.2 ps
FF      ``u_egress.skid_data[5][77]``              ``clk_core``  321.8 to 368.4 ps
FF      ``u_cdc.slot_desc[284]``                   ``clk_fab``   129.4 to 149.9 ps
======  =========================================  ============  =======================

The west inputs at SS thus carry a maximum input delay of 946.9 ps, and the
west outputs a maximum output delay of -186.9 ps. These numbers belong to the
layout of release 1.2 (run 047) and are written again with every layout.
Each constraint file names its reference registers and arrivals in its port
budget section. The project's own constraints, from which these are
written, take the reference register from a helper of the sign-off tool and
are not part of the hand-off.

6. Scan
=======

The block has 40 scan chains, with their ports on the north edge. Each
stays inside one clock domain and is at most 800 flops long. The chains are
listed in the following table, with their lengths as the flow stitched them.

=================================  ============  =========================  ============
``scan_in`` and ``scan_out`` bits  Clock         Chain                      Flops
=================================  ============  =========================  ============
4k + j, k = 0 to 7, j = 0 to 3     ``clk_core``  Chain j of tile k          693 or 694
32 to 37                           ``clk_core``  Top chains 0 to 5          758 or 759
38 and 39                          ``clk_fab``   Top chains 6 and 7         418
=================================  ============  =========================  ============

In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
5,000 ps (200 MHz). ``test_mode`` holds every clock gate open and the clamps
open, so that the tile chains reach their ports. The kit's scan flop has an
inverted output only, so a chain can invert its data. The scan shift check
(``make scan-shift``) reports the polarity of each chain on the routed
netlists.

7. Timing models
================

The models of the top and of the tile are given for the corners of the
following table, whose conditions are those of the kit's libraries.

======  ======================  ================================
Corner  Voltage, temperature    Use
======  ======================  ================================
SS      0.63 V, 100 C           Setup and hold sign-off
TT      0.70 V, 25 C            Typical figures, not signed off
FF      0.77 V, 0 C             Hold sign-off
======  ======================  ================================

Each model is written in a session of its own, from the routed top with its
parasitics and propagated clocks, the tiles' models of the same corner and
the SRAM's typical view. The functional constraints are read without their
driving cell, which the next level supplies, and with ``scan_en`` and
``test_mode`` left free, so that every model holds the arcs of both modes at
the functional periods. The derates of the constraints are in force: 5% on
cells and nets, and 10% on the SRAM.

8. Abstract and layout
======================

The abstract's pins stand on the die edges where the layout places them, as
the following table gives. The supply pins are those of section 2.2.

=======  =====  =====  =======================================================
Edge     Layer  Pins   Ports
=======  =====  =====  =======================================================
West     M4     1,598  ``west_*``, the west bus at the height of its tile pins
East     M4     298    ``east_*``
North    M5     175    AHB-Lite, ``irq``, clocks, resets, test and PMIC ports
=======  =====  =====  =======================================================

The top routes to M7 and carries its supply mesh on M8 and M9, so M1 to M8
and the implant layers are blocked over the whole die. M9 is blocked
everywhere except on the bump pins, so that the pads' vias can land on the
pins alone and no wire of the next level crosses the mesh.

The GDS has the top cell ``dtc_top``. Its eight ``dtc_tile`` instances hold
the tile's own layout, the same as ``dtc_tile.gds``, and the kit's cells are
instances of the kit's layouts. The six ``fakeram7_2048x39`` instances are
empty cells, because the kit gives this macro an abstract and a typical
timing view but no layout.

The tile's logic cells are RVT and LVT. The top's are RVT, LVT and SLVT,
with SLVT on the paths that needed it and on the late clock buffers of
the egress's ``east_data`` registers, within the limit of 35%
(specification, section 14.5), and its fill and decap cells can be of
any of the three. Each of the six SRAM clock gates is the synthesized
``ICGx2_ASAP7_75t_R`` of its ``u_sram_N.u_icg``, placed beside its
macro's clock pin (runs 062 and 069). A next level that reads the top's
netlist or its cells with the kit's views, as flat timing, a GDS merge or
a layout check of its own does, needs the kit's SLVT LEF, GDS and Liberty
beside the RVT and LVT ones. The abstract blocks the SLVT implant layers
with the others.

9. Spare cells
==============

Both levels hold clusters of spare cells for logic fixes in metal alone
(specification, section 12.4). A cluster holds 15 RVT cells: 2 inverters,
2 buffers, 2 NAND2, 2 NOR2, an AND2, an OR2, an XOR2, an AO22, a scan flop,
a TIELO and a TIEHI. Every spare input is on the cluster's TIELO net
(``spare_<cluster>_lo``) and every output is open. The tile holds 12
clusters (180 cells) on the tile's own supply, which is VDD_SW in the
block. The top's clusters are on VDD, and their number follows the
registers of its layout: 57 clusters (855 cells) on the base grade's
spare top and 48 (720 cells) on the 1.2 GHz grade's (run 070). A top spare can therefore take a tile output only behind its
clamp.

The spare maps of the hand-off list every spare, one a line, with the
columns of the following table. ``dtc_top_spares.tsv`` is written from
the spare top's DEF and ``dtc_tile_spares.tsv`` from the spare tile's.

=============  ===========================================================
Column         Contents
=============  ===========================================================
``instance``   Instance name, ``spare_<cluster>_<kind>_<n>``
``cell``       Cell of the kit
``x_um``       Placement origin, x, in um
``y_um``       Placement origin, y, in um
``orient``     Orientation in the row
``tied_pins``  Each connected pin with its net, as ``PIN=NET``
=============  ===========================================================

A spare is used by metal alone. Its inputs leave the cluster's TIELO net
for the logic that the fix needs, and its output is joined to the loads,
which leave their old driver. A spare flop that is used must also be
stitched into the scan chain of its clock domain, with SI on the chain's
previous bit, SE on ``scan_en``, its clock pin on the domain's clock net
and QN on the SI of the next bit. The scan flop has only an inverted
output, so the bits of the chain after it are inverted and the chain's
expected shift pattern must follow. No spare is used in the hand-off.

``ID[3:0]`` gives the metal revision of the block and ``ID[7:4]`` its
base-layer set (interface specification). ``ID`` reads 0x44544321 for
this hand-off, the first metal of release 1.6's base layers, and
0x44544331 in the 1.2 GHz grade.

10. Open and estimated
======================

The following points are open, or rest on estimates.

* The SRAM has a typical view only, which serves every corner with a 10%
  derate, so the top's timing around the SRAMs is an estimate at SS and FF.
* Each SRAM is counted at 3 mW in the sign-off's power and static IR drop,
  a figure that the requirements give, on top of what the macro's Liberty
  charges. With its clock gated, an idle macro is charged its leakage alone
  (0.13 mW). On the full-panel blend workload at TT, the base grade's
  spare top reads 86.98 mW with its eight spare tiles at 6.882 mW each,
  and the 1.2 GHz grade's 97.93 mW, with static drops of 0.88% and 1.09%
  (run 070).
* The SRAM's layout must be supplied at the next level (section 8).
* The sign-off's DRC draws a fifth of the top's 1,156 windows in a run.
  The project's DRC check runs the same deck on every window that the
  draws did not reach. It passed on every such window of the spare tile
  (run 057), so every window of the tile of this hand-off was checked, and
  it has not yet run on release 1.6's spare top.
* The tool that writes the models leaves out path exceptions with
  ``-through`` or ``-to``. ``pmic_sw_req`` is therefore modelled as an
  ordinary ``clk_core`` output, without the 943 ps bound and the absent hold
  check of section 4. The next level must bound the wire from the pin to the
  PMIC itself.
* The models give ``rst_core_n``, ``rst_fab_n`` and ``pmic_sw_ack`` a setup
  arc to their own clock and no hold arc. These inputs are asynchronous
  (section 4), so the next level should bound their wires with a maximum
  delay of its own rather than time them against the block's clocks.
* The hand-off constraints hold at one corner each, on the layout that
  they are written from (section 5). A new layout needs them written again
  with ``make handoff``.
* In the shift mode, OpenSTA passes no clock edge through a clock gate whose
  enable or test enable is held at 1 by case analysis, so registers and SRAM
  macros behind the gates go untimed with the kit's sequential Liberty. The
  hand-off constraints were written, and are read by ``make handoff``, with
  copies of those views that drop the gates' ``when`` condition.
* The sign-off status of both levels and the measured figures stand in the
  README (sections 1 and 2). The block is not signed off until the README
  says so.


11. Speed grades
================

From release 1.5 the block comes in two speed grades. The base grade is
the block of the sections above, with ``clk_core`` at 943 ps. The 1.2 GHz
grade runs ``clk_core`` at 833 ps and has the function, registers, ports,
floorplan and power intent of the base grade, but its own synthesis,
placement, clock trees and routing, and so its own base layers. Either
grade can be placed in the same site at the next level, and only its
layout, netlists, parasitics, timing models and constraints are exchanged.

11.1 What differs
-----------------

The hand-off files that differ between the grades are given in the
following table. Each must be taken from the hand-off of the grade that is
placed, and files of the two grades must not be mixed.

===================================  ===============================  ===============================
Files                                Base grade                       1.2 GHz grade
===================================  ===============================  ===============================
``dtc_top.gds``, ``dtc_tile.gds``    The spare top with the spare     The grade's spare top with its
                                     tile                             spare tile
``dtc_top_*.lib``,                   Timed with ``clk_core`` at       Timed with ``clk_core`` at
``dtc_tile_*.lib``                   943 ps                           833 ps
``dtc_top_*.sdc``                    ``clk_core`` at 943 ps, with     ``clk_core`` at 833 ps, with
                                     the arrivals of that layout      the arrivals of that layout
``dtc_top.v``, ``dtc_tile.v``        The netlists of those layouts    The grade's netlists
``dtc_top.spef``, ``dtc_tile.spef``  Parasitics of those layouts      Parasitics of the grade's
                                                                      layouts
``dtc_top_spares.tsv``               The spare top's map              The grade's spare top's map
===================================  ===============================  ===============================

The timing figures that the integrator works with change with the period,
as the following table gives. The port budgets themselves stay the same
in ps, so the time left inside the block shrinks by 110 ps on each
``clk_core`` interface. The PMIC's response bound keeps its time, about
0.97 us, and so takes more cycles.

=================================================  ===================  ===================
Item                                               Base grade           1.2 GHz grade
=================================================  ===================  ===================
``clk_core`` period, functional mode               943 ps               833 ps
Left in the block, west ports (section 5)          535 ps               425 ps
Left in the block, east ports (section 5)          485 ps               375 ps
Maximum delay of the reset ports, ``pmic_sw_ack``  943 ps               833 ps
and ``pmic_sw_req`` (section 4)
Maximum delay between ``clk_core`` and             943 ps               833 ps
``clk_fab``
``PMIC_OFF_CYCLES``, PMIC response bound           1,024 core cycles    1,160 core cycles
(section 3)
``ID``                                             0x44544321           0x44544331
=================================================  ===================  ===================

Every other bound of sections 3 and 4 stated in core cycles is the same
number of cycles in both grades. Where those sections and section 10 give a
bound as 943 ps, it reads 833 ps in the 1.2 GHz grade.

The grade draws up to 1.25 times the base grade's supply current, at the
same voltages. The specification bounds its power on the full-panel blend
workload at TT at 8.6 mW a tile and 105 mW for the block, and holds its
static drop to the same shares as section 2.2 gives, at the grade's power.
The supplies and bumps of the next level must be sized for the grade if it
may be placed.

The grade's netlists, like the base grade's, hold LVT and SLVT cells
wherever its timing needed them, within the same limit of 35% SLVT, so the
kit's SLVT views are needed beside the RVT and LVT ones, as section 8
says.

``ID[7:4]`` gives the set of base layers (2 for the base grade and 3 for
the 1.2 GHz grade in release 1.6) and ``ID[3:0]`` the metal revision, as
section 9 gives it. The grade's hand-off has the first metal of its base
layers and reads 0x44544331. A metal revision of one grade applies to that
grade's base layers alone.

11.2 What stays the same
------------------------

The following are the same in both grades, so that either can be placed
where the other was:

* the outline of the block (163.296 x 673.920 um) and of the tile
  (49.572 x 74.520 um);
* every pin of both abstracts, with its name, direction, use, layer and
  shapes, and so the pin order along each edge;
* the obstructions of both abstracts;
* the 42 bumps of section 2.2, with their nets, centres and pads;
* the power intent (``dtc_top.upf``), the supply grid on M8 and M9 and the
  clamps of section 2.1;
* the function, the registers and the commands of the interface
  specification, except the value of ``ID``;
* ``clk_fab`` (1,876 ps), the shift mode (5,000 ps), the uncertainty, the
  derates and the corners of section 7;
* the port budgets in ps, the loads and the driving cell of section 5;
* the 40 scan chains and their ports (section 6), each at most 800 flops,
  though a chain's length can differ between the grades.

The insertion delays of section 4 and the reference registers of section
5 belong to the base grade's layout of release 1.2. In each grade's
hand-off every constraint file names its reference registers and their
arrivals in its port budget section, and the timing models carry the
clock insertion delays of its layout. The measured figures of each grade
(slack, power, static drop and SLVT share) stand in the README's targets
table.

11.3 Hand-off of each grade
---------------------------

Each grade's hand-off is gathered by its own make target into a folder of
its own, with the file names and manifest of section 1, as the following
table gives.

=================  ======================  ========================  ========================================
Grade              Command                 Folder                    Layouts
=================  ======================  ========================  ========================================
Base, 943 ps       ``make handoff``        ``build/handoff/``        The spare top and spare tile
1.2 GHz, 833 ps    ``make g12-handoff``    ``build/handoff_g12/``    The grade's spare top and spare tile
=================  ======================  ========================  ========================================

``make g12-handoff`` writes the grade's constraints from its own
constraints of both modes, and reads each file back in a plain timing
session as section 1 describes. The records of these sessions stand in
``build/dtc_top_g12_spares/views/read/``. Hooks that serve only the
project's own checks, such as the reference registers of flat timing, are
left out of the hand-off constraints of both grades.

11.4 Drop-in check
------------------

``make grade-dropin`` compares the two hand-offs in ``build/handoff/`` and
``build/handoff_g12/`` and fails on any difference between them, which it
lists. It reads the abstracts of the top and of the tile and the bump map,
and compares the following:

* each abstract's macro name, class, foreign cell, size and origin;
* each pin's direction, use, shape type, layers and shapes;
* the obstructions of each layer;
* each bump's net, centre and pad side.

Pins and bumps are compared by name, so the order in which a file lists
them does not count. The check fails when a folder holds no manifest, when
one of the three files differs from its manifest, and when a file is
missing or holds a line that the check does not parse. ``make
grade-dropin-planted`` runs the check on two copies of the base grade's
files. The identical copy must pass, and the copy in which the first shape
of ``west_data[0]`` is moved north by one M4 track (48 nm) must fail on
that pin alone.
