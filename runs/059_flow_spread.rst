=========================================================
Run 059: flow against sign-off timing on the spare top
=========================================================

Release 1.4's spare top (``dtc_top_spares/7_1_spares``, DEF sha256
857126d7...c5e83 as in ``runs/layouts_1.4.sha256``) was read at three
setup figures at SS. The spare stage's own timing step read 39.0 ps, the
start figures of metal revision 02's stage read 43.7 ps on the same
layout, and sign-off read +45.6 ps (run 057). The 1.2 GHz grade closes
with a setup margin of +15 ps, and its flow must agree with sign-off
within 2 ps on the worst 20 paths of each mode and level, so the spread
was traced before the grade's closure.

The stage logs and reports of the project's build were read first
(``dtc_top_spares/logs/7_1_spares_timing_*.log``,
``dtc_top_metal/logs/7_2_metal_02_revision.log`` and their reports).
They give the figures but no path, so each session was timed again by
``make flow-spread`` (``scripts/flow_spread.tcl``, commit ``758e192``) on
that build's database, DEF, extraction and tile views, on 3 threads, with
the outputs in this worktree's build folder. One sign-off run of the
timing groups was made on the same DEF::

    signoff run signoff/dtc_top_spares.toml --only timing --out build/signoff/spread_timing -j 3
    PASS  slack        36 of 36 items passed, 148 s
    figures: period_ns=0.943 setup_slack_ns=0.045634 hold_slack_ns=0.01294 ...
    SIGNOFF PARTIAL dtc_top_spares (not signed off): 8 passed; not run: lock, design, ...

It read the release run's +45.634 ps, and its parasitics equal the
stage's ``7_1_spares.spef`` but for the date line. The sessions of the
table in section 6 came from::

    make flow-spread SPREAD_LAYOUT=/var/cache/oamaru-build/dtc_top_spares/7_1_spares \
        SPREAD_TILE=/var/cache/oamaru-build/dtc_tile_spares SPREAD_RUN=build/signoff/spread_timing

1. Readings
===========

The three readings and their worst paths are given in the following
table. Every one of the five worst setup paths at SS starts at
``east_ready`` and ends at an egress register, so each is a port budget
path of the east interface (430 ps).

===============================  ===========  ===========================  =================================
Reading                          Setup, SS    Worst endpoint               Next four (ps)
===============================  ===========  ===========================  =================================
Spare stage, timing step         39.0 ps      ``east_data[160]``           39.3, 40.5, 40.6, 41.4
Revision 02, start figures       43.7 ps      ``east_data[160]``           44.1, 45.3, 45.3, 46.1
Sign-off, functional mode        45.6 ps      ``east_data[146]``           46.5, 47.6, 48.4, 48.7
===============================  ===========  ===========================  =================================

Hold read 36.0 ps at SS and 12.9 ps at FF in all three. FF setup read
224.5, 230.5 and 230.7 ps.

2. The two flow sessions
========================

The settings of the two sessions and of sign-off are given in the
following table, from the make rules, the scripts and the logs.

=========================  ============================  ============================  ==========================
Setting                    Spare stage timing step       Revision 02 start             Sign-off
=========================  ============================  ============================  ==========================
Timer                      the layout tool               the layout tool               OpenSTA in OpenROAD
Layout                     ``7_1_spares.odb``            ``7_1_spares.odb``            ``7_1_spares.def``
Tile views                 spare tile's SS and FF        spare tile's SS and FF        spare tile's SS, TT, FF
Parasitics                 ``7_1_spares.spef``, per      ``7_1_spares.spef``, per      its own extraction, the
                           corner                        corner                        same file but for the date
Corners                    SS and FF together            SS and FF together            one session each
Constraints                read before the parasitics    read after the parasitics     read after the parasitics
Test ports                 ``scan_en``, ``test_mode``    ``scan_en``, ``test_mode``    held by the SDC
                           free                          free
Clocks                     propagated, explicitly        propagated by sign-off's      propagated
                                                         ``sdc.tcl``
Derates, driving cell      from ``dtc_top.func.sdc``     from ``dtc_top.func.sdc``     from ``dtc_top.func.sdc``
Inputs on one signal       timed as switching together   timed as switching together   timed one at a time
=========================  ============================  ============================  ==========================

