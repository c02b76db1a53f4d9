====================================
Run 055: spare cell stage of the top
====================================

The top's spare cell stage of release 1.4 was run on the SRAM clock gate
ECO's ``6_1_sram_gates``, release 1.2's top as run 052 rebuilt it byte for
byte, with ``make top-spares``, ``TOP_SPARES_START`` pointing at that build
and 4 threads for every layout step. It reads the top from its DEF with the
spare tile's LEF of run 054, times it on the spare tile's Liberty, and
merges its GDS with the spare tile's. It was checked by sign-off groups
with ``--only``, and no whole sign-off run of the spare top was made. The
stage has since run in the project's build, whose reports
(``build/dtc_top_spares/reports/``) give every figure of sections 2 and 3
again, and whose DEF and GDS have the sums in ``runs/layouts_1.4.sha256``.

1. Stage
========

The stage is the tile's of run 054 (``flow/common/spares.tcl``): fill
removed, clusters created at their centres and legalized with every other
cell locked, every spare input on the cluster's TIELO, the level filled
again, the tie nets routed with every other net held as special wires,
and the tie wiring spliced into the placed DEF by text. Its checks are
those of run 054, with the top's limit of 25 um for the register distance.
The top gave up 14 places in earlier rounds. The net comparison failed on
a copy of the top's DEF with the first wire point of ``_00001_`` moved by
one track (``make top-spares-fault``), and named that net alone.

2. Count and pitch
==================

The centres come from a greedy cover of the top's 5,386 registers on a
4 um grid of candidates kept off the macros. Each new centre reaches the
most registers not yet within 20 um, the planning distance, which leaves
5 um of the 25 um rule for a cluster placed off its centre. Clusters are
then added until at least two stand within 20 um of the median point of
the registers of ``u_ahb_regs`` and two of the median point of the cells
on the ``ahb_hrdata`` ports, where the register map's read mux ends. The
cover gave 46 clusters, three of them near ``u_ahb_regs``, and two were
added at the ``ahb_hrdata`` cells, whose nearest cluster before stood
31 um away. Distances are Manhattan, from a register's centre to the mean
of its cluster's cell centres.

The stage's figures are given in the following table, from its report
(``reports/7_1_spares.txt``).

====================================================  ===============  ===============
Figure                                                Start            Spare top
====================================================  ===============  ===============
Logic cells                                           32,458           32,458
Registers                                             5,386            5,386
Clusters of 15 cells                                  0                48
Spare cells (share of logic cells)                    0                720 (2.22%)
Largest register-to-cluster distance, um (limit 25)   -                19.9
Farthest spare from its cluster's centre, um          -                6.0
Clusters within 25 um of the ``u_ahb_regs`` median    -                3 (7.9 to 16.1 um)
Clusters within 25 um of the ``ahb_hrdata`` median    -                2 (2.2 and 5.9 um)
Spares on VDD and VSS                                 -                720 of 720
Start cells moved, removed, resized                   -                0, 0, 0
Nets                                                  36,514           36,562
Start nets whose DEF entry changed                    -                0 of 36,514
Tie nets added and routed                             -                48
Router and antenna violations                         -                0, 0
Fill cells                                            184,832          184,718
Taps                                                  18,630           18,630
Rows left unfilled, um2                               -                0.000
====================================================  ===============  ===============

The lines of the report on distance and on the two groups are::

    Largest register-to-cluster distance, um                 19.9 (u_cdc.status_copy[32]$_DFFE_PP_ to c30)
    Largest spare-to-cluster-centre distance, um             6.0 (spare_c36_sdfh_1)
    Median point of the 380 registers of u_ahb_regs., um     (68.9, 457.2)
    Clusters within 25 um of it                              3
      c35        7.9 um from it,   1.0 to  81.9 um from the 380 cells, 144 within 25 um
      c36       16.0 um from it,   3.7 to  79.9 um from the 380 cells, 172 within 25 um
      c32       16.1 um from it,   2.3 to  89.3 um from the 380 cells, 200 within 25 um
    Median point of the 32 cells on the ports ahb_hrdata*, um (77.7, 563.9)
    Clusters within 25 um of it                              2
      c42        2.2 um from it,   1.8 to  96.4 um from the 32 cells, 11 within 25 um
      c43        5.9 um from it,   5.6 to  95.4 um from the 32 cells, 11 within 25 um

