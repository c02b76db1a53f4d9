=========================
Oamaru-DTC Design Review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second review of the plan added the
cases DR-13 to DR-16. Each finding below is given with its severity, the change
that answers it and the test or run that covers it. The status column says
whether that test or run has been seen to pass: passed on the RTL at commit
``8760f4d``, and DR-3, DR-4, DR-6 and DR-10 on the final layouts and
netlists of run 028 (commit ``03c9a7a``).

1. Findings
===========

The findings are listed in the following table.

=====  ========  ===========================================================  ===========================================================  ==============================  ========
ID     Severity  Failing case                                                 Fix                                                          Covered by                      Status
=====  ========  ===========================================================  ===========================================================  ==============================  ========
DR-1   serious   With lane k fixed to strip k in the blend pass, a sprite     Lane k carries pixel x0 + 8n + k of every rectangle row, so  Bench runs ``sprite`` and       passed
                 moved across a strip edge leaves east out of raster order,   each window moves at eight pixels a beat in raster order.    ``split``
                 and two full-height windows side by side take 2.61 ms.       Windows never overlap, which bounds the blend beats.
DR-2   serious   ``west_ready`` fell one cycle before the tiles froze, so a   ``west_ready`` is a top register loaded with the same value  Bench run ``stalls``            passed
                 stall that starts in a fetch bubble lost a beat and shifted  at the same edge as the tiles' own ``ctl_run`` register.
                 every later pixel of the lane.
DR-3   serious   ``iso_en`` as a scan cell toggles with shift data and cuts   A VDD gate holds the clamps open while ``test_mode`` is 1,   Scan shift simulation of every  passed
                 every tile chain whenever it holds 1. ``pmic_sw_req`` also   and ``pmic_sw_req`` is held at 1 in test mode.               chain, random top chain data
                 toggles in shift.
DR-4   serious   A core reset closed the clock gates, so stale valid beats    Every clock gate is open while its reset is asserted, and    Bench run ``resets_core``;      passed
                 survived it and left east without a header, and random       the tile reset lasts at least eight cycles with the gates    four-state wake simulation
                 power-up state led the first blend pass after wake.          open.
DR-5   serious   A fabric reset alone created a descriptor commit that        Both handshakes are four-phase with the request cleared by   Bench run ``resets_fab``        passed
                 software never made, and an AHB write in the first cycle     the sender's own reset. A transfer during a fabric reset is
                 after the reset was acknowledged and lost.                   held with ``ahb_hreadyout`` low until the reset ends.
DR-6   serious   One bump column over the tile column left each VDD_SW bump   Two bump columns over the tile column, a 2.0% top and 0.4%   Early grid-only drop run; ir    passed
                 feeding 8 to 9 mW, with 1.9 to 2.4% drop against a 1.8% top  tile share of the 2.4% budget, feed points spread under      at both levels
                 share.                                                       each pad.
DR-7   minor     The platform's SRAM model ORs writes, so March C- fails at   The project's own SRAM model overwrites the word.            Bench run ``bist``              passed
                 address 0 and a compare write-back of 0 over 1 reads back
                 the old ones.
DR-8   minor     The hash pass stalled on ``east_ready``, so a compressor     The hash pass never waits for ``east_ready``, which may      Bench run ``stalls``            passed
                 that waits for a beat before raising ready deadlocked.       wait for an offered beat.
DR-9   minor     Nothing cleared the dirty bit after sending, so a changed    The dirty bit means changed in this frame's compare, and     Bench runs ``sprite`` and       passed
                 screen tile was resent every frame.                          each address is compared exactly once a pass.                ``lanes``
DR-10  minor     The ``iso_en`` path from a north-end register to clamps 840  The ``iso_en`` register is placed at mid-column, about 420   Placed and signed-off timing    passed
                 um away took 785 to 1,060 ps against 915 ps.                 um from its farthest clamp.                                  of the ``iso_en`` paths
DR-11  minor     The top estimate left out about 4,500 layout buffers.        16,000 is a synthesized count; reports give synthesized and  Cell counts in runs/            passed
                                                                              placed counts.
DR-12  minor     The full-update cycle total was added up wrongly.            1,845,200 cycles, 1.741 ms; the limit of 287 cycles per      Bench run ``workload``          passed
                                                                              kilopixel is unchanged.
