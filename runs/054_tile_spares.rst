=====================================
Run 054: spare cell stage of the tile
=====================================

The tile's spare cell stage of release 1.4 was run on the tile's
``6_final``, release 1.2's tile as run 052 rebuilt it byte for byte, with
``make tile-spares``, ``TILE_SPARES_START`` pointing at that build and 4
threads for every layout step. It was checked first by sign-off groups with
``--only`` (section 4), and later by a whole sign-off run of
``signoff/dtc_tile_spares.toml`` at commit ``96def64`` on the same layout
(section 5). The stage has since run in the project's build, whose reports
(``build/dtc_tile_spares/reports/``) give every figure of sections 2 and 3
again, and whose DEF and GDS have the sums in ``runs/layouts_1.4.sha256``.

1. Stage
========

The stage (``flow/common/spares.tcl``) reads the tile from its DEF and
removes the fill. It creates each cluster at its centre, ties every spare
input to the cluster's TIELO and leaves every output open, TIEHI's too.
The spares are legalized with every other cell locked, the tile is filled
again with the fill cells of its own flow, and each new cell's supply pins
are joined to the tile's own supply nets. The tie nets are routed in a
scratch session from that DEF, in which every other net is made special
and its wires special wires, so that the router can neither move nor
reroute it. The tie wiring is spliced into the placed DEF by text
(``flow/common/def_nets.py``), and the final database, netlist and
extraction are written from the result. The tile's views (LEF, Liberty at
SS, TT and FF) are written again by the tile's own view script, and its GDS
from the spare layout.

A spare must find room on M2 where it stands, since no held wire moves.
Each connected pin needs a free landing on an M2 track over it, and the
scan flop, whose D, SE and SI pins and obstructions lie on M2, needs all
its M2 clear of the held wires by the layer's spacing and end-of-line
keep-out. The flop is seated first on the nearest such place within 20 um
of its centre. A spare without room, one that the router finds shut in
(DRT-0073) or one at a router violation is placed again around a
stand-in of the same cell at its old place. The tile gave up 11 places in
earlier rounds.

Every check of the stage fails the make: a start cell moved, removed or
resized, a cell added that is not a spare, a row left unfilled, a tap
count changed, a spare off its supply nets, a router or antenna violation,
an unrouted tie net, a start net whose DEF entry differs from the start's,
a register beyond 20 um of a cluster, or fewer spares than 1% of the logic
cells. The net comparison failed on a copy of the tile's DEF with the first
wire point of ``_00001_`` moved by one track (``make tile-spares-fault``),
and named that net alone.

2. Count and pitch
==================

The 3 x 4 grid divides the 49.572 x 74.520 um die into cells of 16.52 x
18.63 um with a cluster at each centre, so no point lies farther than
8.26 + 9.32 = 17.6 um from one. Distances are Manhattan, from a register's
centre to the mean of its cluster's cell centres. The stage's figures are
given in the following table, from its report (``reports/7_1_spares.txt``).

====================================================  ===============  ===============
Figure                                                Start            Spare tile
====================================================  ===============  ===============
Logic cells                                           15,158           15,158
Registers                                             2,774            2,774
Clusters of 15 cells                                  0                12
Spare cells (share of logic cells)                    0                180 (1.19%)
Largest register-to-cluster distance, um (limit 20)   -                17.4
Farthest spare from its cluster's centre, um          -                7.3
Spares on VDD and VSS                                 -                180 of 180
Start cells moved, removed, resized                   -                0, 0, 0
Nets                                                  16,198           16,210
Start nets whose DEF entry changed                    -                0 of 16,198
Tie nets added and routed                             -                12
Router and antenna violations                         -                0, 0
Fill cells                                            45,422           44,803
Taps                                                  691              691
Rows left unfilled, um2                               -                0.000
====================================================  ===============  ===============

The farthest register is
``u_blend.g_layer[3].g_banked.odd_bank[31]$_SDFF_PP0_``, 17.4 um from
c06, and the farthest spare ``spare_c10_sdfh_1``::

    Spare cells                                              180 (1.19% of logic cells)
    Spare pins tied to their cluster                         324
    Largest register-to-cluster distance, um                 17.4 (u_blend.g_layer[3].g_banked.odd_bank[31]$_SDFF_PP0_ to c06)
    Largest spare-to-cluster-centre distance, um             7.3 (spare_c10_sdfh_1)
    Spares on VDD                                            180 of 180

Tile spares are on the tile's own VDD, which the top joins to VDD_SW.
Each cluster holds 2 INVx1, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2,
XOR2x2, AO22x1, SDFHx1, TIELOx1 and TIEHIx1, all RVT. The spare flop's D,
SI, SE and clock pins are tied low. The picture
``runs/pictures/dtc_tile_spares.png`` marks each cluster over the tile's
registers. It is written by ``make tile-spares-picture``
(``scripts/spare_picture.py``) from the spare layout.

3. Timing
=========

Spares connect to nothing that the design uses, and no path moved. The
flow's figures are given in the following table, each layout timed on its
own extraction in a session of its own, in ps.

======  ==============  =========  ==========
Corner  Figure          Start      Spare tile
======  ==============  =========  ==========
SS      setup_wns_ps    30.2       30.3
SS      hold_wns_ps     36.7       36.7
FF      setup_wns_ps    188.7      188.7
FF      hold_wns_ps     14.9       14.9
======  ==============  =========  ==========

