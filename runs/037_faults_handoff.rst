=================================================
Run 037: own checks as faults, hand-off views
=================================================

The project's own checks had each been seen to fail once on a bad input
(runs 018, 026 and 027), but only by hand. They now stand in the sign-off
configurations as ``[[fault]]`` entries, so that the faults check plants
each bad input in a copy of the project and its build and sees the check
fail on it and pass without it. The hand-off was then built again with
constraints that need nothing from the sign-off command. Everything ran on
the layouts and sign-off runs of run 029. The faults check ran at commit
``cc1c3b0`` and the hand-off was gathered at commit ``4c04171``.

1. Planted faults
=================

The netlist and layout faults are written into the built files by
``tests/faults/plant.py``, and the tiles-off fault is a patch of the RTL.
Each fault was tried by hand in a scratch copy of the build, where its
check failed with the report line of the following table. On the clean
build, after the changes of this run, ``make own-checks`` gave "6 passed, 0
failed" with the figures of run 029 (flat setup +14.5 ps at SS, flat hold
+3.9 ps at FF).

==========================  ================  ============================================  ========================================================================
Fault                       Check             Bad input                                     Report line
==========================  ================  ============================================  ========================================================================
``clamp_bypassed``          check-clamps      The buffer behind clamp 40 of tile 3 moved    ``1 tile outputs reach other cells than their clamp alone``
                                              onto the tile output ahead of it
``chain_broken``            scan-shift        Scan input of ``u_frame_ctrl.beat`` tied low  ``chain 32 reaches 0 chain loads after 251 flops``
``chain_reordered``         scan-shift        Two neighbouring flops of top chain 33        ``chain 33 leaves the stitched order at position 487``
                                              swapped
``tile_chain_reordered``    scan-shift-tile   Two neighbouring flops of tile chain 0        ``chain 0 leaves the stitched order at position 351``
                                              swapped
``tile_chain_broken``       scan-shift-tile   Scan input of a tile egress flop tied low     ``chain 3 reaches 0 chain loads after 476 flops``
``clamp_open_netlist``      four-state        Enable of clamp 60 of tile 2 tied high        ``clamp 649 passes x while the tile is off``
``register_unclamped``      four-state        ``u_ahb_regs.irq_enable[1]`` fed from a tile  ``register u_ahb_regs.irq_enable[1]$_DFFE_PP_ went unknown``
                                              output ahead of its clamp
tiles-off patch             tiles-off         Clamp of tile 5 chain output 2 held open in   ``tile chain outputs 00400000 on scan_out while the tiles are isolated``
                                              the RTL
``channel_widened``         level-figures     ``u_tile_4`` moved 0.6 um south               ``FAIL: a channel of 10.320 um between tiles``
``tile_out_of_column``      level-figures     ``u_tile_3`` moved 0.216 um east              ``FAIL: u_tile_3 stands out of the column``
``tile_slower_than_view``   flat-timing       Every LVT cell of the tile's signed-off       ``FAIL: setup slack -260.7 ps``
                                              netlist (5,410) swapped for its RVT twin
==========================  ================  ============================================  ========================================================================

The reordered chain survived the scan shift check as it stood: on that
netlist the check of commit ``d3b2daa`` reported ``SCAN PASS 40 chains,
21166 bits compared``, because a swap keeps the chain's length and polarity
and a flush cannot tell the order. The check now traces the chains of the
netlist as stitched before the clock tree (``3_3_place.v``) and fails when a
chain of the final netlist holds its flops or tile chain in another order.
On the clean layout both orders agree for all 40 top and 4 tile chains.

The flat timing fault reads the tile's whole sign-off run under
``build/signoff``, which the faults check finds only after a whole tile
run, so it is marked ``release``. In this worktree the files that flat
timing reads were copied from run 029 (tile and top: ``report.json``, the
final netlist and the parasitics), and the check matched the top's run by
its DEF and constraint hashes.

2. Sign-off faults check
========================

