========================
Oamaru-DTC Release Notes
========================

A release of Oamaru-DTC is a commit whose release run, ``make signoff`` on a
clean checkout with an empty build folder, passed every step. Every release
stays buildable from its commit. The releases are listed in the following
table, newest first, with the runs that signed them off.

=======  ===========  ========  ============================================================
Release  Commit       Runs      Change
=======  ===========  ========  ============================================================
1.6      pending      068-070   Three RTL mends at the ports, the top of both grades laid out again
1.5      ``033f498``  058-071   A 1.2 GHz speed grade beside the base grade
1.4      ``bb77c3e``  053-057   Spare cells in both levels, metal revision 02, DRC of every window
1.3      ``083770f``  052       Testbenches and their documents. Layouts of release 1.2
1.2      ``5a4a87d``  047, 048  SRAM clock gates, a functional ECO on the routed top of 1.1
1.1      ``b4d2b22``  043, 044  Flow timing agreed with sign-off, power and area taken back
1.0      ``ddceaf8``  039       Both levels to GDS, signed off
=======  ===========  ========  ============================================================

1. Release 1.6
==============

1.1 Changes
-----------

Release 1.6 mends three faults that showed at the ports of ``dtc_top`` in
both grades, and lays out the top of each grade again with them. No port,
register, field or command is added, and the tiles of both grades are
unchanged.

- Back-to-back windows stalled the tiles. A window's header is sent from
  the east output register after the last pixel beat of the window before
  it, which lifted the skid buffer's fill to 2 and held ``room`` low for
  the four cycles that its loop takes to answer, so the tiles stopped for
  five cycles and the beats inside them reached the east port 20 core
  cycles after they entered, against the 17 that the requirements allow.
  ``room`` now counts every beat that can still reach the skid buffer
  without a further advance and falls only above five, so a header holds
  the tiles for one cycle, and with ``east_ready`` at 1 every beat is
  presented within 17 cycles for any train of windows (specification,
  sections 4.1 and 7).
- A panel that grew showed stale pixels. The dirty rule takes every stored
  signature word to describe what the panel shows, which holds only inside
  the panel of the frame that wrote it, so screen tiles that a smaller
  panel had left out (after BIST, after a frame cut by a core reset, or
  over an edge tile whose signature counted pixels outside the panel as 0)
  were found clean and not sent. A kick whose ``PANEL`` differs from that
  of the frame taken before it now runs a full refresh (specification,
  section 5.3).
- A command cut by a core reset just after the core took it could leave
  neither its done bit nor ``IRQ_STATUS.ABORT``, so software that waited
  for either waited for ever. The fabric set ``ABORT`` from its last
  status snapshot and the slot's busy bit, and the first snapshot that
  shows the command running can come up to 8 core and 9 fabric cycles
  after the take. The fabric now counts a command as owed until two
  snapshots have been loaded after the slot emptied, and sets ``ABORT``
  when it first sees the core in reset while a command is owed
  (specification, section 2.4, and interface specification, sections 2.2
  and 4).

``ID`` reads 0x44544321 in the base grade (base-layer set 2) and
0x44544331 in the 1.2 GHz grade (set 3), composed in ``dtc_ahb_regs`` from
``ID_BASE_LAYERS`` and ``ID_REVISION`` (specification, section 14.2), so
that software and production test tell the new layouts from those of
releases 1.4 and 1.5.

``rtl/`` and ``tb/`` now hold release 1.2's SRAM clock gates and their
bench changes, which were ``eco/rtl.patch`` and ``eco/tb.patch``, and the
1.2 GHz grade's copy applies only ``eco/g12_rtl.patch`` and
``eco/g12_tb.patch``. The base grade's top is a new run from synthesis at
943 ps with the settings that closed the 1.2 GHz grade: RVT, LVT and SLVT
cells, the ECO stage's flavour steps, hold repaired only below a margin of
13.3 ps with the west bus and chain inputs unpadded, the ``east_data``
registers behind late SLVT buffers, the synthesized gates placed at their
macros' clock pins, and flat timing counted from the top's own reference
registers (run 069). Its spare stage starts from that routed top, and its
sign-off holds the routed top's ports, pins, pin order and outline to the
1.2 GHz grade's spare top. The 1.2 GHz grade's top is a new run of its
own flow on the mended RTL.

The SRAM clock gate ECO and metal revision 02 are no longer stages of the
build or of CI. Their rules, scripts, patches and sign-off configurations
stay in the tree and build at release 1.4's commit ``bb77c3e``. ``make
signoff`` builds both grades, checks the layout sums, gathers both
hand-offs from the spare layouts with the drop-in check, and runs for the
base grade the whole sign-off of the routed tile and top, the whole and
release runs of the spare tile and spare top, the own checks on the spare
top and the DRC of the undrawn windows, then the same steps for the 1.2
GHz grade. ``make signoff-base`` is gone, and CI has 11 steps in four
lanes.

1.2 Results
-----------

The figures of the new tops are given in the following table, beside the
base grade's top of run 069 before the mends and the 1.2 GHz grade's top
of release 1.5 (run 066). The layouts were built at commit ``b6c7291``.
The flow's figures are from the ECO stage's report on extracted wires,
and sign-off's from the whole runs of the spare tops with their spare
tiles (run 070). Setup is at SS and hold at FF.