DR-13  serious   A sleep written right after a kick could reach the core      Kick, sleep, wake and BIST pass through one command slot in  Bench run ``power``             passed
                 before the kick, find no frame running, and turn VDD_SW off  write order, and the core takes each only when the one
                 with the frame still to run.                                 before has finished. A kick taken while asleep wakes first.
DR-14  serious   After a core reset in mid-pass the fetch engine still owed   After a core reset the block raises ``west_cancel`` and      Bench run ``resets_core``       passed
                 beats of the aborted request, and they were taken as the     takes no beat and issues no request until the fetch engine
                 start of the next frame.                                     acknowledges that every earlier request is dropped.
DR-15  serious   A core reset during power-down cleared the sequencer while   The sequencer comes out of reset with the clamps closed and  Bench run ``power``             passed
                 ``pmic_sw_ack`` was still 1, so it woke on the stale         the PMIC request low, and wakes only after the acknowledge
                 acknowledge and opened the clamps on a falling rail.         has been low for 1,024 cycles in a row.
DR-16  serious   A kick written during a core reset was acknowledged on the   Command writes are held with ``ahb_hreadyout`` low while     Bench runs ``resets_core`` and  passed
                 bus and then lost, because the receiver followed the toggle  the core is in reset. A command in the slot survives a core  ``power``
                 while in reset.                                              reset and is taken afterwards.
=====  ========  ===========================================================  ===========================================================  ==============================  ========

2. Points found sound
=====================

The reviewers worked the following points and found them sound: the compare
burst inside the 64-cycle signature window, the 1,800-word addressing, the CRC
byte order, the closing rule and footprint marking for diagonal moves, the
blend arithmetic, the tile size at 55 to 58% utilization, the pins per tile
edge on M4, the clamp count of 1,848, the chain lengths, the west-to-east
latency, and the port budgets left inside the die (535, 485 and 908 ps).

3. Release 1.2 review
=====================

The review of the SRAM clock gates of release 1.2 (specification, section
9.3) worked cases across ordinary operation, resets, mode changes and the
budgets. It numbers its findings from DR-13, and they are distinct from the
earlier DR-13 to DR-16 of section 1, so the text refers to them as, for
example, DR-13 of the release 1.2 review. The findings are listed in the
following table with the runs that cover them.

=====  ========  ===========================================================  ===========================================================  ==============================  ================
ID     Severity  Failing case                                                 Fix                                                          Covered by                      Status
=====  ========  ===========================================================  ===========================================================  ==============================  ================
DR-13  serious   A gate placed beside the macro's clock buffer                The gate takes the place of ``sram_clock_N`` and is driven   Table of each macro's clock     closed, runs 046
                 ``sram_clock_N``, in series with it, delays the macro's      from that buffer's input net, so the macro's clock keeps     arrival at SS and FF, release   and 047
                 clock by one cell at SS and FF. Each of the 312 macro        its number of stages. The ECO's frozen placement excepts     1.1 against the ECO. Sign-off
                 inputs loses that much hold, many of them near the limit at  only those six buffers, with that reason. The macro's clock  hold and setup of the ECO
                 release 1.1 already, and the coalescer's one-cycle loop      arrival stays within 5 ps of release 1.1's at SS and FF.     configuration. The frozen
                 loses it in setup. Sizing the buffer cannot remove a stage,                                                               check's figures.
                 and a larger buffer may need a neighbour moved, which the
                 frozen placement forbids.
DR-14  minor     A gate whose enable or test enable is stuck at 1 gives       A second test change makes the project's SRAM model fail a   Bench of the ECO configuration  closed, run 047
                 exactly release 1.1's clock. It changes no output and        functional run on any rising edge of its clock pin while     (the SRAM model's clock-edge
                 survives every bench run, and only the power figure would    ``ce_in`` is 0, under a define that only the ECO             check under the ECO's define).
                 show it.                                                     configuration sets.                                          Planted fault
                                                                                                                                           ``sram_gate_stuck_open``.