The spare stage's step (``flow/common/spares.tcl``, step ``timing``)
loads the top through ``flow/dtc_top/corners.tcl``, reads the
constraints, sets every clock propagated and then reads the SPEF into
each corner. Revision 02's script (``flow/dtc_top_metal/revision.tcl``)
reads the SPEF first and the constraints after it. Everything else is
the same file or setting. The stage's timing of its start
(``6_1_sram_gates`` on the routed tile's views) also read 39.0 ps.

3. Reference pins of the port budgets
=====================================

The constraints count every port budget from the register that
``at_mean_arrival`` takes as nearest the mean clock arrival, and that
choice is made while the SDC is read. The spare stage reads it before
any wire is annotated, so the register is chosen on clock arrivals
without wires. Once the SPEF is in, that register's clock arrives
5.8 ps after the mean at SS. The session's lines on ``clk_core``::

    stage     chosen  u_bist.read_data[67]$_DFFE_PP_/CLK      SS 310.9 (mean 310.9, -0.0), FF 183.5 (mean 183.4, +0.2)
    stage     kept    u_bist.read_data[67]$_DFFE_PP_/CLK      SS 535.8 (mean 530.0, +5.8), FF 351.3 (mean 345.1, +6.2)
    revision  chosen  u_compare.read_data[174]$_DFFE_PP_/CLK  SS 530.0 (mean 530.0, +0.0), FF 345.1 (mean 345.1, -0.1)

The late arrival at the reference pin starts every input budget, so the
``east_ready`` paths launch 4.7 ps later in the stage's session::

    stage:     571.6661 ^ u_bist.read_data[67]$_DFFE_PP_/CLK       slack 39.0074
    revision:  566.9466 ^ u_compare.read_data[174]$_DFFE_PP_/CLK   slack 43.7269
    sign-off:  566.9333 ^ u_egress.header_entry[1][0]$_DFFE_PP_/CLK, the open timer's copy of its session

That is the whole difference between 39.0 and 43.7 ps. Reading the
constraints a second time after the SPEF (session ``stage_again``) gave
43.7 ps, as revision 02 did. The clock gets the same pins in the layout
tool's branch of sign-off's ``sdc.tcl`` and in the open timer's.

4. Inputs that carry one signal
===============================

The layout tool times the inputs of a gate that are driven by one net as
switching together and adds their joint delay to the arc. OpenSTA, which
sign-off runs, times each input alone. The worst path of the flow's
sessions passes ``_30677_``, an ``AO332x1_ASAP7_75t_L`` whose ``A1`` and
``B1`` are both on ``net7044``. Each arc is given with its input wire,
as sign-off's report counts it, in the following table, in ps at SS on the
same input slew of 114.6 ps.

=================================  ========  ===================  ========
Stage on ``east_data[160]``        Flow      Flow, one at a time  Sign-off
=================================  ========  ===================  ========
``_30677_`` A1 to Y                67.1      62.7                 62.7
Output slew of ``_30677_``         30.2      29.2                 29.2
``hold12418`` A to Y               32.7      32.4                 32.3
Slack                              43.7      48.5                 48.4
=================================  ========  ===================  ========

The layout tool's own report of the arc gives 4.2 ps of joint delay on
top of the table's 58.7 ps. Its setting for this stands in
``tools/single_inputs_hook.tcl``, which ``make flow-spread`` sources for
the sessions marked "one by one". With it the flow's worst path became
sign-off's, ``east_data[146]`` at 45.6 ps, which carries no such gate
(45.3 ps in the flow before, 0.4 ps under sign-off). So the step from
43.7 to 45.6 ps is the change of worst path. Of the worst 20 paths, the
three ``columns_last`` paths moved by 8.9 ps (run 043 found -8.7 ps on
them), ``east_data[160]``, ``[151]`` and ``[231]`` by 4.8 to 4.9 ps, and
the rest by 1.7 ps or less.

5. Settings that made no difference
===================================

The following were varied one at a time on the spare top (section 6), in
ps of setup at SS.

* Parasitics: sign-off's own extraction equals the stage's SPEF but for
  the date line, on this layout and on the SRAM gate ECO's (run 047's
  sign-off folder), so no difference comes from the wires.