==========================  ==========  ==========  ============  ===============
Figure                      Base grade  Run 069     1.2 GHz       Release 1.5
                                                    grade         (1.2 GHz)
==========================  ==========  ==========  ============  ===============
Setup slack, flow           +31.8 ps    +32.1 ps    +22.6 ps      +22.1 ps
Hold slack, flow            +13.0 ps    +16.2 ps    +14.4 ps      +15.1 ps
Setup slack, sign-off       +37.4 ps    +33.5 ps    +22.5 ps      +23.6 ps
Hold slack, sign-off        +15.7 ps    +16.2 ps    +14.2 ps      +15.2 ps
Hold buffers                888         1,031       1,103         1,249
Spare clusters              57          45          48            44
Power, blend workload, TT   86.98 mW    (not run)   97.93 mW      97.32 mW
Static IR drop, top         0.88%       (not run)   1.09%         0.97%
``clk_core`` port skew, SS  35.1 ps     36.0 ps     33.1 ps       37.9 ps
==========================  ==========  ==========  ============  ===============

Placement now holds the buffer or inverter on every switching port's net
from the end of placement repair. On the first build of the mended base
top, repair at global routing removed ``east_ready``'s buffer and left an
OR2 on the port, which sign-off's electrical check failed. The goal of
each spare top on rerouted nets is the count of clusters that its stage
places, one tie net each, which the cover of the registers sets anew for
each layout.

Each grade's spare top and routed top passed whole sign-off runs, and the
project's own checks passed on each grade's spare top with its spare
tile, 6 of 6 (run 070). The bench's cases of the four faults fail with
each mend undone and pass with it (run 068).

1.3 Release run
---------------

The release run of release 1.6, one uninterrupted ``make signoff`` from a
clean checkout with an empty build folder, has not yet been made, so the
release has no commit.

2. Release 1.5
==============

2.1 Changes
-----------

Release 1.5 adds a second speed grade of the design, which runs
``clk_core`` at 833 ps (1.2 GHz) and is named ``g12`` in file names
(specification, section 14). The grade has the function, registers,
ports, outline, pins, floorplan, bump map and power intent of the base
grade, and base layers of its own. Its top RTL is a copy of ``rtl/`` with
release 1.2's SRAM clock gates and a grade patch, which sets ``ID`` to
0x44544311 and ``PMIC_OFF_CYCLES`` to 1,160, so that the PMIC keeps its
response bound of 0.97 us. ``rtl/`` and ``tb/`` are unchanged.

``make GRADE=g12 TARGET``, or ``make g12-TARGET``, builds the grade into
build folders of its own, with the settings of ``flow/grades/g12.mk``,
which are read before the level rules. The stage scripts are the base
grade's. The grade's top closes with the measures of specification
sections 14.4 and 14.5. Every port budget counts from sign-off's mean in
the flow and in sign-off, and hold is repaired only below its margin,
with no padding of the west bus and chain inputs. The top's ECO stage
puts LVT and then SLVT on the logic of failing paths, and the egress's
``east_data`` registers are clocked later.

The grade's four sign-off configurations are given in the following
table (specification, section 14.7). Each includes the grade's limits of
its level.

=========================  ==================================================
Configuration              Layout, and the layout that it is frozen against
=========================  ==================================================
``dtc_tile_g12``           Routed tile, against the base grade's spare tile
``dtc_top_g12``            Routed top, against the base grade's spare top
``dtc_tile_g12_spares``    Spare tile, against the grade's routed tile
``dtc_top_g12_spares``     Spare top, against the grade's routed top
=========================  ==================================================

The release also adds the following:

- The grade's testbenches at 0.833 ns on its RTL before any layout (run
  058), with a late PMIC case on the ``power`` run and its plant at the
  base grade's 1,024 cycles (``make g12-pmic-planted``), which is also the
  bench fault ``pmic_guard_short`` of the grade's top configuration.
- ``make g12-handoff``, which gathers the grade's hand-off from its spare
  top and spare tile into ``build/handoff_g12/``, and ``make
  grade-dropin``, which compares the two grades' abstracts and bump maps
  and fails on any difference. ``make grade-dropin-planted`` shows it
  failing on a pin moved by one M4 track (integration notes, section 11).
- The explanation of the spread between two flow sessions and sign-off on
  release 1.4's spare top (39.0, 43.7 and 45.6 ps), with ``make
  flow-spread`` (run 059).
- A fourth CI lane with the grade's testbenches, the PMIC plant and the
  grade's flow through placement at both levels, with its checks, proof
  and early sign-off.
- At release 1.5, ``make signoff`` runs its release run: both grades
  built, the layout sums, both hand-offs with the drop-in check and its
  plant, the whole runs of the grade's routed tile and top, the whole and
  release runs of its spare tile and spare top, and the own checks and the
  DRC of every window on the grade's spare layouts. ``make signoff-base``
  at that commit runs release 1.4's steps.

2.2 What stays the same
-----------------------

In release 1.5 the base grade is release 1.4 as released. Its stage
settings are those of release 1.4, and release 1.5's release run holds its
layouts to the sums of releases 1.2 and 1.4, byte for byte. Its sign-off
stands from run 057 on those layouts. Its hand-off constraint files,
written again with the changed hand-off script, are byte for byte those of
the release 1.4 hand-off. Releases 1.0 to 1.4 stay buildable from their
commits.

2.3 Results
-----------