The 380 registers of ``u_ahb_regs`` spread over about 48 x 130 um, so no
cluster can lie within 25 um of all of them, and the rule for
``dtc_ahb_regs`` is read at their median point. The nearest three clusters
reach 144, 172 and 200 of them. The 32 cells on the ``ahb_hrdata`` nets
stand between 509 um and the north edge, most of them the port buffers.

Top spares are on VDD. Each cluster holds the cells of run 054's, all RVT.
The picture ``runs/pictures/dtc_top_spares.png`` marks each cluster over
the top's registers. It is written by ``make top-spares-picture``
(``scripts/spare_picture.py``) from the spare layout of this run.

3. Timing
=========

Spares connect to nothing that the design uses, and no path moved. The
flow's figures are given in the following table, each layout timed on its
own extraction in a session of its own, the spare top on the spare tile's
views, in ps.

======  ==============  =========  =========
Corner  Figure          Start      Spare top
======  ==============  =========  =========
SS      setup_wns_ps    39.0       39.0
SS      hold_wns_ps     36.0       36.0
FF      setup_wns_ps    224.5      224.5
FF      hold_wns_ps     12.9       12.9
======  ==============  =========  =========

Slew, capacitance and fanout violations are 0 on both layouts.

4. Sign-off groups
==================

The groups frozen, structure, placement, routing, grid, slack, electrical,
power and goals of ``signoff/dtc_top_spares.toml`` were run on 4 jobs with
``-D start=`` the release build's ``6_1_sram_gates``. The figures are given
in the following table against run 047's record of the start.

=================================  =================  ==================
Figure                             Start (run 047)    Spare top (055)
=================================  =================  ==================
Setup slack                        +45.7 ps           +45.6 ps
Hold slack                         +12.9 ps           +12.9 ps
Cell area                          4,402.6 um2        4,474.7 um2 (+1.64%)
Wire length                        509,292 um         509,587 um
``nets_rerouted``                  -                  48, the tie nets
``cells_added``                    -                  672
=================================  =================  ==================

Every group passed but goals, which failed only on its two bench figures,
since the bench was not run. Sign-off counts a new net as rerouted, so
``nets_rerouted`` reads exactly the 48 tie nets, and the configuration holds
it there. It reports ``cells_added`` as 672, one cell a cluster fewer than
the stage adds. The top's power in this run, 31.8 mW, leaves out the tiles,
whose power comes from their own level runs in a whole run, so it is not
comparable with run 047's 86.9 mW.

The top's equiv, rtl and lvs passed on a scratch copy of the configuration
that names the release build's synthesized netlist of the ECO's patched
copy, with the spare tile traced to its pins.

The wall times of each step are given in the following table, on 4
threads (sign-off on 4 jobs).

========================================================  ==========
Step                                                      Time
========================================================  ==========
Stage, with the flow timing of start and spares           35 s
GDS, merged with the spare tile's                         10 s
Equiv and lvs                                             147 s
Rtl                                                       39 s
Sign-off groups of the table above                        396 s
========================================================  ==========

5. Findings
===========

* The flop, placed by the legalizer alone, ended up to 18.0 um from its
  cluster; seated first as in run 054, 6.0 um.
* The supply pins that the stage joined were written under a regular
  entry of the top's VDD, beside its special one, and the net comparison
  caught it. They are now marked special.
* The frozen tables except ``spare_*`` alone, and the configuration has no
  ``[[allow]]`` entry, for the reasons given in run 054.
* Two runs of the stage in different build folders gave the same DEF byte
  for byte.
* The spares take 1.64% of the record's cell area, which leaves little of
  the record's 2% for any later change of cell area.

6. Not run
==========

* No whole sign-off run of the spare top was made, so lock, design, bench,
  coverage, mutants, gatesim, size, crossings, macros, ir, corners,
  parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels,
  faults, record and drc are unchecked here, and the goals' bench figures
  and the top power of 90 mW with the tiles were not judged. The whole and
  release runs belong to the release run (run 057).
* The DRC stand-in (run 053) has not run on the spare top.
* The four-state check's exclusion of ``spare_*`` and the layout sums of
  release 1.4 are not part of this stage.