* Tile views: the stage with the routed tile's views in place of the
  spare tile's read 39.0 again, with the same 20 path differences
  (``SPREAD_TILE`` pointed at ``dtc_tile``). The worst paths lie in the
  top alone.
* Test ports: holding ``scan_en`` and ``test_mode`` as sign-off does
  moved no figure (``revision_held``).
* Corners together or alone: SS alone read 0.1 ps lower in the layout
  tool (``revision_ss``, ``single_ss``), because the reference register
  is ranked over the corners of the session and another one was taken.
  The open timer gave 45.8 with both corners and 45.6 with SS alone.
* Timer: with inputs one at a time and the constraints after the
  parasitics, the layout tool and the open timer differ by 0.2 ps or
  less on the worst 20 setup paths.

Derates, the driving cell and the clock settings come from the one SDC in
every session, and no session sets a clock latency.

6. Sessions against sign-off
============================

The sessions of ``make flow-spread`` are given in the following table
(``build/spread/spread.rst``, written by ``scripts/spread_table.py``).
Each difference is the flow's slack less sign-off's, in ps, on sign-off's
20 worst setup paths at SS and 20 worst hold paths at FF of the functional
mode, and at every output port, as minimum, mean and maximum. The first
three rows are the stage as it ran, the revision as it ran and sign-off's
session in the open timer.

=============  ======  ===========  =======  =====  ==========  ======  ===================  ===========  ====================  ====================
Session        Timer   SDC          Corners  Test   Inputs      WNS SS  Setup diff           Hold diff    Output setup diff     Output hold diff
=============  ======  ===========  =======  =====  ==========  ======  ===================  ===========  ====================  ====================
stage          layout  before       SS, FF   free   together    39.0    -13.5 / -7.0 / -4.5  0.0          -45.9 / -32.7 / -1.5  -38.2 / -28.6 / +0.5
revision       layout  after        SS, FF   free   together    43.7    -8.8 / -2.3 / +0.2   0.0          -52.9 / -38.6 / -9.1  -32.2 / -23.2 / -0.2
open_ss        open    after        SS       held   one by one  45.6    0.0                  not timed    0.0                   not timed
stage_again    layout  before, and  SS, FF   free   together    43.7    -8.8 / -2.3 / +0.2   0.0          -52.9 / -38.6 / -9.1  -32.2 / -23.2 / -0.2
                       again after
revision_held  layout  after        SS, FF   held   together    43.7    -8.8 / -2.5 / +0.2   0.0          -52.9 / -38.6 / -9.1  -32.2 / -23.2 / -0.2
revision_ss    layout  after        SS       free   together    43.6    -8.9 / -2.4 / +0.0   not timed    -53.2 / -38.8 / -9.3  not timed
single_stage   layout  before       SS, FF   free   one by one  40.9    -4.7 / -4.6 / -4.5   0.0          -45.9 / -32.6 / -1.5  -38.2 / -28.6 / +0.5
single         layout  after        SS, FF   free   one by one  45.6    -0.0 / +0.1 / +0.2   0.0          -52.9 / -38.6 / -9.1  -32.2 / -23.1 / -0.2
single_ss      layout  after        SS       held   one by one  45.5    -0.2 / -0.1 / +0.0   not timed    -53.2 / -38.8 / -9.3  not timed
open           open    after        SS, FF   free   one by one  45.8    +0.2 / +0.2 / +0.2   0.0          -0.2 / -0.1 / +0.2    +0.1 / +0.1 / +0.1
=============  ======  ===========  =======  =====  ==========  ======  ===================  ===========  ====================  ====================

The two causes add up: the reference pin costs 4.7 ps on every port path
with either timing of the inputs, and the joint inputs cost up to 8.8 ps
on the paths through such gates. With both removed (``single``), the
flow agrees with sign-off within 0.2 ps on the worst 20 setup and hold
paths. The 20 worst hold paths are all scan hops between top registers,
and every session agrees on them.

7. Output ports
===============

