=============================================================
Run 042: operand isolation and banked delay lines in the tile
=============================================================

Release 1.0's tile took 8.874 mW on the blend workload at TT (run 040),
46% of it in combinational logic and 43% in registers. Each tile counts
eight times at the top, so the tile's groups came first.

1. Causes
=========

From the sign-off's per-instance power of run 040, by unit of the flat
netlist's register names and the cones behind them:

* The CRC update logic of the six layers switched all through the blend
  pass, about 1.5 mW, though its states and ``sig_data`` load only on a
  valid hash beat: its pixel input followed the west bus.
* The blend delay lines of layers 2 to 5 (800 flops) were clocked on every
  blend edge: 1.81 mW of register power.
* The blend arithmetic took 2.12 mW and the over-stage registers about
  1.3 mW; both do work on every blend beat.

2. Changes
==========

* Commit ``25e184a``: each CRC's pixel input is held at 0 unless
  ``hash_beat`` is set (operand isolation), which is the only cycle its
  states load. 8.874 to 7.421 mW.
* Commit ``d4fe240``: each delay line of a layer above 1 becomes two banks
  of l - 1 pixels behind two new clock gates, which the blend edges enable
  in turn, and one output register. 160 of the 800 flops are clocked on
  every edge, the others on every other edge. The delay, the reset and
  every port are unchanged. 7.421 to 6.827 mW (a sign-off power run of that
  commit's layout).

Both keep every port cycle for cycle: the locked testbenches pass on the
RTL and in the gate simulation of the netlists. The blend inputs were not
isolated on invalid beats: ``east_data`` is defined in every cycle and the
blend already stops behind its clock gate in the hash pass, and the
workload's beats are all valid, so nothing was to be gained there.

3. Results
==========

The whole sign-off of the tile on the layout of the flow of run 041
(``signoff run signoff/dtc_tile.toml -j 8 --record``) gave SIGNOFF PASS
(28 checks) with a power of 6.882 mW, setup +30.6 ps at SS and hold
+14.9 ps at FF, 12,282 synthesized cells (at most 12,942 for release 1.1),
coverage 100% of lines and branches, and mutants 29 of 30 and 19 of 20::

    =========================  ========  =========  =======  =========  ======
    Group                      Internal  Switching  Leakage  Total      Share
    =========================  ========  =========  =======  =========  ======
    clock network                 0.406      0.603    0.000      1.009   14.7%
    registers                     2.529      0.548    0.003      3.079   44.7%
    combinational                 1.323      1.463    0.008      2.794   40.6%
    =========================  ========  =========  =======  =========  ======
    total                         4.258      2.614    0.011      6.882
    =========================  ========  =========  =======  =========  ======

Two new mutants survive, both listed as weaknesses since the benches are
locked:

* ``~hash`` stuck at 1 in a bank enable (``dtc_tile_ctrl``): the bank
  parity at each hash start hides it in every run of the bench.
* The reset lost on a bank's ``odd_bank`` (``dtc_blend``, control): any
  reset of four cycles or more flushes the bank with zeros anyway.

The ECO stage of the tile added 183 hold buffers; 300 or so of the tile's
1,568 hold buffers lie on scan hops between the two bank clocks, since the
chains are stitched by place. The tree builder chose larger leaf buffers
after the CRC change (clock network 0.97 to 1.15 mW, then 1.01 mW with the
banks), which the RTL change does not explain.
