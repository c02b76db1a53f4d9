=============================================
Run 034: ECO stage at both levels
=============================================

Both levels now pass through a scripted ECO stage on the routed database:
``5_3_eco`` in the tile, between detailed routing and fill (fill became
``5_4_fill``), and ``5_4_eco`` in the top, after detailed routing and ahead
of the GDS. The stage extracts the routed wires, reads them into SS and FF
with ``read_spef -corner`` and reads the constraints again, so that the
derates, uncertainty and port budgets are those of the sign-off modes. At
the top the tiles are timed by their views. Setup, hold, slew,
capacitance and fanout are then compared with the stage's margins (tile
3 ps setup and 8 ps hold, top 3 ps and 3 ps, with the tile pins padded for
hold by the flow's 15 ps). Where nothing is below them, the routed database
is written again unchanged. Otherwise a round repairs setup and hold
(and slew and capacitance where they fail), legalizes the new and resized
cells with every other cell locked, puts the top's fill back around them,
routes the touched nets incrementally and checks placement, router
violations and antennas. Rounds repeat, up to three, while a figure stays
below its margin. Each stage writes its table to
``build/LEVEL/reports/STAGE_table.txt``.

The flow of commit ``03c82c5`` was built to GDS at both levels, the tile
views and top views included, and sign-off timing was run on each with
``signoff run ... --only timing -j 4``. Commit ``cc0ccf5`` then added the
repeated rounds. Its layouts, views, netlist and SPEF have the same hashes
as those of ``03c82c5``, so the timing runs stand for it too.

1. Normal runs
==============

Neither level has anything below its margins, and both tables open with::

    dtc_tile 5_3_eco, margins 3 ps setup and 8 ps hold: nothing to repair
    dtc_top 5_4_eco, margins 3 ps setup and 3 ps hold: nothing to repair

The tile's ``5_3_eco.def`` has the same hash as a DEF written straight from
``5_2_route.odb``, and its final DEF, GDS, LEF and Liberty views equal
those of main byte for byte. The top's ``5_4_eco.def``, netlist and SPEF
equal those of ``5_3_route``, and its GDS and views equal those of main.
The figures of both tables, from the flow's own extraction, are given in
the following table.

==================================  ============  ============
Figure                              Tile          Top
==================================  ============  ============
Setup WNS, SS (ps)                  +31.4         +6.5
Setup WNS, FF (ps)                  +190.4        +212.0
Hold WNS, SS (ps)                   +29.2         +21.5
Hold WNS, FF (ps)                   +13.2         +10.2
Hold WNS, FF, tile pins padded      n/a           +10.2
Slew, capacitance, fanout misses    0, 0, 0       0, 0, 0
Cells added or resized              0             0
Nets rerouted                       0             0
==================================  ============  ============

Sign-off timing on these layouts passed every check of the group at both
levels, with the figures of run 029::

    figures: period_ns=0.943 setup_slack_ns=0.036947 hold_slack_ns=0.01333 timed_endpoints=11572 exceptions=4 excepted_endpoints=0
    figures: period_ns=0.943 setup_slack_ns=0.009377 hold_slack_ns=0.009581 timed_endpoints=24249 exceptions=22 excepted_endpoints=6396 max_delays_ns=5.943 multicycles=3

The own checks found their inputs in the new stage (``CHECK_TOP_STAGE``
gives ``5_4_eco``). ``make check-clamps``, ``level-figures``,
``scan-shift``, ``four-state`` and ``tiles-off`` passed, and so did
``make flat-timing CHECK_TILE_RUN=build/signoff/eco_tile`` on the two
timing runs' extraction, with the figures of run 027: setup +14.5 ps at SS,
hold +3.9 ps at FF, and +7.5 ps inside the tiles, 5.8 ps under the tile
alone. That gap is the reason for the tile's larger hold margin.

2. Trials
=========

To see rounds change a layout, each level was built once more in a
scratch build folder from commit ``cc0ccf5``, to GDS, with tighter margins
given on make's command line (``TILE_ECO="ECO_SETUP_MARGIN=40
ECO_HOLD_MARGIN=20 ECO_ROUNDS=3"`` and ``TOP_ECO="ECO_SETUP_MARGIN=10
ECO_HOLD_MARGIN=15 ECO_ROUNDS=3"``). The committed margins are unchanged.
The stages reported::

    eco: round 1, repairing setup_wns_ps SS 31.4, hold_wns_ps FF 13.2
    eco: round 2, repairing setup_wns_ps SS 39.8, hold_wns_ps FF 19.9
    eco: round 3, repairing setup_wns_ps SS 38.9
    dtc_tile 5_3_eco, margins 40 ps setup and 20 ps hold: repaired in 3 rounds
    eco: round 1, repairing setup_wns_ps SS 6.5, hold_wns_ps FF 10.2, hold_wns_ps FF, tile pins padded 10.2
    dtc_top 5_4_eco, margins 10 ps setup and 15 ps hold: repaired in 1 round

The before-and-after figures of both trials are given in the following
table.

==================================  ==========  ==========  ==========  ==========
Figure                              Tile        Tile        Top         Top
                                    before      after       before      after
==================================  ==========  ==========  ==========  ==========
Setup WNS, SS (ps)                  +31.4       +40.3       +6.5        +10.5
Setup WNS, FF (ps)                  +190.4      +182.8      +212.0      +211.4
Hold WNS, SS (ps)                   +29.2       +46.1       +21.5       +38.9
Hold WNS, FF (ps)                   +13.2       +21.3       +10.2       +17.9
Slew, capacitance, fanout misses    0, 0, 0     0, 0, 0     0, 0, 0     0, 0, 0
Rounds                                          3                       1
Cells added                                     922                     2,035
Cells resized                                   217                     6
Nets rerouted                                   2,241                   4,044
Router and antenna violations                   0, 0                    0, 0
Cell area (um2)                     2,348.7     2,422.7     5,105.3     5,223.9
==================================  ==========  ==========  ==========  ==========

The tile's added cells are all hold buffers (882 BUFx2, 40 BUFx4), and the
top's are all HB1 delay cells. The tile's final stage read the same
figures after fill (+40.3 ps setup at SS, +21.3 ps hold at FF). The
repaired top passed the floorplan targets on the routed DEF
(``check_final``, with the halos), and its rows were found filled with no
gap. A first version of the round ran ``repair_design`` always: its
long-wire buffers on a scan input of ``u_tile_6`` took the top's setup
from +6.5 to -6.9 ps, so it now runs only where slew, capacitance or
fanout fails.

That branch was run once, on the tile's stage alone, in a scratch folder,
with a copy of the tile's constraints that adds ``set_max_transition 55``
over the whole design. Its 20,551 slew misses fell to 121 in the first
round, with setup at -0.1 ps, and to 5 after three, with setup at +3.2 ps
(3,865 cells added, 961 resized, no router or antenna violation). A single
round had left setup below zero, which is why rounds repeat.

3. Not checked
==============

The trials were judged by the flow's own extraction only. Sign-off was not
run on them, since its configuration reads the main build folder. The
router's DRT-1231 stop, which the stage meets by routing the named nets
again, did not occur, so that branch has not run. Whole sign-off was not
run on either level.
