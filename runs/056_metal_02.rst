===========================================
Run 056: metal revision 02 on the spare top
===========================================

Metal revision 02 makes ``ID`` read 0x44544302 in place of 0x44544301. The
stage (``make metal-stage``, ``flow/dtc_top_metal/``, commit 66cb249) ran on
a development copy of the spare top ``7_1_spares``, named by
``METAL_START``, with the spare tile's views (``METAL_TILE``). That copy's
DEF had the sha256
233cf04e6cb835bb4b3b95ef186f38879b2e0603b7ba9192a055845d491c4ddc. It held
46 clusters, before the two at the ``ahb_hrdata`` cells were added (run
055). Its 36,390 held nets and 4,471.7 um2 of cells are 2 tie nets and
3.0 um2 short of the released spare top's, and its cluster numbers and
spare places are not those of the released spare top. Sections 1 to 5 give that run. Section 6 gives the stage as it
has since run on the released spare top, whose DEF sum stands in
``runs/layouts_1.4.sha256``, with the same 2 gates and 6 nets. Figures are
from the stage's reports (``build/dtc_top_metal/reports/``) on wires
extracted as sign-off extracts them, and from the sign-off runs named
below.

1. Logic found
==============

Synthesis folded ``ID_VALUE`` into the read mux, so no net carries the old
value alone. The stage walks back from each changed port through buffers and
inverters to the read mux, and gives each net its polarity against the port.
The read paths of the two changed bits are given in the following table.

==============  ============  ========  ============================  ================
Port            Net           Polarity  Driver                        At um
==============  ============  ========  ============================  ================
ahb_hrdata[0]   net1633       port      ``_25635_`` OR5x2             (72.39, 460.21)
ahb_hrdata[1]   net8179       inverted  ``rebuffer8187`` INVx6        (76.79, 550.12)
ahb_hrdata[1]   net1644       port      ``_25661_`` INVx5             (72.22, 470.20)
ahb_hrdata[1]   ``_07690_``   inverted  ``_25660_`` AND5x2            (72.04, 469.94)
==============  ============  ========  ============================  ================

The port nets themselves, driven by ``output1633`` (BUFx6f) and
``rebuffer8188`` (INVx5), are not used, so that no spare drives the pad
load. The stage computes a truth table over the ten bits of
``u_ahb_regs.data_word`` for each of the 133 nets that depend on that
register alone, from the cells' Liberty functions. Three nets decode word 0,
as the following table gives.

=============  ========  ============================  ================  =====
Net            Value     Driver                        At um             Sinks
=============  ========  ============================  ================  =====
``_07657_``    word 0    ``_25626_`` AND2x2            (71.23, 458.87)   6
``_07658_``    not 0     ``_25627_`` INVx2             (70.69, 443.20)   5
net9313        word 0    ``rebuffer9533`` BUFx2        (70.61, 441.31)   2
=============  ========  ============================  ================  =====

2. Plan and spares
==================

Each changed bit must flip while word 0 is read. An XOR2 with the decode
does that on either polarity, an AND2 with the decode's complement where the
path is 1 at word 0, and an OR2 with the decode where it is 0. The stage
tries every free spare of those kinds within 40 um of the bit's read mux and
keeps the plan with the fewest nets to route, then the shortest wire. The
spares used are given in the following table, with their distance to the
driver of the net that each joins and to the nearest pin of the decode net.

=======  ====================  =========  ==========  =========  =========  ================
Bit      Spare                 Cell       Joins       To driver  To decode  At um
=======  ====================  =========  ==========  =========  =========  ================
0        ``spare_c36_xor2_1``  XOR2x2     net1633     18.04 um   18.23 um   (64.34, 470.20)
1        ``spare_c36_or2_1``   OR2x2      net1644     6.45 um    16.79 um   (65.77, 470.20)
=======  ====================  =========  ==========  =========  =========  ================

Both take the decode ``_07657_``. Each spare's inputs leave the cluster's tie
net for the path and the decode, and the path's sink moves to a new net on
the spare's output (``metal_02_ahb_hrdata_0`` and ``_1``). Six nets were
routed: ``_07657_``, ``net1633``, ``net1644``, the two new nets and the tie
net ``spare_c36_lo``, which lost four inputs.

The first run kept only the six nearest choices of each bit, which were all
XOR2 cells with one of the two decode nets, and took two clusters' XOR2
cells with 7 nets (``_07690_`` and a second tie net). Every spare within the
radius is now tried, and one cluster's XOR2 and OR2 give 6.

