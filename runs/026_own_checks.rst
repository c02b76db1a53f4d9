===================================
Run 026: the project's own checks
===================================

The project's own checks (``make own-checks``) ran on the top layout of run
024, the tile of run 017 and both levels' whole sign-off runs (017 and
025), at commit ``b5c4b36``. Each check had been seen to fail on a bad input
first, as the following table gives.

==================  =========================================  ==================================================
Check               Bad input                                  Report line
==================  =========================================  ==================================================
``check-clamps``    edited top netlists: a clamp always open,  ``FAIL: 1 tile outputs reach other cells than
                    a clamp fed from a tile, the enable gate   their clamp alone``, ``CLAMPS FAIL``
                    without ``test_mode``
``scan-shift``      the netlist whose enable gate lacks        ``chain 0 ... mismatches 135``, ``SCAN FAIL``
                    ``test_mode``, so ``iso_en`` cuts the
                    tile chains
``four-state``      an edited top netlist whose clamps pass    ``1515 clamp outputs passed a tile output while
                    tile outputs                               it was off``, ``FOUR-STATE FAIL``
``flat-timing``     ``clk_core`` constrained at 843 ps in      ``FAIL: setup slack -123.4 ps``, ``FLAT FAIL``
                    place of 943 ps
``level-figures``   the tile's LVT cells renamed SLVT in its   ``FAIL: SLVT holds 37.4% of the dtc_tile's
                    DEF                                        instances``
==================  =========================================  ==================================================

1. Results
==========

The results are given in the following table.

=================  =======  =====================================================================
Check              Verdict  Figures
=================  =======  =====================================================================
Clamps             pass     1,848 tile outputs, each to its own clamp alone; enables from
                            ``u_power_seq.iso_en`` and ``test_mode`` through buffers only
Scan shift         pass     4 tile chains (693 and 694 flops), 40 top chains, 21,166 bits
                            compared; ``iso_en`` toggled 211 times while shifting without
                            cutting a tile chain; ``pmic_sw_req`` held at 1
Four-state         pass     control outputs known 20.3 ns after both resets; two sleeps with
                            the tile outputs unknown; no clamp passed an unknown, no top
                            register or output lost its value; frames after wake match
Level figures      pass     tile 64.1% utilization, 0% SLVT, port registers' insertion
                            214.3 ps SS (spread 7.1 ps); top 0% SLVT, clk_core 490.7 ps SS
                            (spread 25.3 ps); die 163.296 x 673.920 um, channels 9.72 um,
                            west channel 4.32 um
Flat timing        FAIL     setup +13.2 ps SS; hold -6.1 ps at FF inside ``u_tile_7``
                            (TNS -450 ps), against +3.0 ps for the top on the tiles' views
=================  =======  =====================================================================

The level figures first failed on the bar of a tile column flush with the
west edge, which run 021 had given up for a 4.32 um west channel. The
specification (section 12.2) now gives the channel, and the bar follows it.

2. Flat hold
============

All 175 failing ends are west bus inputs of ``u_tile_6`` (135) and
``u_tile_7`` (40), the two tiles farthest from the clock entry. The worst
path reads::

    284.9   u_tile_0/u_blend.g_layer[5].delay[245]$_SDFF_PP0_/CLK   (reference of the input delay, early)
    353.5   u_tile_7/u_ingress.beat_data[163]$_SDFF_PP0_/D           data arrival
    345.5   u_tile_7/u_ingress.beat_data[163]$_SDFF_PP0_/CLK         capture clock, late
    359.6   data required time
     -6.1   slack (VIOLATED)

Flat, the budget's reference register lies in another tile, and the 5%
derate acts on the whole of both clock paths, the tile trees included. The
tiles' timing views carry their own trees as fixed arcs, so the top's
sign-off read the same inputs 9 ps better. Run 027 pads the tile pins in
the top's hold repair.