DR-15  minor     The specification said that every clock gate is open while   The open-in-reset rule covers the gates ahead of registers.  Bench run ``resets_core`` on    closed, bench
                 its domain's reset is asserted, but the macro gates are      The macro gates follow their enables and are closed in a     the RTL and on the ECO's        at commit
                 closed in a core reset, since their enables reset to 0. A    core reset (specification, sections 2.3 and 9.3).            patched RTL: a core reset in    ``c263242``
                 core reset alone in mid-traffic was worked and is correct,                                                                mid-BIST and the first SRAM
                 so the specification contradicted the design.                                                                             access at the earliest edge
                                                                                                                                           after it (specification,
                                                                                                                                           section 2.5).
=====  ========  ===========================================================  ===========================================================  ==============================  ================

The ECO's clock table (run 046) keeps each macro's clock within 2.6 ps of
release 1.1's at SS and FF, and the ECO's sign-off (run 047) passed with
setup +45.7 ps and hold +12.9 ps and a frozen check of 6 cells added, the
six buffers removed and none moved. The bench of the ECO configuration
passes with the SRAM model's clock-edge check, and the planted fault
``sram_gate_stuck_open`` fails it (run 047; run by hand, all twelve runs
failed). For
DR-15 the specification states the rule, and ``resets_core`` now cuts a
BIST run with a core reset. A ``BIST.START`` written during that reset is
held until the reset ends, and the run that it starts makes the first SRAM
access after the reset. The bench finds that access in all six macros at the
16th core edge from the first edge that samples ``pmic_sw_ack`` high, the
earliest that the sequencer's wake allows (specification, section 2.5), as
a write of zeros to address 0, and no access between the fifth edge of the
reset and that edge. ``resets_core`` passes with it on the RTL and on the ECO's
patched RTL with the SRAM model's clock-edge check (the sign-off's design
and bench checks of both configurations at commit ``c263242``). A copy of
the RTL whose wake ends one edge later fails it at edge 17, and a copy whose
BIST addresses word 1 first fails it on the address. The release 1.3 run
(run 052) passed it again in the whole and release runs of release 1.1's
top and of the ECO.

The reviewer also worked the following cases and found them sound, and they
were worked by the review and not re-run as separate tests: a compare burst,
back-to-back coalescer reads and March C- each getting their edge, a BIST
command during a frame, the SRAM fault runs, the change to the soft-upset
test, a fabric reset alone, scan shift with the gate's test pin on
``test_mode``, a four-state start, sleep and wake with clamped tile
outputs, the power arithmetic (104.1 mW less 17.1 mW gives about 87 mW
against the ECO's target of 90 mW), and the size of the ECO (about 6 cells
and 19 nets before any repair).

Capture with the gate's test pin on ``test_mode`` is run since release 1.3.
The bench of the ECO configuration holds ``test_mode`` at 1, with
``scan_en`` at 0, through the first BIST run of its ``bist`` run and the
register accesses around it. Every macro's clock then runs on edges
without an access, and the run passes. With the SRAM models not told of
test mode the same run fails at the first such edge (planted fault
``sram_test_mode_untold``).

4. Release 1.4 review
=====================

The review of the spare cells and metal revision 02 of release 1.4
(specification, sections 12.4 and 12.5) worked cases by reading and
arithmetic across ordinary operation, limits, mode changes and the budgets.
It numbers its findings from DR-16, and they are distinct from the earlier
DR-16 of section 1, so the text refers to them as, for example, DR-16 of the
release 1.4 review. The findings are listed in the following table with the
runs that cover them. A finding stays open until its run has passed.

=====  ========  ===========================================================  ===========================================================  ==============================  ================
ID     Severity  Failing case                                                 Fix                                                          Covered by                      Status
=====  ========  ===========================================================  ===========================================================  ==============================  ================
DR-16  serious   The project's DRC check of the windows that the sign-off     The allowed rules are those that the sign-off's own drc      The check on release 1.3's ECO  passed, runs
                 does not draw took its allowed stock rules from the markers  runs count as stock markers, as their reports list them, or  top and tile, 1,156 of 1,156    053 and 057
                 that it found on the tile under review. The sign-off draws   else those of a stock block of the platform checked whole    and 40 of 40 windows with the
                 36 of the tile's 40 windows, so a marker of a non-stock      by the same script. They are never taken from a layout       sign-off's draws, and a 24 nm
                 rule from the tie routing in one of the other four passes    under review.                                                M9 wire planted in an undrawn
                 the tile's sign-off. The check then finds it on the tile                                                                  tile window, seen to fail it
                 and counts it as stock, and it passes in all eight tiles                                                                  on M9.W.1 (run 053). The check
                 and in every top window left to the check.                                                                                on release 1.4's three layouts
                                                                                                                                           (run 057).
