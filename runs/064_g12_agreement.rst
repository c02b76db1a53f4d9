=====================================================
Run 064: the grade's flow against sign-off
=====================================================

The flow's timing of the grade's routed tile and top was compared with
the whole sign-off runs of the same layouts on the worst 20 paths of each
mode and check, with ``make g12-tile-agreement`` and ``make
g12-top-agreement`` (``runs/agreement/064_tile.rst`` and ``064_top.rst``).
The sign-off runs are those of run 066: ``dtc_tile_g12`` (SIGNOFF PASS,
+25.7 / +13.6 ps) and ``dtc_top_g12`` (SIGNOFF PASS, +21.6 / +15.2 ps),
both from the build of commit ``84bd123``. Each session reads the level's
own constraints of each mode after the layout's extraction, as the final
stage does. The tile took 6 s and the top 11 s.

1. Results
==========

The differences are the flow's slack less sign-off's, in ps, so a
positive one is optimistic. The tile::

    ===== ===== ====== ===== ======== ========= ======== ==============
    Mode  Check Corner Paths Diff min Diff mean Diff max Worst sign-off
    ===== ===== ====== ===== ======== ========= ======== ==============
    func  setup SS        20     -0.2      -0.1     +0.0           25.7
    func  hold  FF        20     -0.0      +0.0     +0.0           13.6
    shift setup SS        20     +0.7      +0.8     +0.8         2247.9
    shift hold  FF        20     -0.0      +0.0     +0.0           13.6
    ===== ===== ====== ===== ======== ========= ======== ==============

The top::

    ===== ===== ====== ===== ======== ========= ======== ==============
    Mode  Check Corner Paths Diff min Diff mean Diff max Worst sign-off
    ===== ===== ====== ===== ======== ========= ======== ==============
    func  setup SS        20     -4.6      -0.7     +0.6           21.6
    func  hold  FF        20     -0.1      -0.1     +0.0           15.2
    shift setup SS        20     -3.9      -0.5     +0.2          297.9
    shift hold  FF        20     -0.1      -0.1     +0.0           15.2
    ===== ===== ====== ===== ======== ========= ======== ==============

The tile and the top's hold agree within 2 ps on every path. The top's
setup does not. Six functional paths and one shift path read 2.5 to
4.6 ps pessimistic in the flow::

    Endpoint                             Sign-off   Flow   Diff
    u_egress.east_data[111]$_DFFE_PP_/D      26.2   23.4   -2.8
    u_egress.columns_left[3]$_DFFE_PP_/D     27.1   22.6   -4.5
    u_egress.columns_left[1]$_DFFE_PP_/D     27.2   22.5   -4.6
    u_egress.east_data[104]$_DFFE_PP_/D      27.4   24.8   -2.5
    u_egress.east_data[94]$_DFFE_PP_/D       27.4   24.5   -2.9
    u_frame_ctrl.panel_ny[3]$_DFFE_PP_/D    326.7  322.7   -3.9   (shift)

The worst path of each mode agrees within 0.5 ps, and no path reads more
than 0.6 ps optimistic.

2. Cause
========

The flow spread sessions of run 059 were run on the grade's routed top
against its sign-off run (``make GRADE=g12 flow-spread
SPREAD=build/spread_g12_top SPREAD_LAYOUT=build/dtc_top_g12/5_4_eco
SPREAD_RUN=build/signoff/dtc_top_g12 SPREAD_TILE=build/dtc_tile_g12``,
3 threads, 2.5 minutes, ``runs/agreement/064_top_spread.rst``). The
setup differences on sign-off's 20 worst functional paths, min / mean /
max in ps::

    Session        Inputs      Setup diff            Output setup diff
    revision       together    -4.6 / -0.7 / +0.6    -57.2 / -42.6 / -10.5
    single         one by one  +0.0 / +0.6 / +0.7    -57.2 / -42.6 / -10.5
    open           one by one  -0.0 / +0.7 / +0.8    -0.8 / -0.7 / -0.0

With the inputs of a gate timed one at a time (the layout hook of run
059, ``single``), the flow agrees with sign-off within 0.7 ps on every one
of the 20 paths. The spread is therefore run 059's second cause: the
layout tool times the inputs of a gate that one net drives as switching
together, where sign-off times them one at a time. The ``columns_left``
paths are the same class as run 059's ``columns_last`` paths. The
difference is pessimistic, so it cost the top's ECO some repair that
sign-off did not need, and no path was passed that sign-off fails.

The output budgets read 10.5 to 57.2 ps below sign-off in the layout tool
in every session, as run 059 found on the base grade, and within 0.8 ps
in the open timer. Outputs are not among the 20 worst paths of either
mode.

3. Not met, and not changed
===========================

The requirement that the flow agree within 2 ps on the worst 20 paths of
each mode and level is met at the tile and for the top's hold, and not
met for the top's setup in either mode (differences down to -4.6 ps,
pessimistic). The flow's stages do not source the single-input hook, so
the layouts and their sums are those of the other runs of this release.
Sourcing it in the grade's stages would change the top's repair and its
layout, which was not done in this release. The row stays open in the
release notes and the README.
