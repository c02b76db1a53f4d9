===================================
Run 031: clock spine of the top
===================================

The stock tree of run 029 brought ``clk_core`` from the north pin to the
top registers in twelve levels, with the tile clock pins on branches of
the same tree, and it spent up to 50 ps of useful skew on both clocks.
Its sink arrivals at SS spread over 52 ps (519 to 571 ps), the port
registers over 41 ps of the 47 ps allowed at FF, and the worst hold at
FF was a scan hop inside ``clk_fab`` (run 029).

``flow/dtc_top/cts.tcl`` now builds the upper tree by hand. A trunk of
``BUFx16f`` cells runs from the pin down the clamp channel, midway
between the tile column and the west SRAM column, to a root level with
the middle of the column. The root feeds a node in the middle of each
half of the column, and each node a tap level with the clock gate of each
of its four tiles. A tap drives its tile's clock gate, and a band root at
the middle of the top registers nearest to it. The builder makes a tree
below each band root only (``clock_tree_synthesis -clk_nets``), without
useful skew. Each band root then gets ``BUFx4`` delay cells ahead of it
until its mean arrival meets the tile registers, that is the tile's clock
pin plus the insertion delay of its SS model, plus ``TILE_CLOCK_LEAD``.
``clk_fab`` gets a trunk to the middle of its registers and a tree of its
own, built in a second call with a 20 ps bound.

1. Trials at the tree stage
===========================

Two settings were tried on the way, each through the tree stage and
global routing:

* With the lead's sign reversed, the tiles were clocked 30 ps behind the
  top, and the skid buffer paths from the tiles fell to -53 ps at the tree.
* With no lead and the builder's useful skew of 50 ps kept for the bands,
  the routed top missed by 46.6 ps on ``east_ready`` into the egress
  data registers. The builder had clocked that register 30 ps ahead of the
  mean arrival from which its input budget counts::

      clock network delay (propagated)  562.6   reference register, late
      clock network delay (propagated)  480.6   u_egress.east_data[238], early
      slack                             -46.6

Useful skew was then left out, and this run used a lead of +20 ps.

2. Results
==========

The spine came out balanced: the eight band means at SS lay within
12 ps of their target, set by the step of one delay cell (25 ps), and the
sign-off spread of all ``clk_core`` sinks fell from 52 to 38 ps. The
scan hop ``u_cdc.status_copy[51]`` to ``[57]`` rose from +9.6 to +23.4 ps
at FF, since both registers now arrive together on a tree that spends no
skew (section 2 of run 033).

The top missed setup, however, on the input ``pmic_sw_ack``, whose bound
counts from the mean arrival of the ``clk_core`` registers::

    fail setup/func/SS: -0.01594 ns, pmic_sw_ack to u_power_seq.u_ack_sync.stage_1$_DFF_P_/D

The mean arrival had risen from 536 to 576 ps, since the bands were
padded up to the tiles' registers and 20 ps past them. The paths out of
the tiles kept 46.7 ps and those into them 63.5 ps, so the lead was more
than the tiles needed.

The non-default rule of twice the width and spacing on the trunk and
spine did not reach the routed wires: the router wrote every segment of
those nets as ``TAPER``, also with the rule's vias given, and the
extracted root net had 13.4 ohm/um, that of a single M6 or M7 wire. The
rule was dropped in run 033.

The figures are given in the following table (ps). Flow figures are from
the router's extraction, sign-off figures from ``signoff run --only
timing``.

==============================  ===============  ===============
Figure                          Run 029          Run 031
==============================  ===============  ===============
Flow setup WNS, routed, SS      +6.5             -1.0
Flow hold WNS, routed, FF       +10.2            +10.5
Sign-off setup WNS, SS          +9.4             -15.9
Sign-off hold WNS, SS           +22.2            +29.0
Sign-off hold WNS, FF           +9.6             +10.3
clk_core mean arrival, SS       536.3            575.5
clk_core sink spread, SS        52.0             38.3
Port skew (sign-off)            40.9             22.7
Paths out of the tiles, SS      +9.4             +46.7
Paths into the tiles, SS        +106.3           +63.5
==============================  ===============  ===============

3. What was not checked
=======================

Flat timing was not run on this layout, nor the other sign-off groups.
The commit of this run's script dropped a debug print that did not touch
the layout, and the layout was not built again from it.