DR-17  serious   The 25 um rule for top spares named four regions of the top  A cluster within 25 um of every top register, the north      The register-to-cluster         passed, runs 054
                 and left out the north block, which holds ``dtc_ahb_regs``   block included, and at least two clusters within 25 um of    distances, 17.4 um in the tile  to 056
                 and the read data of ``ID`` that revision 02 changes. Had    ``dtc_ahb_regs`` (specification, section 12.4).              (run 054) and 19.9 um at the
                 synthesis folded the ``ID`` constant, the fix would need an                                                               top, with 3 clusters within 25
                 ``ID`` read decode of about 5 gates and an OR2 and an AND2                                                                um of the median point of
                 with an inverter, 8 to 10 gates, against the 2 NOR2 and 1                                                                 ``u_ahb_regs`` (run 055).
                 AND2 of a cluster.                                                                                                        Revision 02's spare map and
                                                                                                                                           plan, which list the XOR2 and
                                                                                                                                           OR2 of cluster c36 with their
                                                                                                                                           distances to the drivers that
                                                                                                                                           they join and to the decode
                                                                                                                                           (run 056).
DR-18  serious   The release run held only release 1.2's layouts byte for     The release run holds every layout that a later release      The layout sums step of the     passed, run 057
                 byte. A rebuild of the spare top that placed one fill cell   keeps to its committed sums: from release 1.4 the spare      release run, with release
                 differently would pass, and so would the next metal          tile, and the spare top until release 1.6 laid out a new     1.4's sums committed, and a
                 revision's base layers check against the spare top rebuilt   top (specification, sections 12.5 and 14.7).                 flipped byte seen to fail it
                 in the same run, although its metal would no longer fit                                                                   (run 057).
                 wafers made on release 1.4's base layers. Time stamps in
                 the GDS were also expected to break the byte check, but run
                 052 held all six files byte for byte, so that part does not
                 apply.
DR-19  minor     The spare stages were held only to the sign-off's 2% record  Both spare configurations also carry the release bars as     The goals of both spare         passed, run 057
                 of their start (18.9 ps of slack, 2% of power). A start at   absolute goals: setup at least +20 ps, hold at least +10 ps  configurations in their whole
                 hold +11 ps could pass as a spare top at +3 ps, or 88.5 mW   and top power at most 90 mW (specification, section 12.4).   and release runs (run 057).
                 as 90.2 mW. Revision 02 adds, moves and resizes no cell and
                 reroutes at most 20 nets, so it could win back neither hold
                 nor power.
DR-20  minor     The top's spare flops are VDD registers with the clock tied  The four-state check leaves out the ``spare_*`` instances    The four-state run on revision  passed, run 057
                 and no reset, so they are unknown from start to end of the   by name, with that reason, and nothing else (specification,  02's netlist, and its list of
                 four-state simulation of the exit criteria, and the check    section 12.4).                                               excluded instances (run 057).
                 that no always-on register goes unknown would flag every
                 one.
=====  ========  ===========================================================  ===========================================================  ==============================  ================

The reviewer also worked the following cases and found them sound:

* A 3 x 4 grid of clusters in the tile, whose 180 cells are 1.47% of its
  12,282 synthesized cells.
* The frozen tables against the sign-off's meanings, with fill removal
  excepted under placement, spare flops under clock tree and logic, base
  layers covering fill and the cell figures at 0.
* A tied spare flop joining a chain by metal, with the bits after it
  inverted, since the scan flop has only QN.
* Tile spares staying in the VDD_SW domain, and top spares used only behind
  a clamp, which the clamp check enforces.
* A metal fix in the tile, which reaches all eight copies through the one
  master.
* Revision 02 staying on ``clk_fab`` at 1,876 ps.
* The spares' leakage, negligible against 90 mW and the static drop.
* The window arithmetic, which covers every window of the die.

5. Release 1.5 review
=====================

The review of the 1.2 GHz grade of release 1.5 (specification, section 14)
worked cases by reading and arithmetic across ordinary operation, limits,
mode changes and the budgets. It read the plan of the grade and its draft
limits against the released specification, constraints, testbenches and
run records, and ran nothing. It numbers its findings from DR-21. The
findings are listed in the following table with the runs that cover them.
A finding stays open until its run has passed.