The targets of release 1.5 are given in the following table against the
1.2 GHz grade's limits (specification, section 14). Slack, power and the
static drop are those of the whole sign-off runs of run 066 where no other
run is named.

=======================================  =====================  =======================  ========
Figure                                   1.2 GHz limit          Measured                 Run
=======================================  =====================  =======================  ========
Setup / hold slack, routed tile          +15 / +10 ps at least  +25.7 / +13.6 ps         060
Setup / hold slack, routed top           +15 / +10 ps at least  +21.6 / +15.2 ps         066
Setup / hold slack, spare tile           +15 / +10 ps at least  +25.7 / +13.7 ps         066
Setup / hold slack, spare top            +15 / +10 ps at least  +23.6 / +15.2 ps         066
Flat setup / hold, spare top and tiles   +15 / +10 ps at least  +23.6 / +13.6 ps         063
Flow against sign-off, tile              2 ps on the worst 20   0.8 ps at most           060
Flow against sign-off, top               2 ps on the worst 20   4.6 ps (not met)         064
Power, blend workload, TT, tile          8.6 mW at most         7.991 mW                 066
Power, blend workload, TT, routed top /  105 mW at most         97.31 / 97.32 mW         066
spare top
Static IR drop, tile / top               0.4% / 2.0% at most    0.134% / 0.97% (VDD)     060, 066
Update cycles per kilopixel              271 at most            250.58                   066
West-to-east latency                     17 cycles at most      15 cycles                066
Hold buffers, top                        1,300 at most          1,249                    062
SLVT share, spare top / spare tile       35% at most            8.1% / none              063
SRAM input hold, FF                      +10 ps at least        +20.0 ps (``u_sram_2``)  062
Spare cells, of the logic cells          1% at least            tile 1.12%, top 2.08%    063
Register to nearest cluster, tile / top  20 / 25 um at most     17.5 / 20.1 um           063
Start cells moved, removed, resized      none                   0, 0, 0 at both levels   066
Nets rerouted by the spare stages        the tie nets alone     12 and 44 tie nets       066
Ports, pins, pin order, outline          none changed           0 changes                066
against the base grade's spare top
Pins and bumps against the base          none different         2,074, 436 and 42, none  066
grade's hand-off                                                different
Layouts of releases 1.2, 1.4 and 1.5     byte for byte          18 of 18 files           066
=======================================  =====================  =======================  ========

The grade's tile met its limits on its first layout, with the base grade's
settings but for the outline and the cell flavours, and its power rose by
16.1% against 13.2% for the clock alone (run 060). Its clock network rose
from 1.009 to 1.252 mW, its registers from 3.079 to 3.495 mW and its
combinational logic from 2.794 to 3.244 mW (run 065). The top needed the
measures of specification sections 14.4 and 14.5. With the base grade's
settings it ended at -7.6 ps with 3,356 hold buffers. Hold repair below
its margin alone, without the 20 ps padding of the inputs, brought the
buffers to 895, and the later clock of the egress's ``east_data``
registers brought setup to +22.3 ps. An SLVT late buffer and a hold margin
of 13.3 ps then left 1,249 buffers (run 061), 81 of them on the west bus,
which takes 1,508 in the base grade (run 062). The spare stages placed 12
clusters in the tile and 44 at the top, where the base grade's top has 48
(run 063).

The flow agreed with sign-off within 0.8 ps at the tile and within 0.1 ps
on the top's hold paths. It read 7 of the top's 40 worst setup paths of
the two modes 2.5 to 4.6 ps below sign-off, against the 2 ps goal. With
the inputs of a gate timed one at a time, as in run 059's session
``single``, it agreed within 0.7 ps, so the cause is the joint timing of
inputs on one net, and the flow stages were left as they are (run 064).
The top's 97.31 mW on the blend workload is 12.0% above the base grade's
ECO top. It holds eight tiles at 7.991 mW (63.93 mW), the SRAMs' fixed
18.0 mW, 0.77 mW of SRAM leakage and 14.61 mW of top logic, of which the
hold buffers draw 0.080 mW (run 065).

2.4 Release run
---------------

The release run of release 1.5, one uninterrupted ``make signoff`` from a
clean checkout of commit ``033f498`` with an empty build folder, passed 12
of 12 steps in 2 hours 54 minutes (run 071), with the figures of run 066.
Before it, each step had been run alone on a build from an empty build
folder, and every one passed (run 066). The steps were the following:

- the build of every layout of both grades, in 22 minutes, and the layout
  sums, 18 of 18 files, seen to fail on one flipped byte of the grade's
  spare top;
- both hand-offs, with the drop-in check (no difference on 2,074 top pins,
  436 tile pins and 42 bumps) and its plant, which failed on its moved pin;
- SIGNOFF PASS for the grade's routed tile and top in whole runs, and for
  its spare tile and spare top in whole and release runs;
- the own checks on the spare top with the spare tile, 6 of 6 (run 063);
- the DRC check on the 4 and 924 windows of the spare tile and spare top
  that the whole runs did not draw, with 2,211 and 1,104,528 markers, all
  in the 14 stock rules, so every window of both was checked.