The touched nets are routed in a scratch session from the patched DEF in
which all 36,390 other nets are held as special wires (676,994 shapes). The
router ended with no marker after three passes (3, 1, 0 violations). Its
log also gives 288 violations among cells, supplies at pads, fill and
blockages that it does not count, which were not examined here. The routed
nets are spliced into the patched DEF, so that no other net's wiring can
change.

3. Figures
==========

The flow's figures at the start and after the revision are given in the
following table, in ps.

===============================  =======  ========
Figure                           Start    Rev. 02
===============================  =======  ========
Setup WNS, SS                    43.8     43.8
Hold WNS, SS                     36.0     36.0
Setup WNS, FF                    230.6    230.6
Hold WNS, FF                     12.9     12.9
``ahb_hrdata[0]`` setup, SS      364.2    291.7
``ahb_hrdata[0]`` hold, FF       124.7    138.0
``ahb_hrdata[1]`` setup, SS      360.1    269.8
``ahb_hrdata[1]`` hold, FF       117.8    150.9
Slew, capacitance, fanout        0        0
Antenna violations               not run  0
===============================  =======  ========

The two read paths lose 73 and 90 ps of setup to the spare and its wire,
and keep over 260 ps on ``clk_fab``. No worst path of either corner moved.

4. Checks
=========

The stage's own check (``check_metal.py``) compared every component,
supply, port and net of the revision's DEF with the start's::

    cells_added         0
    cells_removed       0
    cells_moved         0
    cells_resized       0
    nets_added           2  metal_02_ahb_hrdata_0 metal_02_ahb_hrdata_1
    nets_rerouted        6  _07657_ metal_02_ahb_hrdata_0 metal_02_ahb_hrdata_1 net1633 net1644 spare_c36_lo
    special_nets_changed      0
    pins_changed         0
    METAL CHECK PASS

``make metal-planted-check`` passed the clean DEF and failed each planted
copy with its own message: a spare moved by one site ("1 cells moved"), a
spare given another master ("1 cells resized") and a wire moved on
``clk_fab`` ("1 nets changed that the stage did not route").

The sign-off runs of ``signoff/dtc_top_metal.toml`` (``-j 4``) gave::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  rtl          6 of 6 items passed, 76 s
    PASS  frozen       5 of 5 items passed, 84 s
    PASS  bench        16 of 16 items passed, 61 s

A run of the timing groups (``--only slack,electrical``) gave setup
+45.6 ps and hold +12.9 ps, against the goals of +20 and +10 ps::

    PASS  electrical   13 of 13 items passed, 128 s
    PASS  slack        36 of 36 items passed, 129 s
    figures: period_ns=0.943 setup_slack_ns=0.045646 hold_slack_ns=0.012939

The gate simulation (``--only gatesim``) ran the patched testbench on the
synthesized and routed netlists, from three random starts and from all ones,
``regs`` among its runs::

    PASS  gatesim      24 of 24 items passed, 288 s

These runs read the tile's views from the top's shared settings. With the
spare tile's views as the configuration's own tile macro, and the shared
one taken out as it will be, frozen, equiv, rtl and slack passed again with
the same figures (setup +45.6 ps, hold +12.9 ps).

frozen counted 0 cells added, removed, moved or resized and 6 nets
rerouted, as the stage's check did. The bench ran the patched testbench on
the patched RTL, which expects 0x44544302. The ECO's testbench on the same RTL, run by
hand in the simulator with ``+test=regs``, failed as it must::

    BENCH FAIL at 31.272 ns: ID after power-up: 0x000 reads 44544302, expected 44544301

The stage took 35 s from the spare top's database to the checked layout:
four layout sessions, the splice and the check. ``make metal-ci`` on the
built stage, with the copy synthesized again on the spare tile's view, its
planted cases and the three proofs, took 1 minute 54 seconds (equiv 48 s,
rtl 62 s and frozen 70 s, side by side), so the stage and its proofs need
about two and a half minutes once a spare top exists.

5. Not run or open
==================

* No whole or release run of the configuration, so the goals, power, drop,
  DRC, LVS, structure and crossings of the revision were not judged here,
  nor the faults of its own checks. Its record rows in ``runs/signoff.csv``
  are not written yet. The scan shift, four-state, clamp and flat timing
  checks were not run on the revision's netlist.
* The drc windows of the change and the stand-in of the top's undrawn
  windows were not run.
