==================================================
Run 053: spare cell stages of the tile and the top
==================================================

The spare cell stages of release 1.4 were run on release 1.2's layouts as
run 052 rebuilt them byte for byte: ``make tile-spares`` on the tile's
``6_final`` and ``make top-spares`` on the SRAM clock gate ECO's
``6_1_sram_gates``, with ``TILE_SPARES_START`` and ``TOP_SPARES_START``
pointing at that build and 4 threads for every layout step. Each level was
then checked by sign-off with ``--only``; no whole sign-off run was made.

1. Stage
========

The stage (``flow/common/spares.tcl``) reads the level from its DEF and
removes the fill. It creates each cluster at its centre, ties every spare
input to the cluster's TIELO and leaves every output open, TIEHI's too.
The spares are legalized with every other cell locked, the level is filled
again with the fill cells of its own flow, and each new cell's supply pins
are joined to the level's own supply nets. The tie nets are routed in a
scratch session from that DEF, in which every other net is made special
and its wires special wires, so that the router can neither move nor
reroute it. The tie wiring is spliced into the placed DEF by text
(``flow/common/def_nets.py``), and the final database, netlist and
extraction are written from the result.

A spare must find room on M2 where it stands, since no held wire moves.
Each connected pin needs a free landing on an M2 track over it, and the
scan flop, whose D, SE and SI pins and obstructions lie on M2, needs all
its M2 clear of the held wires by the layer's spacing and end-of-line
keep-out. The flop is seated first on the nearest such place within 20 um
of its centre. A spare without room, one that the router finds shut in
(DRT-0073) or one at a router violation is placed again around a
stand-in of the same cell at its old place.

Every check of the stage fails the make: a start cell moved, removed or
resized, a cell added that is not a spare, a row left unfilled, a tap
count changed, a spare off its supply nets, a router or antenna violation,
an unrouted tie net, a start net whose DEF entry differs from the start's,
a register beyond the distance limit, or fewer spares than 1% of the logic
cells. The net comparison failed on a copy of each level's DEF with the
first wire point of ``_00001_`` moved by one track (``make
tile-spares-fault`` and ``make top-spares-fault``), and named that net
alone.

2. Count and pitch
==================

The tile's 3 x 4 grid divides the 49.572 x 74.520 um die into cells of
16.52 x 18.63 um with a cluster at each centre, so no point lies farther
than 8.26 + 9.32 = 17.6 um from one. At the top the centres come from a
greedy cover of its 5,386 registers on a 4 um grid of candidates off the
macros: each new centre reaches the most registers not yet within 20 um.
Clusters are then added until two stand within 20 um of the median point
of the registers of ``u_ahb_regs`` and two of the cells on the
``ahb_hrdata`` ports, where the register map's read mux ends. Distances
are Manhattan, from a register's centre to the mean of its cluster's cell
centres.

The figures of both stages are given in the following table, from their
stage reports (``reports/7_1_spares.txt``).

====================================================  ==============  ==============
Figure                                                dtc_tile        dtc_top
====================================================  ==============  ==============
Logic cells of the start                              15,158          32,458
Registers                                             2,774           5,386
Clusters of 15 cells                                  12              48
Spare cells (share of logic cells)                    180 (1.19%)     720 (2.22%)
Largest register-to-cluster distance, um (limit)      17.4 (20)       19.9 (25)
Farthest spare from its cluster's centre, um          7.3             6.0
Clusters within 25 um of the ``u_ahb_regs`` median    -               3 (7.9 to 16.1 um)
Clusters within 25 um of the ``ahb_hrdata`` median    -               2 (2.2 and 5.9 um)
Spares on the level's own VDD and VSS                 180 of 180      720 of 720
Start cells moved, removed, resized                   0, 0, 0         0, 0, 0
Start nets whose DEF entry changed                    0 of 16,198     0 of 36,514
Tie nets added and routed                             12              48
Router and antenna violations                         0, 0            0, 0
Taps                                                  691             18,630
Rows left unfilled, um2                               0.000           0.000
====================================================  ==============  ==============

The pictures ``runs/pictures/dtc_tile_spares.png`` and
``dtc_top_spares.png`` mark each cluster over the level's registers. They
are written by ``make tile-spares-picture`` and ``make top-spares-picture``
(``scripts/spare_picture.py``) from the spare layouts of this run.

Tile spares are on the tile's own VDD, which the top joins to VDD_SW. The
380 registers of ``u_ahb_regs`` spread over 48 x 130 um, so no cluster
lies within 25 um of all of them: the nearest three reach 144, 172 and
200 of them. The 32 cells on the ``ahb_hrdata`` nets stand between
509 um and the north edge, most of them the port buffers.

Each cluster holds 2 INVx1, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2,
XOR2x2, AO22x1, SDFHx1, TIELOx1 and TIEHIx1, all RVT. The spare flop's
D, SI, SE and clock pins are tied low. Once used, it joins a scan chain
by metal alone through its SI and SE pins, and since the kit's scan flop
has only QN, the bits of the chain after it are inverted. The
specification should state this for any metal revision that uses one.

3. Timing
=========

Spares connect to nothing that the design uses, and no path moved. The
flow's figures are given in the following table, each layout timed on its
own extraction in a session of its own, the spare top on the spare tile's
views, in ps.

======  ==============  =========  =========  =========  =========
Corner  Figure          Tile       Tile       Top        Top
                        start      spares     start      spares