An earlier whole run of the grade's top, in a fresh build folder that did
not hold the tile's own run, failed the levels check alone (``dtc_tile: no
run of its own has judged this GDS``). Its power of 33.4 mW left out the
tiles' eight block powers for the same reason, so its record rows were
discarded and the run was repeated after the tile's. Every other check of
that run passed, with +21.6 ps of setup, +15.2 ps of hold and 11 of 11
faults caught, ``pmic_guard_short`` among them (run 066).

2.5 Known limits
----------------

The following limits are known.

- The layout tool counts output budgets from the early clock arrival of
  the reference register, so it reads every output budget of the top 9 to
  53 ps below sign-off at SS, and those of the tile 8 to 27 ps below (run
  059). No setting was found that changes this. The difference is
  pessimistic, and output ports are judged by sign-off.
- The late PMIC case is carried by the ``power`` run
  (``+late_pmic_ns=900``), because sign-off allows at most twelve bench
  runs (run 058). The PMIC model that answers in order serves only that
  case, and the case cuts the request at one point with one pair of PMIC
  times.
- The spare stage's timing step still reads the constraints before the
  parasitics, so its own report counts the port budgets from a register
  chosen on arrivals without wires (run 059). On the grade's top it reads
  +11.9 ps of setup and +9.2 ps of hold, against sign-off's +23.6 and
  +15.2 ps on the same layout (runs 063 and 066). The layout is not
  affected.
- Sign-off counts 168 of the spare tile's 180 cells and 616 of the spare
  top's 660 as added, one a cluster fewer (run 066). The cell left out is
  each cluster's TIEHIx1, whose output drives nothing: a scratch copy of
  the spare tile without its 12 TIEHIx1 cells still counted 168, and one
  without its 12 AO22x1 cells counted 156 (run 063). Release 1.4's counts
  are short in the same way, which was not tested so.
- The grade's ``clk_core`` port skew at the top is 37.9 ps at SS, against
  its limit of 41.65 ps, at the late ``east_data`` registers (run 066).
- The grade's trees are longer than the plan's 210 and 530 ps, at 245.8 ps
  in the tile and 584.8 ps at the top's port registers at SS, and were not
  shortened (run 063).
- The grade's flow still times the inputs of a gate that one net drives as
  switching together, where sign-off times them one at a time. On release
  1.4's spare top this read single paths up to 8.9 ps below sign-off (run
  059).
- The flow was compared with sign-off in the functional mode alone on
  release 1.4's spare top, and the shift mode was not compared (run 059).
- The grade's flow reads 7 of the top's 40 worst setup paths 2.5 to 4.6
  ps below sign-off, against the 2 ps goal, because of the joint timing of
  inputs above (run 064). The difference is pessimistic.
- The first whole run of the grade's routed tile failed its faults check,
  because the clean run of the tile's scan shift failed. The second run
  overwrote its log, so the cause was not read, and the clean run passed
  in the second run on the same layout (run 060).
- At global route a session that reads the constraints after the last
  estimate times the grade's top up to 5.3 ps below the stage's own
  report. Whether the reference register moves was not traced (run 061).
- The hold slack of the grade's top without its buffers comes from an
  edited netlist on the routed wires, not from a layout built without
  them, and the shift mode and TT were not timed for it (run 062).

3. Release 1.4
==============

3.1 Changes
-----------

Release 1.4 adds spare cells to both levels and makes the top's first metal
revision with them, so that a logic fix after the base layers are made
needs new metal masks alone. The RTL, the constraints and the flows of the
earlier stages are those of release 1.2, and neither level is rebuilt.

Each level gets a spare cell stage on its routed database, an ECO under the
rule of specification section 9.3 (runs 054 and 055). The tile's stage
places 12 clusters of 15 cells on a 3 x 4 grid of its final layout, and
the top's places 48 clusters, from a greedy cover of its registers, on the
SRAM clock gate ECO. No start cell is moved, removed or resized, and only
the new tie nets are routed. The tile's views are written again from the
spare tile, which the spare top reads and merges. Specification section
12.4 gives the cluster, the rules and their derivation.

Metal revision 02 (run 056) makes ``ID`` read 0x44544302 on the spare top.
It joins the XOR2 and OR2 of one cluster near the AHB registers to the
read paths of ``ID[0]`` and ``ID[1]`` and to the word-0 decode, in metal
and vias alone, and reroutes 6 nets. ``ID[7:0]`` is now the metal revision
(specification, section 12.5). The hand-off is gathered from revision 02
with the spare tile, and holds a spare map of each level.

The project's DRC check (``make drc-rest``) runs the sign-off's deck on
every window that the sign-off's draws leave out, and allows only markers
of the rules that the sign-off's passing drc runs list as stock. On
release 1.3's layouts it brought the checked windows to every window of
both dies (run 053). The release run now also holds the spare tile and the
spare top to release 1.4's layout sums (``runs/layouts_1.4.sha256``), and
signs off both spare levels and revision 02.

The structure check of sign-off flags neither open spare outputs nor tied
inputs, so neither spare configuration lists them as allowed, and an
entry that allows them fails as matching no finding (run 054).

3.2 Results
-----------

The targets of release 1.4 are given in the following table against the
measured figures. Slack and power are those of the release run's whole
sign-off runs (run 057).

==========================================  ==================  ===================================  ==========
Figure                                      1.4 target          Measured                             Run
==========================================  ==================  ===================================  ==========
Spare cells, of the logic cells             1% at least         tile 1.19%, top 2.22%                054, 055
Register to nearest cluster, tile / top     20 / 25 um at most  17.4 / 19.9 um                       054, 055
Clusters within 25 um of ``dtc_ahb_regs``   2 at least          3 at its median point, and 2 at the  055
                                                                ``ahb_hrdata`` cells