The table shows a third difference, which none of the three readings
contains: the layout tool reads every output budget of the top 9 to
53 ps below sign-off at SS, and hold at the outputs up to 32 ps below.
The worst output setup in sign-off is ``west_req_x0[7]`` at 120.4 ps,
which the flow reads at 105.1 ps. The worst output hold is
``east_data[65]``, 56.9 ps in sign-off and 31.5 ps in the flow. The open
timer agrees with sign-off within 0.2 ps there, so the timer is the
cause.

The path to the spare tile's ``sig_data[143]`` shows how. Both timers
give the reference register the same clock arrival at SS, 192.3 ps early
and 229.5 ps late (``report_arrival`` in a scratch session of each). The
layout tool counts the output requirement from the early arrival, with a
reconvergence credit, and sign-off from the late one::

    layout tool:  1135.2760 ^ u_blend.g_layer[2].u_over.product[43]$_SDFF_PP0_/CLK
                    10.8314 1118.1074   clock reconvergence pessimism
                  -566.0000  552.1074   output external delay          slack 133.6723
    open timer:   1172.6083 ^ u_blend.g_layer[5].u_over.dest_out[28]$_SDFF_PP0_/CLK
                     0.0000 1144.6082   clock reconvergence pessimism
                  -566.0000  578.6082   output external delay          slack 160.1566

Sign-off's run of the spare tile reads 160.157 ps on that port. These
lines are from ``make flow-spread`` on the spare tile with
``SPREAD_ENDPOINTS=sig_data[143]`` (commit ``d8d3d14``). The help of the
layout tool's output delay, virtual clock alignment and sign-off aim
commands names no setting that changes this, and none was found.

At 943 ps this is margin the flow gives away. At 833 ps the east and
west output budgets keep their picoseconds, so the outputs lose about
110 ps of sign-off slack, ``west_req_x0[7]`` would come to about +10 ps on
this layout's delays, and the flow would read such ports 9 to 53 ps worse
than sign-off and repair them against that.

8. The spare tile
=================

The same sessions ran on the spare tile against sign-off's run of it
(``build/signoff/dtc_tile_spares`` of the project's build, on the DEF of
``runs/layouts_1.4.sha256``)::

    make flow-spread SPREAD=build/spread_tile SPREAD_LAYOUT=.../dtc_tile_spares/7_1_spares \
        SPREAD_RUN=.../signoff/dtc_tile_spares SPREAD_SDC=constraints/dtc_tile.func.sdc \
        SPREAD_VT="R L" SPREAD_MAX_LAYER=M5 SPREAD_MACRO_LIBS= SPREAD_MACRO_LEFS=

The main rows are given in the following table, in ps against sign-off's
30.6 ps.

=========  ======  ==================  ===========  =====================  ====================
Session    WNS SS  Setup diff          Hold diff    Output setup diff      Output hold diff
=========  ======  ==================  ===========  =====================  ====================
stage      30.3    -0.7 / -0.3 / -0.1  0.0          -27.1 / -26.9 / -7.9   -15.1 / -15.0 / -4.9
revision   30.3    -0.7 / -0.3 / -0.1  0.0          -26.1 / -25.9 / -8.2   -13.8 / -13.7 / -4.2
single     30.5    -0.2 / -0.1 / -0.1  0.0          -26.1 / -25.9 / -8.2   -13.8 / -13.7 / -4.2
open_ss    30.6    0.0                 not timed    0.0                    not timed
=========  ======  ==================  ===========  =====================  ====================

The tile's worst paths run between registers (``u_ingress.position[8]``
to ``u_egress.sig_data[147]``), so the reference pin moves none of them.
The output budgets read 26 ps low at SS as at the top. With the test
ports free, the flow's FF setup of the tile (188.7 ps in the spare
stage's report of the project's build) is set by ``scan_en`` paths, which
sign-off does not time, since it holds ``scan_en``. With them held, in a
scratch session of FF alone, the flow's worst FF setup was the
``sig_data`` outputs at 247.5 ps, which sign-off reads at 261.4 ps, while
sign-off's own worst is 252.4 ps from ``scan_in[0]``.

9. Settings for the grade's flow
================================

