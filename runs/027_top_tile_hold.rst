==============================================
Run 027: hold at the tile pins, signatures
==============================================

Run 026 found hold at -6.1 ps at FF in flat timing, on the west bus inputs
of ``u_tile_6`` and ``u_tile_7``, where the top's sign-off on the tiles'
views read +3.0 ps. The top was run again from synthesis in a scratch
checkout with three candidate changes, each judged by the flow's routed
figures, and the chosen one by the sign-off's ``slack`` check and flat
timing.

1. Trials
=========

The first trial gave the tile pins 15 ps more hold margin in repair alone
(``TILE_HOLD_EXTRA``, a clock uncertainty on ``u_tile_*/clk_core`` during
``repair_timing -hold`` only). Flat hold inside the tiles rose from +2.3 to
+13.6 ps on the router's extraction, but setup fell to -5.5 ps on a chain
output of ``u_tile_7`` that runs the whole column north::

    u_tile_7/scan_out[1] -> g_lane[7].g_clamp[1] -> 12 buffers -> scan_out[29]   -5.5 (VIOLATED)

A larger setup margin in repair (45 ps in place of 30) made it worse
(-27.3 ps), on the signature path from ``u_tile_0`` to the compare unit,
whose detailed route came out 75 ps slower than its global route. That path
needs no single cycle: a tile holds ``sig_data`` for at least 64 cycles
after its strobe (specification, section 4.2), and the compare unit selects
a lane into ``op_data`` three cycles after the strobe at the earliest. The
third trial kept the margin at 30 ps and timed the signatures into
``op_data`` over two cycles, with an assertion in ``dtc_compare`` that
``sig_data`` is unchanged in the cycle before each select. The assertion
holds in every testbench run, and fails on a copy of the tile whose
signature registers load in every cycle::

    ERROR: rtl/dtc_compare.sv:422: [ProcAssertFail] concurrent assertion failed
           Scope: dtc_tb.dut.u_compare.signature_held_before_select

2. Results
==========

The figures are given in the following table. Flow figures are from the
router's extraction; sign-off figures from ``signoff run --only slack``;
flat figures from ``make flat-timing`` on the sign-off's extraction.

==============================  ==============  ==============  ==============  ==============
Figure                          Run 024         Margin only     Margin 45       Chosen
==============================  ==============  ==============  ==============  ==============
Flow setup WNS, SS              +15.5           -5.5            -27.3           +6.5
Flow hold WNS, FF               +10.4           +9.7            +10.2           +10.2
Sign-off setup WNS, SS          +8.4                                            +9.4
Sign-off hold WNS, FF           +3.0                                            +9.6
Flat setup WNS, SS              +13.2                                           +14.5
Flat hold WNS, FF               -6.1            +9.7 (router)                   +3.9
Flat hold inside the tiles, FF  -6.1            +13.6 (router)                  +7.5
Top cell area (um2)             4,870.7         4,987.4                         5,105.3
==============================  ==============  ==============  ==============  ==============

The chosen layout was rebuilt in the main checkout from commit ``0b87d18``
and came out byte for byte equal to the scratch one (DEF and GDS). Its
worst setup path in the flow is now ``east_ready`` into the egress data
registers (+6.5 ps), and its worst flat hold at FF (+3.9 ps) is in the top.

3. What is left
===============

Setup margins stay thin at every port path, because the 5% derate acts on
the whole of about 500 ps of clock insertion at SS on both the budget's
reference register and the capturing one, with no common path credited.
Repair results scatter by some 20 ps between such changes, so each layout
change is judged by the sign-off again.
