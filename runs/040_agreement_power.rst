================================================================
Run 040: flow against sign-off timing, and power, on release 1.0
================================================================

The flow of commit ``bec62db`` was built on this machine from an empty
build folder (three minutes): the top's ECO table repeated run 039's
(7,254 cells added, setup +46.1 ps and hold +27.8 ps in the flow). Both
layouts were then timed and their power measured with ``signoff run
NAME.toml --only slack,power -j 4``, in folders of their own (``base_tile``
and ``base_top``).

1. How sign-off extracts and times
==================================

The run folders hold sign-off's scripts and logs. Its extraction
(``parasitics/SS.tcl``) reads the layout in the open timer, gives each cut
layer its resistance in ohms (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2,
V8 and V9 6.3), chooses model 0 of the platform's rules
(``define_process_corner -ext_model_index 0``), and extracts with those
rules. The kit has one set of rules, so the one extraction serves SS, TT and
FF. Timing (``timing/MODE/CORNER/sta.tcl``) runs one session for each mode
and corner, with that corner's Liberty alone, the committed SDC with its
derates, every clock propagated, and on-chip variation.

The flow extracted with the router's own extractor, which has no via
resistance from the technology LEF and other capacitance. Against
sign-off's parasitics it gave a median net capacitance 15% higher and a
median resistance 2% lower at both levels. The same rules extracted in the
open timer's session, with the platform's via resistance
(``flow/common/extract.tcl``), gave parasitics equal to sign-off's on every
net (15,489 at the tile, 55,121 at the top).

2. Agreement
============

``make tile-agreement`` and ``make top-agreement`` time, in the flow's own
session (both corners, the mode's constraints), the 20 worst setup paths at
SS and the 20 worst hold paths at FF of each mode that a sign-off run lists,
from the same startpoint. The difference is the flow's slack less
sign-off's, in ps; positive is optimistic. The full tables are
``runs/agreement/040_*.rst``.

With the router's extraction, the top::

    ====== ====== ====== ===== ======== ======== ======== ==============
    Mode   Check  Corner Paths Diff min Diff mean Diff max Worst sign-off
    ====== ====== ====== ===== ======== ======== ======== ==============
    func   setup  SS        20    +11.5    +21.1    +31.2           23.1
    func   hold   FF        20     +0.2     +0.9     +1.4           27.3
    shift  setup  SS        20    -11.3     -9.9     -9.5          346.7
    shift  hold   FF        20     +0.2     +0.9     +1.4           27.3
    ====== ====== ====== ===== ======== ======== ======== ==============

With the extraction as sign-off's, the top::

    ====== ====== ====== ===== ======== ======== ======== ==============
    Mode   Check  Corner Paths Diff min Diff mean Diff max Worst sign-off
    ====== ====== ====== ===== ======== ======== ======== ==============
    func   setup  SS        20     -0.3     +0.0     +0.2           23.1
    func   hold   FF        20     -0.0     +0.0     +0.0           27.3
    shift  setup  SS        20     -0.3     -0.2     +0.2          346.7
    shift  hold   FF        20     -0.0     +0.0     +0.0           27.3
    ====== ====== ====== ===== ======== ======== ======== ==============

With the router's extraction, the tile::

    ====== ====== ====== ===== ======== ======== ======== ==============
    Mode   Check  Corner Paths Diff min Diff mean Diff max Worst sign-off
    ====== ====== ====== ===== ======== ======== ======== ==============
    func   setup  SS        20     -6.3     -4.8     -3.4           36.9
    func   hold   FF        20     +0.3     +1.7     +3.1           13.3
    shift  setup  SS        20    -30.5    -13.8     -0.6         2259.7
    shift  hold   FF        20     +0.3     +1.7     +3.1           13.3
    ====== ====== ====== ===== ======== ======== ======== ==============

With the extraction as sign-off's, the tile::

    ====== ====== ====== ===== ======== ======== ======== ==============
    Mode   Check  Corner Paths Diff min Diff mean Diff max Worst sign-off
    ====== ====== ====== ===== ======== ======== ======== ==============
    func   setup  SS        20     -1.1     -0.4     +0.0           36.9
    func   hold   FF        20     -0.0     +1.5     +2.1           13.3
    shift  setup  SS        20    -25.2    -11.5     -0.4         2259.7
    shift  hold   FF        20     -0.0     +1.5     +2.1           13.3
    ====== ====== ====== ===== ======== ======== ======== ==============

The top's flow was up to 31.2 ps optimistic on setup, which the ECO's
45 ps margin stood in for. With sign-off's extraction it agrees within
0.3 ps. At the tile a hold difference of up to 2.1 ps remains, and shift
setup, with over 2 ns of slack, reads up to 25 ps pessimistic. The
extraction was made the flow's in commit ``07a889b``; the margins that
follow from this table are in the specification, section 13.5.

3. Power by group
=================

Blend workload at TT, from sign-off's per-instance power
(``scripts/power_groups.py``; ``runs/power/040_top.rst`` and
``040_tile.rst``). The top's own figure is 50.455 mW, to which each tile
adds its own run's 8.874 mW (121.4 mW in all)::

    =========================  ========  =========  =======  =========  ======
    Group                      Internal  Switching  Leakage  Total      Share
    =========================  ========  =========  =======  =========  ======
    clock network                 1.614      2.371    0.001      3.985    3.3%
    registers                     6.671      0.102    0.002      6.775    5.6%
    combinational                 1.670      2.117    0.018      3.806    3.1%
    macros                       17.116      0.000    0.773     17.889   14.7%
    macros (power.macro_mw)      18.000      0.000    0.000     18.000   14.8%
    blocks (own runs)            70.989      0.000    0.000     70.989   58.5%
    =========================  ========  =========  =======  =========  ======
    total                       116.059      4.590    0.794    121.444
    =========================  ========  =========  =======  =========  ======

The tile::

    =========================  ========  =========  =======  =========  ======
    Group                      Internal  Switching  Leakage  Total      Share
    =========================  ========  =========  =======  =========  ======
    clock network                 0.334      0.633    0.000      0.967   10.9%
    registers                     3.160      0.644    0.002      3.806   42.9%
    combinational                 1.970      2.126    0.006      4.101   46.2%
    =========================  ========  =========  =======  =========  ======
    total                         5.464      3.402    0.008      8.874
    =========================  ========  =========  =======  =========  ======

``scripts/power_activity.py`` read the top's activity and clock paths
(``runs/power/040_top_activity.rst``):

* None of the top's 5,386 registers is behind a clock gate. The eight lane
  gates clock only the tiles, and their enables are 1 all through the blend
  window.
* The clock network's 3.985 mW is mostly the tree builder's buffers
  (3.356 mW); the hand spine and taps take 0.497 mW.
* The six SRAMs' ``ce_in`` and ``we_in`` stay 0 through the blend window
  while their clocks toggle. The macro's Liberty charges 1.345 pJ on every
  clock rise, with no condition on ``ce_in``, so idle SRAMs take
  17.889 mW, and sign-off adds its fixed 3 mW for each (18 mW).
* 6,951 of the 10,759 hold buffers toggle, for 1.065 mW in all.

The groups that the design controls are worked down in the following
order. The tile's combinational logic and registers come first, since each
counts eight times (run 042). At the top, the hold and setup buffers follow
from the margins (run 041). A clock gate in front of each SRAM would save
most of the 17.9 mW of idle SRAM power, but it is not applied at release
1.1: the locked testbench's SRAM model applies a soft upset only on a clock
edge within two cycles of arming it, so with the clock gated while the
memory is idle the upset would never land and the bench's upset run would
fail. It is listed as open.