For the grade's flow to agree with sign-off within 2 ps, each session
that times or repairs a routed layout should do the following.

* Read the constraints after the parasitics that it times on, and again
  after every new estimate or extraction, as the top's ECO and route
  stages already do (``eco_read_wires``). The spare stage's timing step
  must change. The change moves only the stage's report, not its DEF.
* Time the inputs of a gate one at a time, as sign-off does, by sourcing
  ``tools/single_inputs_hook.tcl`` in place of ``tools/layout_hook.tcl``
  in the grade's top and tile sessions. The tile's stages load through
  ``flow/common/load.tcl``, which sources no hook today.
* Keep the views and parasitics as they are: the spare tile's Liberty for
  the spare top, and the SPEF that ``flow/common/extract.tcl`` writes,
  which is sign-off's.
* Corners together are fine (0.1 to 0.2 ps).
* Judge output budgets by the open timer until the layout tool counts
  them as sign-off does, and add the worst 20 output paths of each mode
  to the grade's agreement table. With the settings above, the flow
  still reads the outputs up to 53 ps low at the top and 26 ps low at the
  tile. No fix for this was tried.
* Compare FF setup only with the test ports held.

The edits are given below. None was made, since they change scripts that
the base grade's stages read.

``flow/common/spares.tcl``, step ``timing``::

         source $::env(SPARES_LOADER)
    -    if {[llength [info procs read_constraints]]} {
    -        read_constraints
    -    }
    -    set_propagated_clock [all_clocks]
         foreach scene $corners {
             read_spef -corner $scene $::env(INPUT_SPEF)
         }
    +    # Port budgets count from the mean clock arrival on these wires
    +    if {[llength [info procs read_constraints]]} {
    +        read_constraints
    +    } else {
    +        read_sdc $input_sdc
    +        if {$::env(FREE_PORTS) ne ""} {
    +            unset_case_analysis [get_ports $::env(FREE_PORTS)]
    +        }
    +    }
    +    set_propagated_clock [all_clocks]

With ``flow/common/load.tcl`` as the loader (the tile), the SDC is then
read at load and once more after the SPEF, which section 6 shows to be
the same as reading it after the SPEF alone (``stage_again``). The tile's
``flow/dtc_tile/final.tcl`` and ``agreement.tcl`` also read the SDC
before the SPEF and want the same second reading.

``tools/tools.mk`` and ``flow/grades/g12.mk``, for the hook::

    -LAYOUT_HOOK := $(CURDIR)/tools/layout_hook.tcl
    +LAYOUT_HOOK ?= $(CURDIR)/tools/layout_hook.tcl

    +LAYOUT_HOOK := $(CURDIR)/tools/single_inputs_hook.tcl

The grade file is read before ``tools/tools.mk``, so the first line must
take ``?=``. ``flow/common/load.tcl`` sources the hook after ``read_db``
where a setting names one::

    +if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    +    source $::env(LAYOUT_HOOK)
    +}

with ``LAYOUT_HOOK=$(LAYOUT_HOOK)`` added to the grade's tile settings.
The hook also turns off the layout tool's noise cures, so the grade's
tile would be repaired as the top is in that respect too.
A change of a file in ``flow/common`` makes the base grade's stages run
again. The base layouts should then come out the same, since their
settings do not change, and the release run's layout sums would show it.
This was not tried.

10. Not run or open
===================

* The shift mode was not compared, and no agreement ran on the other
  layouts of release 1.4 (revision 02, the routed tile and top).
* Paths beyond sign-off's worst 20 of each check were compared only at
  the output ports. Input budgets were compared only on the worst 20
  setup paths, all from ``east_ready``, and no input port was among the
  worst 20 hold paths.
* How the layout tool counts output budgets against a reference pin is
  known from the path reports only, and no setting was found to change
  it (section 7).
* The edits of section 9 were not made or run, and the base grade's
  layouts were not rebuilt.
* The arrivals of section 7 and the tile's FF figures of section 8 came
  from scratch sessions that are not committed. ``scripts/spread_table.py`` was seen to fail on a missing
  session report and on an agreement file with one path fewer, and
  ``make flow-spread`` on a missing sign-off run.