Start cells moved, removed, resized         none                0, 0, 0 at both levels               057
Nets rerouted by the spare stages           the tie nets alone  12 and 48 tie nets, 0 start nets     057
Setup slack, spare tile / top / rev. 02     +20 ps at least     +30.6 / +45.6 / +45.4 ps             057
Hold slack, spare tile / top / rev. 02      +10 ps at least     +14.9 / +12.9 / +12.9 ps             057
Top power, blend workload, TT               90 mW at most       86.9 mW, spare top and rev. 02       057
Revision 02, nets rerouted                  20 at most          6                                    057
Revision 02, cells added, removed, moved,   none                0                                    057
resized
``ID`` on revision 02                       0x44544302          0x44544302 in the bench and the      057
                                                                gate simulation
DRC windows checked, top / tile             every window        1,156 of 1,156 / 40 of 40 on every   053, 057
                                                                released layout
Layouts of releases 1.2 and 1.4             byte for byte       10 of 10 files                       057
==========================================  ==================  ===================================  ==========

3.3 Release run
---------------

``make signoff`` on a clean checkout of ``bb77c3e`` with an empty build
folder passed every step in 156 minutes on 12 sign-off jobs (run 057):
the build, the layout sums, SIGNOFF PASS for the spare tile (29 checks),
the spare top (31) and revision 02 (32) in whole and release runs, the own
checks on the spare top and on revision 02 (6 of 6 each), and the DRC
check on the windows of the three layouts that the whole runs did not
draw, with no marker outside the 13 stock rules. A first attempt at
``3780533`` failed on one of revision 02's faults and on two own-check runs
sharing one folder, and both were fixed before the run (run 057).

4. Release 1.3
==============

4.1 Changes
-----------

Release 1.3 is commit ``083770f`` (run 052). It changes only the
testbenches and their documents. The RTL, the RTL patch of the ECO, the
constraints, the flow and the layouts are those of release 1.2, and the
release run held each DEF and GDS to release 1.2's, byte for byte (``make
layout-sums``).

The top testbench now applies each reset alone in mid-traffic where the
design allows it, with an access in the first cycle after it ends and the
earliest SRAM access after it, and the specification says why the other
cases cannot occur (section 2.5). It also checks the signature words that
the compare writes (section 5.1). The tile testbench stalls the blend with
either delay-line bank next and has a tile reset run. The ECO's patch of
the testbench ends a run with a failing status on an SRAM clock edge
without an access, and holds ``test_mode`` at 1 through a BIST run, so
that the check's test-mode exemption is used (runs 050 and 051).

The following were closed in this release:

- Every survivor of both levels' draws is answered (runs 050 and 051). The
  tile's bank enable survivor and the top's signature bit survivor are
  caught, and the other six are shown equivalent at their level's ports,
  each with its reason and section of the specification. Two of them fail
  the project's own off-window checks and one the tile testbench when
  applied by hand.
- DR-15 of the release 1.2 review. ``resets_core`` cuts a BIST run with a
  core reset, and the run held through the reset makes the first SRAM
  access at the earliest edge that the wake allows (specification, section
  2.5), on the RTL and on the ECO's patched RTL.
- The ECO's SRAM clock check ends a run with a failing status, and its
  test-mode exemption is used by the ``bist`` run of the ECO's bench. The
  planted fault ``sram_test_mode_untold`` and ``make eco-planted-check`` in
  CI show the check failing (run 051).
- A record of the top's 2,526 hold buffers by interface, with their hold
  slack without them, the clock arrivals at each end and what in the clock
  plan makes them necessary (run 049). Nothing was changed.

4.2 Results
-----------

The targets of release 1.3 are given in the following table against
release 1.2. The mutant figures are caught against drawn, by the
sign-off's own draw of each level with its own bench.

==========================================  ==================================  ==========================  ==================
Figure                                      1.3 target                          1.3 (run 052)               1.2 (run 048)
==========================================  ==================================  ==========================  ==================
Mutants, top, all / control                 26 / 14 at least, every survivor    28 / 17                     27 / 17
                                            killed or shown equivalent
Mutants, ECO, all / control                 the same                            28 / 17                     27 / 17
Mutants, tile, all / control                the same                            30 / 19                     29 / 19
Survivors                                   none unanswered                     top 8, 14, 91, 105, 110     top 8, 13, 14, 91,
                                                                                and tile 103, each shown    105, 110, tile 24
                                                                                equivalent (runs 050,       and 103
                                                                                051)
Resets with their three runs                every reset                         5 of 5, each run or the     not tabulated
                                                                                reason why none can exist
First SRAM access after a core reset        stated and asserted                 edge 16 from the first      not tested
                                                                                edge sampling
                                                                                ``pmic_sw_ack`` high
Coverage, top, lines / branches             90% / 90%                           99.82% / 99.57%             99.82% / 99.57%
Coverage, tile, lines / branches            90% / 90%                           100% / 100%                 100% / 100%
CI on a clean clone                         20 minutes at most                  12 minutes (``663b8b0``)    12 minutes
Layouts                                     those of release 1.2                byte for byte
==========================================  ==================================  ==========================  ==================