The faults check then ran alone at each level, one run at a time:
``signoff run signoff/dtc_top.toml --only faults --out
build/signoff/handoff_faults -j 3`` (5 minutes) and the same for
``signoff/dtc_tile.toml`` (16 s). Each own check runs on one thread there,
since the check runs three faults side by side. A first top run with the
checks on three threads each was stopped for taking nine. The results
were::

    PASS  faults       8 of 8 items passed, 276 s
            note: 1 faults are planted only at a release
    SIGNOFF PARTIAL dtc_top (not signed off): 1 passed; not run: ...
    PASS  faults       2 of 2 items passed, 16 s
    SIGNOFF PARTIAL dtc_tile (not signed off): 1 passed; not run: ...

Every item reads like ``the command exited with 2 and printed 'leaves the
stitched order'``. The release fault of flat timing was not run by the
sign-off: ``--release`` refuses ``--only`` (``SIGNOFF ERROR: a release runs
every check: drop --only``), so it first runs in the next whole
release run. It was seen failing by hand only.

3. Hand-off
===========

``make handoff`` gathered 23 files into ``build/handoff/``. The GDS of both
levels and the tile's abstract and timing models have the SHA-256 that run
029 recorded for its inputs. The top's abstract and timing models, written
again from ``5_3_route``, came out byte for byte equal to those of the
earlier hand-off.

The constraints of each mode are now written for each corner by
``flow/dtc_top/handoff_sdc.tcl``, which reads the routed layout with the
project's constraints and turns each port budget into a plain delay from the
port's clock edge, from the arrival at the register that the budget
counts from. They were read once each in a plain OpenSTA session on the
gathered files, as the following table gives. No message was printed while
any of them was read, and every port's setup and hold slack agreed with
that of the source constraints on the same layout.

==========  ====================  =================  ===============  ===============
Mode        Corner                Largest port gap   Worst setup      Worst hold
==========  ====================  =================  ===============  ===============
func        SS                    0.004 ps           +8.9 ps          +21.6 ps
func        TT                    0.005 ps           +152.4 ps        +14.7 ps
func        FF                    0.005 ps           +214.8 ps        +10.2 ps
shift       SS                    0.004 ps           +295.7 ps        +21.6 ps
shift       TT                    0.005 ps           +507.7 ps        +14.7 ps
shift       FF                    0.005 ps           +621.6 ps        +10.2 ps
==========  ====================  =================  ===============  ===============

The slacks are those of the router's extraction, which the hand-off
carries. Sign-off read +9.4 ps setup at SS and +9.6 ps hold at FF in run 029
on its own extraction.

The first version failed this comparison, which is how its two errors were
found: an output delay must take the reference register's late arrival from
its maximum (the budget was off by the 72.6 ps between early and late
arrival at SS), and ``pmic_sw_req``, whose bound ignores clock latency, must
keep its plain delay of 0 (off by 475.2 ps). On a copy of the functional
constraints with one unknown port added, the reading session printed
``Warning 366: bad.sdc line 198, port 'no_such_port' not found.`` between its
markers, and the make step's count of such messages came to 1, which fails
the hand-off. That copy was read by hand, outside ``make handoff``.

4. What is open
===============

* Linking the gathered netlist prints ``Warning 198`` for each kind of fill,
  decap and tap cell, which have no Liberty view and become black boxes.
  Only the messages while the constraints are read are judged.
* The reading check and the constraints' writer use copies of the kit's
  sequential Liberty without the clock gates' ``when`` condition, as the own
  checks do. With the kit's own views, the shift mode leaves registers behind
  the gates untimed in OpenSTA.
* The sign-off configurations still name ``build/dtc_top/5_3_route.def``,
  and the faults plant into ``5_3_route`` and ``6_final`` files. When
  ``TOP_LAST_STAGE`` or ``TILE_LAST_STAGE`` moves to an ECO stage, those
  paths must follow.
* The tiles-off fault patches ``rtl/dtc_top.sv`` at the clamp loop, and must
  be written again if that loop changes.
* The sign-off runs under ``build/signoff`` that flat timing reads were
  copied from run 029 into this build, not made here. In a checkout without
  them the flat timing fault cannot run, which is why it waits for a release.
* The faults check at the top copied the build of about 2.1 GB for each
  fault. Past 3 GB only the files that a fault names under ``needs`` or that
  the run reads are copied.