=====  ========  ===========================================================  ===========================================================  ==============================  =====================
ID     Severity  Failing case                                                 Fix                                                          Covered by                      Status
=====  ========  ===========================================================  ===========================================================  ==============================  =====================
DR-21  serious   The grade's top carries release 1.2's SRAM clock gates but   The grade's top testbench is the ECO's patched copy, with    The grade's top testbench at    passed, runs 058
                 was to run the locked testbench unpatched. Its SRAM model    its SRAM clock check define and the BIST run in test mode,   0.833 ns on the RTL, before     and 066
                 applies an armed upset only on an edge of the macro's own    and a grade test patch that changes only the expected        layout (run 058). The two
                 clock, and the BIST scenario arms upsets between frames,     ``ID`` (specification, section 14.1). The ECO's two bench    faults in the grade's whole
                 while the gates are closed. The upsets never land, the       faults, ``sram_gate_stuck_open`` and                         run (run 066).
                 reference model applies them, and the next frame's windows   ``sram_test_mode_untold``, are carried into the grade's top
                 differ. Without the ECO's clock check define and test-mode   configuration.
                 BIST run, a gate that never closes (DR-14 of the release
                 1.2 review) would also pass.
DR-22  serious   After a core reset the sequencer waits until                 The grade patch sets ``PMIC_OFF_CYCLES`` to 1,160 (0.97 us   The table of timed constants    passed, runs 058
                 ``pmic_sw_ack`` has been low for 1,024 core cycles, which    at 833 ps). The specification lists every core-cycle count   (specification, section 14.3).  and 066
                 bounds the PMIC's response at 0.97 us at 943 ps but at 0.85  that bounds an outside party with its time in both grades    The late PMIC case on the
                 us at 833 ps. A PMIC that answers in 0.9 us, within the      (section 14.3).                                              ``power`` run at 0.833 ns,
                 base grade's bound, can acknowledge a wake request that the                                                               which passes with 1,160 and
                 reset cut after the count has ended. The tiles then leave                                                                 fails with its plant at 1,024
                 reset and the clamps open while the PMIC turns VDD_SW off.                                                                (run 058, ``make
                                                                                                                                           g12-pmic-planted``). The fault
                                                                                                                                           ``pmic_guard_short`` in the
                                                                                                                                           grade's whole run (run 066).
DR-23  serious   The plan counted interface budgets from the mean of each     Every port budget counts from sign-off's mean in the flow    Flow against sign-off on the    open: flow 2.5 to
                 interface's own port registers, while sign-off counts every  and in sign-off, and flat timing counts from the reference   port paths in the grade's       4.6 ps below sign-off
                 port budget from the mean arrival of all the clock's         registers of the top's own sign-off run (specification,      agreement table (run 064).      on 7 setup paths
                 registers. The egress registers behind ``east_ready`` and    section 14.4). Port registers that capture away from the     Sign-off hold of the grade's    (run 064). Hold
                 the chain inputs capture about 12 ps after that mean (run    mean are clocked nearer it instead of moving the reference.  top (run 066).                  passed (run 066)
                 049), so a hold repair to 12 ps on the later reference       On the grade's layout the egress's ``east_data`` registers
                 leaves about 0 ps at sign-off against the +10 ps goal, and   captured ahead of it, and their clock pins on each leaf net
                 the flow could not agree with sign-off within 2 ps.          are behind one buffer (section 14.5).
DR-24  serious   The spare stage on the grade's layouts had no configuration  Spare configurations of the grade at both levels,            Whole runs of the grade's       passed, run 066
                 of its own. The grade's one ``[frozen]`` table points at     ``dtc_tile_g12_spares`` and ``dtc_top_g12_spares``, frozen   routed and spare layouts, with
                 the base grade's spare layout for the drop-in, so nothing    against the grade's routed layouts as section 12.4 of the    the frozen and goal figures of
                 held the stage to its start, and the grade's routed layouts  specification does. Their goals are the grade's margins and  the spare runs (run 066).
                 had no record. The absolute goals of specification section   power bounds, and their record is the sign-off run of the
                 12.4 (+20 ps, 90 mW) would fail a grade whose top comes to   grade's routed layouts (section 14.7).
                 about 96 mW.