The resets and the runs that apply them are given in the following table,
in short. Specification section 2.5 gives each in full.

=========================  ==========================  ==========================  ==========================
Reset                      Alone in mid-traffic        Access in the first cycle   Earliest SRAM access
                                                       after it                    after it
=========================  ==========================  ==========================  ==========================
``rst_core_n``             ``resets_core``: mid-hash,  ``resets_core``: STATUS     ``resets_core``: BIST
                           mid-blend, mid-BIST         read                        write at edge 16
``rst_fab_n``              ``resets_fab``: during a    ``resets_fab``:             none, the SRAM control is
                           frame                       IRQ_ENABLE write            on ``clk_core``
Tile ``rst_n``             tile testbench ``resets``;  tile testbench ``resets``;  none, the tiles hold no
                           not alone at the top        ``power`` at the top        SRAM control
VDD_SW drop and wake       none, a sleep is taken      ``power``: hash request at  none, SRAMs and their
                           only while idle             edge 16                     control on VDD
Sequencer restart          only with a core reset      ``resets_core``: hash       ``resets_core``: edge 16
                           (``power``,                 request at edge 16
                           ``resets_core``)
=========================  ==========================  ==========================  ==========================

4.3 Release run
---------------

``make signoff`` on a clean checkout of ``083770f`` with an empty build
folder passed all nine steps in one uninterrupted run of 120 minutes on 12
sign-off jobs (run 052): the build, the layout sums, the whole runs of the
tile, release 1.1's top and the ECO, the own checks on the ECO's layout,
and the release runs of the tile, release 1.1's top and the ECO, with
SIGNOFF PASS in each of the six sign-off runs. Later commits change only
documents, run records and the open items.

5. Release 1.2
==============

5.1 Changes
-----------

Release 1.2 is commit ``5a4a87d`` (runs 047 and 048). It gates the clock of
each of the six SRAMs with the macro's own enable, so that no clock edge
reaches an idle macro (specification, section 9.3). The change is a
functional ECO on the routed top of release 1.1. Release 1.1's RTL,
constraints and flow stay as they were, ``make`` rebuilds that top from
them, and the ECO stage (``flow/dtc_top_eco/``) replaces each macro's own
clock buffer ``sram_clock_N`` by a clock gate on its site, routes the
touched nets and repairs only what misses. The RTL change and the two test
changes stand as patches in ``eco/`` that make applies to a copy of
``rtl/`` and ``tb/`` in the build folder, which the ECO's sign-off
configuration (``signoff/dtc_top_eco.toml``) reads. In the first test
change an armed SRAM upset lands in the stored word at arming, and in the
second, under a define that only the ECO's configuration sets, the SRAM
model fails a functional run on any clock edge while the macro is not
enabled. The change came from
the power report of release 1.1 (runs 043 and 046). The tile is unchanged.

The following were closed in this release:

- The SRAM clock gates as a functional ECO on release 1.1's routed top
  (runs 046 and 047): six gates in place of the six SRAM clock buffers, no
  other cell moved or removed, 19 nets routed again, nothing for the repair
  to do, and the macros' clock arrivals within 2.6 ps of release 1.1's at
  SS and FF. The sign-off's equiv and rtl checks prove the ECO's netlist
  against the synthesized patched copy and against the patched RTL, and its
  frozen check holds it to release 1.1's database. A gate planted with its
  enable stuck at 1 fails the ECO's bench.
- The project's own checks on the ECO's layout (run 047): clamps, scan
  shift through all 40 top chains and every tile chain, four-state
  simulation, tiles-off simulation, flat timing and level figures. Each
  check fails on a bad input that the sign-off's faults check plants in a
  copy of the build (runs 037, 039 and 047).
- The top's static drop on VDD, which rose from 1.07% to 1.25% at release
  1.1 while its power fell. The worst point moved to a 4.7 um rail stub at
  a row's west end beside the east SRAM column, where release 1.1's tree
  put a band clock buffer (run 045). Release 1.2 reads 1.04% at the same
  point, with the SRAMs' clock power gone.
- The tile and release 1.1's top signed off again from an empty build
  folder (run 048).

5.2 Results
-----------

The targets of release 1.2 are given in the following table against
release 1.1. Power is the sign-off's at TT on the blend workload, with the
tiles, and slack is the sign-off's own. The frozen figures are those of the
sign-off's frozen check against release 1.1's routed database as rebuilt.

=========================================  ==============================  =========================  ==================
Figure                                     1.2 target                      1.2 (run 047)              1.1 (run 043)
=========================================  ==============================  =========================  ==================
Top power, blend workload, tiles included  90 mW at most                   86.9 mW                    104.1 mW
SRAM macro power, blend workload           each macro's clock idle         0.77 mW, clocks at 0       17.9 mW, clocks at
                                           through the window              transitions/s              2,121 M/s
Cells added by the ECO                     100 at most                     6
Start cells moved or removed               none but the six                the six ``sram_clock_N``
                                           ``sram_clock_N``                removed, none moved