Slew, capacitance and fanout violations are 0 on both layouts.

4. Sign-off groups
==================

The groups frozen, structure, placement, routing, grid, antenna, slack,
electrical and goals were run on 4 jobs with ``-D start=`` the release
build's ``6_final``, and passed, antenna as not applicable (the kit has no
antenna rules). Setup read +30.6 ps and hold +14.9 ps, as in run 047's
record. The tile's netlist and GDS were also checked with a scratch copy of
the configuration that names the release build's synthesized netlist,
since this build held none. Equiv, rtl and lvs passed, and drc passed in
two draws (the run's own and ``--seed 2``), which together covered all 40
windows (``scripts/drc_windows.py``). The first draw alone left out 4
windows, among them the edges of clusters c00, c06 and c08. The power
group alone gave 6.882 mW against the record's 6.882 mW.

Sign-off counts a new net as rerouted, so ``nets_rerouted`` reads exactly
the 12 tie nets, and the configuration's goals hold it there. It reports
``cells_added`` as 168, one cell a cluster fewer than the stage adds.

5. Whole sign-off run
=====================

The whole run of ``signoff/dtc_tile_spares.toml`` was made at commit
``96def64``. Its ``report.json`` names the spare DEF and GDS among its
inputs with the sums of ``runs/layouts_1.4.sha256``, so it judged the
layout above. It gave SIGNOFF PASS with 29 checks passed and 5 not
applicable (macros, antenna, rebuilt, levels and faults), and nothing
pending. Lines of its report::

    verdict SIGNOFF PASS, version 1.6d, name dtc_tile_spares, nothing in not_run
    goals    die_area_um2       3694.1 (at most 3695)
    goals    cells_moved        0 (at most 0)
    goals    nets_rerouted/max  12 (at most 12)
    goals    setup_slack_ns     0.03061 (at least 0.02)
    goals    hold_slack_ns      0.014865 (at least 0.01)
    record   power_mw           6.8822, recorded as 6.8818 (within 0.138)
    record   cell_area_um2      2435.1, recorded as 2417 (within 48.3)
    record   wire_length_um     61044, recorded as 60930 (within 1.22e+03)
    drc      21105 markers lie in 10 rules that stock blocks break too, and are not judged
    drc      the deck ran on 36 of the die's 40 windows; --seed draws others
    lvs      0 of 16212 nets open
    equiv    2774 of 2774 registers' next states proved equal to the synthesised netlist
    mutants  survivor 103 (control): rtl/dtc_blend.sv:104: u_ctrl.reset stuck at 0 ...

The figures of the whole run are given in the following table against
the start's record, run 047's figures in ``runs/signoff.csv`` and, for
mutants and coverage, release 1.3's run 052.

=================================  =================  ==================
Figure                             Start (record)     Spare tile (054)
=================================  =================  ==================
Setup slack, SS                    +30.6 ps           +30.6 ps
Hold slack, FF                     +14.9 ps           +14.9 ps
Power, blend workload, TT          6.882 mW           6.882 mW
Static drop, VDD                   0.144%             0.144%
Cell area                          2,417.0 um2        2,435.1 um2 (+0.75%)
Wire length                        60,930 um          61,044 um
DRC markers outside stock rules    0                  0 (36 of 40 windows)
Mutants, all / control             30 / 19            30 / 19
Coverage, lines / branches         100% / 100%        100% / 100%
=================================  =================  ==================

The one control survivor is number 103, the survivor of release 1.3 shown
equivalent at the tile's ports in run 050.

6. Findings
===========

* The router first stopped on a spare NOR's pin that held wires shut in
  (DRT-0073), and then left violations on M2 at spare scan flops, whose
  own M2 lay under held wires. The room check on M2 and the flop's seating
  cleared both, and a later violation of end-of-line keep-out led to that
  margin along the track.
* The flop, placed by the legalizer alone, was walked one site a round
  through crowded M2 and ended up to 11.9 um from its cluster; seated
  first, 7.3 um.
* With the end-of-line margin cut back to the plain spacing in a scratch
  copy of the stage, the router left 2 violations at ``spare_c05_sdfh_1``,
  the stage placed that flop again and the second round routed clean, so
  the path back from a router violation has been seen to work.
* Sign-off compares no fill under the kinds that the frozen tables keep,
  and an except entry for the removed fill failed as matching no change,
  so the frozen tables except ``spare_*`` alone. The structure check flags
  neither the open spare outputs nor the tied inputs, and an ``[[allow]]``
  entry for ``spare_*`` failed as matching no finding, so the configuration
  has none.
* Two runs of the stage in different build folders gave the same DEF,
  database and LEF byte for byte.

7. Not run
==========

* The sign-off's drc drew 36 of the 40 windows in the whole run. The DRC
  stand-in (run 053) has not run on the spare tile's 4 undrawn windows,
  and the release run (run 057) is to run it.
* The configuration lists no ``[[fault]]``, so its own checks' planted
  faults were not run by sign-off.
* The release run of the configuration and the layout sums with a flipped
  byte belong to run 057.
* CI runs the stage since commit ``96def64``. No CI run was read for this
  record, and its time is not known here.