DR-25  serious   The grade's new base layers would read ``ID`` 0x44544301     ``ID[7:4]`` is the base-layer set (0 for the base grade, 1   The ``ID`` read in the grade's  passed, runs 058
                 like the base grade's, and its first metal fix 0x44544302    for this grade) and ``ID[3:0]`` the metal revision, which    top testbench on the RTL (run   and 066
                 like the base grade's revision 02, so software and           keeps the base grade's values (specification, section        058) and in the gate
                 production test could not tell the grades or their fixes     14.2). The grade reads 0x44544311, by the grade patch and    simulation of the grade's
                 apart.                                                       the testbench copy's expected value.                         whole run (run 066).
=====  ========  ===========================================================  ===========================================================  ==============================  =====================

Run 058 ran the grade's testbenches at 0.833 ns on the grade's RTL before
any layout, the top on the ECO's patched copy with the grade's patches.
Every run passed, with ``ID`` read as 0x44544311 and every figure in
cycles equal to the base grade's. In the same run the late PMIC case
passed with 1,160 and failed with ``PMIC_OFF_CYCLES`` set back to 1,024 at
0.833 ns, and passed with 1,024 at 0.943 ns. The fault
``pmic_guard_short`` was caught in a scratch configuration that held the
grade's top settings and that fault alone. The grade's routed tile gave
SIGNOFF PASS in a whole run at commit ``7435cd4``, whose figures are the
record of both of the grade's tile configurations (run 060).

In its whole run the grade's top configuration caught 11 of its 11
faults, the ECO's two bench faults and ``pmic_guard_short`` among them,
and its gate simulation, whose testbench expects ``ID`` 0x44544311,
passed (run 066). Sign-off read +15.2 ps of hold at FF on the grade's top
(run 066). The flow agreed with sign-off within 0.1 ps on the top's hold
paths, but read 7 of its 40 worst setup paths 2.5 to 4.6 ps below
sign-off (run 064), so DR-23 stays open. With the inputs of a gate timed
one at a time the flow agreed within 0.7 ps, which puts the difference on
the joint inputs of run 059 and not on the reference of the budgets. The
flow stages were not changed. The grade's spare tile moved, removed and
resized no start cell, rerouted only its 12 tie nets and met its 9 goals,
and the spare top did the same with its 44 tie nets and 11 goals. Neither
frozen table showed a change against the grade's routed layout of its
level (run 066).

The review's lesser remarks were taken into the plan as follows.

* The SRAM clock gate table is run 046's, and for a new tree it is judged
  on the SRAM inputs' hold, the read paths' setup and each gate's enable
  setup (specification, sections 9.3 and 14.7).
* The top's power bound was 109 mW, with the SRAMs' fixed 18 mW scaled as
  if it followed the clock. It is 105 mW (specification, section 14.6).
* The constraints and the supply current change for the integrator as
  well as the timing models (integration notes, section 11).
* The +15 ps setup bar is 1.8% of the period against the base grade's
  2.1%, while two flow sessions and sign-off read 39.0, 43.7 and 45.6 ps
  of setup on one layout of release 1.4. The bar was kept and the spread
  was explained first (run 059). The spare stage read the constraints
  before the parasitics, so its budgets counted from a register 5.8 ps
  after the mean and its port paths launched 4.7 ps later. The layout tool
  also timed the inputs of a gate driven by one net as switching
  together, which cost up to 8.9 ps on single paths. With both removed,
  the flow agreed with sign-off within 0.2 ps on the worst 20 setup and
  hold paths of the functional mode.

The review's arithmetic on the bound of 1,300 hold buffers at the top
supports it: the base grade's 2,526 less run 049's 1,508 west bus buffers
and the 320 that its tables show unneeded leave about 700. The review did
not read the README, the interface specification, most of the RTL or the
flow scripts.

6. Release 1.6 faults
=====================

Four faults were found at the ports of ``dtc_top``, in both grades, each
with a failing case whose every input is legal by the interface
specification. They are numbered from DR-26 and listed in the following
table with the tests that cover them. A finding stays open until its test
has passed.