Nets rerouted                              100 at most                     19
Macro clock arrival, each macro, SS / FF   within 5 ps of release 1.1's    +2.2 / -2.6 ps at most
Setup at sign-off, SS, top                 +20 ps at least                 +45.7 ps                   +46.1 ps
Hold at sign-off, FF, top                  +10 ps at least                 +12.9 ps                   +12.9 ps
Flat setup / hold (project's check)        +10 ps at least each            +30.6 / +12.9 ps           +30.6 / +12.9 ps
Clock-gating setup of the six gates, SS    met, worst slack listed         +179.8 ps (``u_sram_3``)
=========================================  ==============================  =========================  ==================

Every target is met. The macro clock arrivals and the gates' setup come
from ``make eco-clock-table`` (run 046), one corner a session on each
layout's extraction, and the table is in run 046. The six macros keep their
leakage, and sign-off still adds the limits' fixed 3 mW for each macro (18
mW of the 86.9). Two of the gates are SLVT cells, the only SLVT logic cells
of the top, since no LVT gate brought the clock of the two macros that
BUFx12f drove within the 5 ps. The ECO's fill put ten SLVT fill and decap
cells in the row between them.

5.3 Release run
---------------

The layouts of releases 1.2 and 1.3 were built from an empty build folder
and signed off in run 047. The tile's whole run gave SIGNOFF PASS. The
ECO's whole run passed every check but faults, whose two scan chain faults
failed on the clean copy because the scan check looked for the chains in
the ECO's own build folder. With that mended, the faults check alone
passed 9 of 9. The own checks passed on the ECO's layout (6 of 6).

``make signoff`` on a clean checkout of ``5a4a87d`` with an empty build
folder then passed all seven steps in one uninterrupted run of 114 minutes
on 8 jobs beside DRC draws (run 048): the whole runs of the tile, release
1.1's top and the ECO, with SIGNOFF PASS at each and their figures within
2% of the record, the own checks on the ECO's layout, and the release runs
of the tile and the ECO, with SIGNOFF PASS at each. Its layouts were those
of run 047, byte for byte. The commits after it and before release 1.3
changed only documents, run records, the open items and the DRC window
scripts and their target.

6. Release 1.1
==============

6.1 Changes
-----------

Release 1.1 is commit ``b4d2b22`` (runs 043 and 044), and its routed top is
what ``make top-final`` builds at any later commit. It takes back the power
and area that release 1.0's margins spent, on a flow whose timing agrees
with sign-off. Each routed stage now extracts its layout as sign-off does,
and the repair margins follow from a comparison of the two (specification,
section 13.5).

The RTL was frozen at commit ``4c1a7dc``. Three changes followed, each with
its reason from a sign-off report: a lane register stage in front of the
egress skid buffer, which took the worst setup path off the tile outputs
that cross the die (run 035), and, from the power report of release 1.0,
operand isolation of the tile's CRC inputs and the tile's blend delay lines
in two banks clocked in turn (run 042). ``rtl/`` is release 1.1's RTL. The
outline is frozen with the RTL, and the sign-off holds both die areas to
it.

The following were closed in this release:

- The top's clock distribution: a spine from the clock pin to a root at
  the column's middle, a tap level with each tile, and the tree builder
  only below the taps, with a tree of its own for ``clk_fab`` (run 033).
  The top's port registers and the tiles' arrive together at SS (run 041).
- Extraction as sign-off's at every routed stage. The flow's slack is
  within 0.3 ps of sign-off's on the top's 20 worst paths of each kind on
  release 1.0's layout (it was up to 31 ps optimistic), and within -8.7 to
  +0.2 ps on release 1.1's (runs 040 and 043, ``make top-agreement`` and
  ``tile-agreement``).
- Repair margins derived from that agreement (specification, section
  13.5). The ECO stage of each level repairs only what misses. At release
  1.1 the top's added no cell and the tile's 183 hold buffers (runs 041 and
  043).
- Power by group and the top's clock, register and hold buffer activity
  from the sign-off's reports (``scripts/power_groups.py``,
  ``scripts/power_activity.py``, ``runs/power/``).
- DRC of the tile: the deck ran on all 40 of its windows in two draws (run
  043).

6.2 Results
-----------

The targets of release 1.1 are given in the following table against
release 1.0. Power is the sign-off's at TT on the blend workload, and slack
is the sign-off's own.