======  ==============  =========  =========  =========  =========
SS      setup_wns_ps    30.2       30.3       39.0       39.0
SS      hold_wns_ps     36.7       36.7       36.0       36.0
FF      setup_wns_ps    188.7      188.7      224.5      224.5
FF      hold_wns_ps     14.9       14.9       12.9       12.9
======  ==============  =========  =========  =========  =========

Slew, capacitance and fanout violations are 0 on all four layouts.

4. Sign-off
===========

Each level was checked with the groups named below, 4 jobs, with its
start given as ``-D start=`` the release build's layout. The figures are
given in the following table, from the runs' reports, against run 047's
record.

=====================  =========================================  ============  ============
Level                  Groups                                     Setup, ps     Hold, ps
=====================  =========================================  ============  ============
dtc_tile (run 047)     whole run                                  30.6          14.9
dtc_tile_spares        frozen, structure, placement, routing,     30.6          14.9
                       grid, antenna, slack, electrical, goals
dtc_top_eco (run 047)  whole run                                  45.7          12.9
dtc_top_spares         frozen, structure, placement, routing,     45.6          12.9
                       grid, slack, electrical, power, goals
=====================  =========================================  ============  ============

Every group passed, antenna as not applicable (the kit has no antenna
rules). The top's goals failed only on the two bench figures, since the
bench was not run. Sign-off counts a new net as rerouted, so
``nets_rerouted`` reads exactly the tie nets (12 and 48), and both
configurations hold it there. It reports ``cells_added`` as 168 and 672,
one cell a cluster fewer than the stage adds. Cell area rose from 2,417.0
to 2,435.1 um2 in the tile (0.75%) and from 4,402.6 to 4,474.7 um2 at the
top (1.64%, within the record's 2%), and the top's wire length from
509,292 to 509,587 um.

The tile's netlist and GDS were also checked with a scratch copy of its
configuration that names the release build's synthesized netlist, since
this build holds none. Equiv, rtl and lvs passed, and drc passed in two
draws (the run's own and ``--seed 2``), which together covered all 40 of
the tile's windows (``scripts/drc_windows.py``). The first draw alone
left out 4 windows, among them the edges of clusters c00, c06 and c08.
The top's equiv, rtl and lvs passed in the same way, on the release build's
synthesized netlist of the ECO's patched copy, with the spare tile traced
to its pins.

The tile's power, from a run of the power group alone, was 6.882 mW
against the record's 6.882 mW. The top's power in its run, 31.8 mW,
leaves out the tiles, whose power comes from their own level runs in a
whole run, so it is not comparable with run 047's 86.9 mW.

The wall times of each step are given in the following table, on 4
threads (sign-off on 4 jobs).

========================================================  ==========
Step                                                      Time
========================================================  ==========
Tile stage, with the flow timing of start and spares      12 s
Tile views at SS, TT and FF                               5 s
Tile GDS                                                  4 s
Top stage, with the flow timing of start and spares       35 s
Top GDS, merged with the spare tile's                     10 s
Tile sign-off groups of the table above                   74 s
Tile power group                                          71 s
Tile equiv, rtl, lvs and drc (one draw)                   333 s
Tile drc, second draw                                     292 s
Top equiv and lvs                                         147 s
Top rtl                                                   39 s
Top sign-off groups of the table above                    396 s
========================================================  ==========

5. Findings
===========

* The router first stopped on a spare NOR's pin that held wires shut in
  (DRT-0073), and then left 18 violations on M2, most at spare scan
  flops, whose own M2 lay under held wires. The room check on M2 and the
  flop's seating cleared both, and a later violation of end-of-line
  keep-out led to that margin along the track.
* The flop, placed by the legalizer alone, was walked one site a round
  through crowded M2 and ended up to 11.9 um from its cluster in the
  tile and 18.0 um at the top; seated first, 7.3 and 6.0 um.
* The supply pins that the stage joined were written under a regular
  entry of the top's VDD, beside its special one, and the net comparison
  caught it. They are now marked special.
* Sign-off compares no fill under the kinds that the frozen tables keep,
  and an except entry for the removed fill failed as matching no change,
  so both tables except ``spare_*`` alone. Its structure check flags
  neither the open spare outputs nor the tied inputs, and an
  ``[[allow]]`` entry for ``spare_*`` failed as matching no finding, so
  neither configuration has one.
* With the end-of-line margin cut back to the plain spacing in a scratch
  copy of the stage, the router left 2 violations at ``spare_c05_sdfh_1``,
  the stage placed that flop again and the second round routed clean, so
  the path back from a router violation has been seen to work.
* Two runs of each stage in different build folders gave the same DEFs
  byte for byte, and the tile's database and LEF as well.
* The top's spares take 1.64% of the record's cell area, which leaves
  little of the record's 2% for any later change of cell area.

6. Not run
==========

* No whole sign-off run of either configuration, so lock, design, bench,
  coverage, mutants, gatesim, size, crossings, macros, ir, corners,
  parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels,
  faults and record are unchecked on the spare layouts, and the top's
  drc as well. Neither configuration has own-check faults yet.
* The four-state check's exclusion of ``spare_*`` (DR-20) and the layout
  sums of release 1.4 (DR-18) are not part of these stages.
* The stages need the routed layouts, which CI does not build, so they
  have no CI entry.