=====  ========  ===========================================================  ===========================================================  ==============================  =====================
ID     Severity  Failing case                                                 Fix                                                          Covered by                      Status
=====  ========  ===========================================================  ===========================================================  ==============================  =====================
DR-26  serious   PANEL 256 x 64 with six layers over it, a frame, then        ``room`` counts every beat that can still reach the skid     The testbench's latency check   closed: fails with
                 screen tiles (0,0) and (2,0) change and a kick sends two     buffer without a further advance and falls only when that    of every pixel beat against 17  the fix undone (run
                 windows of 512 beats back to back, with ``east_ready`` at 1  count is above five, so a header holds the tiles for one     cycles while ``east_ready`` is  068); passes in both
                 and the fetch engine sending each window at once. The        cycle. A window is requested only after its header has       high, in every run, and the     grades' sign-off
                 header of window 1, sent from the east output register       entered the two-entry header queue, so at most two headers   ``split`` run's back-to-back    (run 070)
                 right after the last beat of window 0, lifts the skid        delay a beat, and every beat is presented within 17 edges    windows and trains of short
                 buffer's fill to 2, and ``room`` falls for the four cycles   for any train of windows (specification, sections 4.1 and    windows.
                 of its loop. ``west_ready`` is 0 for five cycles, and the    7).
                 beats inside the tiles reach the east port 20 cycles after
                 they entered, against the 17 of the requirements.
DR-27  serious   PANEL 448 x 64 with six layers over it and a frame, then     A kick whose ``PANEL`` differs from that of the frame taken  Cases of a panel that grows     closed: fails with
                 ``BIST.START``, a frame on a 64 x 64 panel (the full         before it runs a full refresh. The panel registers hold the  over BIST's words (``bist``),   the fix undone (run
                 refresh after BIST, screen tile 0 only) and PANEL 448 x 64   last frame's ``PANEL`` and are cleared by a core reset       over the words of a frame cut   068); passes in both
                 again. Screen tiles 1 to 6 hold BIST's zero words and no     (specification, section 5.3).                                in its blend pass               grades' sign-off
                 layer covers them, so they compare clean and are not sent,                                                                (``resets_core``) and over an   (run 070)
                 and pixel (64, 0) keeps the first frame's blend. A frame                                                                  edge tile (``edges``), checked
                 cut by a core reset after its compare, and a panel that                                                                   against the reference model.
                 comes back from 212 to 256 pixels wide over an edge tile
                 whose signature counted the pixels outside it as 0, leave
                 stale pixels the same way.
DR-28  serious   PANEL 64 x 64. A frame ends and ``IRQ_STATUS`` is cleared,   The fabric counts a command as owed from the slot's busy     ``kick_request_reset`` in       closed: fails with
                 ``CTRL.KICK`` is written, and ``rst_core_n`` falls for 5     bit until two snapshots have been loaded after it fell, and  ``resets_core``,                the fix undone (run
                 core cycles 2 to 10 cycles after ``west_req_valid`` rises.   sets ``ABORT`` when it first sees the core in reset while a  ``bist_write_reset`` in         068); passes in both
                 The same with ``BIST.START`` or ``CTRL.SLEEP`` written       command is owed (specification, section 2.4, and interface   ``bist`` and                    grades' sign-off
                 while idle and the reset 1 to 15 cycles after the write. In  specification, section 4).                                   ``sleep_write_reset`` in        (run 070)
                 some of these cuts the command does not run again and                                                                     ``power``, each of which must
                 ``IRQ_STATUS`` shows neither its done bit nor ``ABORT``,                                                                  end in the command's done bit
                 because the fabric's last snapshot can be up to 8 core and                                                                or ``ABORT``.
                 9 fabric cycles older than the take, and software that
                 waits for either waits for ever.
DR-29  minor     After a frame both clocks go to 5,000 ps, and ``scan_en``    The model takes test mode from the block's ``test_mode``     The ``regs`` run's scan shift   closed: fails with
                 and ``test_mode`` rise together at the port while            port. No RTL or layout changes.                              case after a frame. The         the old model (run
                 ``clk_core`` is low. At the next rising edge the project's                                                                planted fault                   068); passes on RTL
                 SRAM model stops the run in every ``u_sram_N.u_macro`` with                                                               ``sram_test_mode_untold``.      and netlists of both
                 a clock edge while ``ce_in`` is low in functional mode,                                                                                                   grades (run 070)
                 because its clock check exempts test mode only when the
                 testbench also sets a bit of the model's fault package.
=====  ========  ===========================================================  ===========================================================  ==============================  =====================