=========================================  =================  ================  ================
Figure                                     1.1 target         1.1 (run 043)     1.0 (run 039)
=========================================  =================  ================  ================
Tile power, blend workload                 7.2 mW at most     6.88 mW           8.87 mW
Top power, blend workload, tiles included  108 mW at most     104.1 mW          121.4 mW
Cells that the top's ECO stage adds        1,500 at most      0                 7,254
Top cell area                              5,300 um2 at most  4,400.3 um2       5,796.2 um2
Setup at sign-off, SS, top / tile          +20 ps at least    +46.1 / +30.6 ps  +23.1 / +36.9 ps
Hold at sign-off, FF, top / tile           +10 ps at least    +12.9 / +14.9 ps  +27.3 / +13.3 ps
Flat setup / hold (project's check)        +10 ps at least    +30.6 / +12.9 ps  +23.1 / +13.6 ps
Synthesized cells, tile                    12,942 at most     12,282            12,326
DRC windows checked, top / tile            95% / 40 of 40     67.3% / 40 of 40  37.3% / 36 of 40
=========================================  =================  ================  ================

Every target but the DRC coverage of the top is met. The sign-off's DRC
check draws a fifth of the top's windows, weighted by their signal wires,
so the windows over the tiles and the SRAMs and the sparse rows come up
rarely. Ten draws of release 1.1's top covered 778 of its 1,156 windows
(67.3%), each draw taking 25 to 50 minutes on 3 or 4 jobs, and the tenth
added only 37 (run 043). The item stays in ``signoff/pending``.

6.3 Release run
---------------

The layouts of release 1.1 were built from an empty build folder and signed
off in run 043: SIGNOFF PASS in the whole sign-off of the tile (28 checks)
and of the top (30 checks), and the project's own checks passed (6 of 6).
``make signoff`` on a clean checkout of ``b4d2b22``, with an empty build
folder, then passed all six steps in one uninterrupted run of 87 minutes on
8 sign-off jobs, beside the CI run of the same commit and DRC draws (run
044): both whole runs, their figures within 2% of run 043's record, the own
checks, and both release runs, with SIGNOFF PASS at each level. Its layouts
were those of run 043, byte for byte. CI took 12 minutes on a clean clone
of ``b4d2b22``.

7. Release 1.0
==============

7.1 Changes
-----------

Release 1.0 is commit ``ddceaf8`` (run 039), the first release of both
levels from RTL to GDS with their views. Its flow, at ``bec62db``, was built
again from an empty build folder at the start of run 040 and gave the same
ECO table.

The following were closed in this release:

- Specification, interface specification, integration notes and the design
  review table (``doc/``).
- Reference model with self-tests, and the expected results of every
  testbench case (``model/``, ``tests/cases/``).
- The RTL at full size, with ``RECT_SLOTS`` set to 4, and the UPF.
- The top testbench (twelve runs, with SRAM faults, parity upsets, BIST
  failures and per-frame SRAM access counts) and the tile testbench (four
  runs, one of them a sustained blend workload), all passing on the RTL
  and, in the sign-off's gate simulation, on both levels' netlists.
- Constraints by mode for both levels, with every exception's reason in the
  specification (section 13.4).
- The project's own checks on the final layouts: clamps, scan shift through
  all 40 top chains and every tile chain, four-state simulation, tiles-off
  simulation, flat timing and level figures. ``signoff/pending`` lists
  their figures under keys without a colon. Each check fails on a bad input
  that the sign-off's faults check plants in a copy of the build (runs 037
  and 039).
- CI on a clean clone: model, bench, coverage and mutants of both levels,
  the tile through placement with its checks, proof and early sign-off, and
  the top routed with the clamp, scan, four-state, tiles-off and level
  checks. It took 13 minutes on a clean clone of ``ddceaf8``, beside a
  sign-off run on 8 jobs.

7.2 Results
-----------

The targets of the requirements are given against the measured results of
release 1.0 in the following table.

===================================  ===================  ======================  ==========
Target                               Limit                Measured                Run
===================================  ===================  ======================  ==========
Core clock (``clk_core``)            943 ps               943 ps applied          all runs
Fabric clock (``clk_fab``)           1,876 ps             1,876 ps applied        all runs
Scan shift clock                     5,000 ps             5,000 ps applied        all runs
Top setup / hold slack, sign-off     0 at least           +23.1 / +27.3 ps        039
Tile setup / hold slack, sign-off    0 at least           +36.9 / +13.3 ps        039
Flat setup / hold, top and tiles     0 at least           +23.1 / +13.6 ps        039
Port skew, ``clk_core``, top         47.2 ps at most      21.7 ps (SS)            039
Update cycles per kilopixel          287 at most          250.58                  039
West-to-east latency                 17 cycles at most    15 cycles               039
Tile starting utilization            58%                  57.98%                  002
Tile outline                         1.5:1                49.572 x 74.520 um      002
Die area, tile / top                 3,695 / 110,050 um2  3,694.1 / 110,048 um2   039
Channels between tiles               10 um at most        9.72 um                 039
Static IR drop, top share            2.0% at most         1.07% (VDD)             039
Static IR drop, tile share           0.4% at most         0.117%                  039
SLVT share                           35% at most          0%                      039
Coverage, top, lines / branches      90% / 90%            99.81% / 99.56%         039
Coverage, tile, lines / branches     90% / 90%            100% / 100%             039
Mutants, top, all / control          26 / 14 of 30 / 20   26 / 17                 039
Mutants, tile, all / control         26 / 14 of 30 / 20   30 / 19                 039
Power, blend workload, TT            (none)               121.4 mW top,           039
                                                          8.87 mW a tile
Instances without fill               about 216,000 plan   166,985 (8 x 14,470     039
                                                          and 51,225)
===================================  ===================  ======================  ==========

DRC was sampled. The sign-off deck ran on 232 of the top's 1,156 windows in
the whole run, and two more draws of the same GDS covered 431 windows
together (37.3%). The tile's deck ran on 36 of its 40 windows.

7.3 Release run
---------------

``make signoff`` on a clean checkout of commit ``e7b073e`` with an empty
build folder built both levels to GDS through their ECO stages, gave
SIGNOFF PASS in the whole sign-off of the tile and of the top, and passed
the project's own checks (run 039). The release runs then passed in the
same build, the tile's at ``ed597ef`` and the top's at ``ddceaf8``, after
fixes to the release step of ``make signoff`` and to a planted fault. On 8
sign-off jobs the steps took 89 minutes by run 039's table of times,
leaving out the top's first release run, which failed. The commits between ``e7b073e`` and
``ddceaf8`` change no stage of the flow, so the layouts are those of the
clean build.