* The hand-off views were not written from the revision
  (``make handoff HANDOFF_LAYOUT=metal`` is untried).
* The held nets lose their non-default rules in the scratch session, so a
  touched net may pass a clock net at plain spacing. This was not checked.
* The simulator exits with status 0 on a failing bench run (``BENCH FAIL``),
  so a check that reads the bench must read its verdict line, as sign-off
  does.

6. On the released spare top
============================

The stage has since run in the project's build, at commit ``3780533`` by
its reports' times and the spare map's in-use list, which that commit
added, on the released spare top
(``build/dtc_top_spares/7_1_spares.def``), whose sha256
857126d7841befcfbf96812c2fac4b355578f4bd1615811cbc0f0a724b5c5e83 is the
one in ``runs/layouts_1.4.sha256``, with the spare tile of run 054. Its
reports in ``build/dtc_top_metal/reports/`` were read for this section.
The search found the same read paths and decode nets as in section 1, and
took the same two gates on the same nets::

    dtc_top 7_2_metal_02: ID 0x44544301 to 0x44544302, 2 spare gates, 6 nets to route
    0    spare_c36_xor2_1   XOR2x2_ASAP7_75t_R net1633   _25635_   14.90 _07657_   15.09 spare_c36_lo   metal_02_ahb_hrdata_0
    1    spare_c36_or2_1    OR2x2_ASAP7_75t_R  net1644   _25661_    7.48 _07657_   16.20 spare_c36_lo   metal_02_ahb_hrdata_1

Cluster c36 of the released spare top stands at (66, 470) um, 16.0 um from
the median point of the registers of ``u_ahb_regs`` (run 055). The spares
used are given in the following table against the development copy.

=================================  ===================  ===================
Figure                             Development copy     Released spare top
=================================  ===================  ===================
XOR2 to the driver of ``net1633``  18.04 um             14.90 um
XOR2 to the decode ``_07657_``     18.23 um             15.09 um
OR2 to the driver of ``net1644``   6.45 um              7.48 um
OR2 to the decode ``_07657_``      16.79 um             16.20 um
Nets held, shapes                  36,390, 676,994      36,392, 677,140
Router violations by pass          3, 1, 0              0
Setup WNS, SS, start / rev. 02     43.8 / 43.8 ps       43.7 / 43.6 ps
Hold WNS, FF, start / rev. 02      12.9 / 12.9 ps       12.9 / 12.9 ps
``ahb_hrdata[0]`` setup, SS        291.7 ps             302.3 ps
``ahb_hrdata[1]`` setup, SS        269.8 ps             268.6 ps
``ahb_hrdata[0]`` hold, FF         138.0 ps             133.7 ps
``ahb_hrdata[1]`` hold, FF         150.9 ps             150.8 ps
Antenna violations                 0                    0
Stage time                         35 s                 31 s
=================================  ===================  ===================

The stage's own check on the released start gave::

    build/dtc_top_metal/7_2_metal_02.def against build/dtc_top_spares/7_1_spares.def, 236540 cells and 36562 nets at the start
    cells_added         0
    cells_removed       0
    cells_moved         0
    cells_resized       0
    nets_added           2  metal_02_ahb_hrdata_0 metal_02_ahb_hrdata_1
    nets_removed         0
    nets_rerouted        6  _07657_ metal_02_ahb_hrdata_0 metal_02_ahb_hrdata_1 net1633 net1644 spare_c36_lo
    special_nets_changed      0
    pins_changed         0
    METAL CHECK PASS

The revision's spare map (``make spare-maps``, ``reports/spare_map.txt``)
lists exactly the two spares in use, with their nets, and 1,292 spare pins
on their cluster's tie net, four fewer than the spare top's 1,296::

    Spares in use                                            2
      spare_c36_or2_1              B=_07657_ Y=metal_02_ahb_hrdata_1 A=net1644
      spare_c36_xor2_1             B=_07657_ Y=metal_02_ahb_hrdata_0 A=net1633

The hand-off in the build, which ``make handoff`` now gathers from the
revision by default, holds its netlist and GDS and the spare tile's
netlist, as the sums in its manifest show, and both spare maps. The read
records of its constraints were not examined here.

The flow's setup at SS reads 43.7 ps at the revision's start, where run
055's stage timed the same layout at 39.0 ps in a session of its own. The
two sessions were not compared, and sign-off's slack of the released
revision comes from the release run. No sign-off run of the revision on
the released spare top was read here: its whole and release runs, its DRC
stand-in and its own checks belong to the release run (run 057).
