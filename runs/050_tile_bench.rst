===================================================
Run 050: tile bank survivors and tile reset run
===================================================

Two of the tile's mutants survived at release 1.2 (runs 042 and 048), both in
the banked delay lines of the blend:

* Mutant 24 (all): ``'~hash' stuck at 1`` in the enable of bank 1
  (``dtc_tile_ctrl``, line 75), so bank 1 shifts hash beats in whenever a
  hash pass starts with bank 1 next.
* Mutant 103 (control): the reset of ``odd_bank`` of layer 4 is lost
  (``dtc_blend``, line 104).

The testbench already compared ``east_data`` with its reference pipeline in
every cycle, valid or not, also across hash passes and resets. Mutant 24
survived because no hash pass of the bench started on bank 1 and ended in
the blend. A probe of release 1.2's bench found bank 0 next at the start of
the hash run's pass (just after reset) and of the first two passes of the
passes run. Its third pass starts on bank 1, but a tile reset in it clears
the banks before the blend resumes. A pass that starts on bank 1 with beats
in flight shows the mutant on the east port as soon as the blend resumes.

Specification section 4.3 now states that ``east_data`` is defined in every
cycle, which sections 4.1 and 4.4 already implied, since the bench depends
on it. Neither the interface document nor the specification had said so
before.

1. Changes
==========

* The bench counts blend edges from reset, as the banks alternate on them
  (specification section 4.4), and a new task stalls the lane with a chosen
  bank next and no valid beat in the west input register. The passes run
  starts its first hash pass on bank 1 and its second on bank 0, each with
  valid beats frozen in the pipeline. The rest of that run, and the
  workload, hash and blend runs, are unchanged.
* A fifth run, ``+test=resets +seed=4``, asserts ``rst_n`` alone for 8
  cycles with the clock running: in mid-blend traffic with ``ctl_run``
  high, in mid-hash traffic (beat 1,380 of the strip), and in a stall with
  valid beats frozen and ``ctl_run`` low, so that only the reset opens the
  clock gates. Beats are offered through every reset.
* After every edge at which the tile's reset register is set, every run
  checks that ``east_valid`` and ``sig_valid`` are 0 and that ``east_data``,
  ``sig_col`` and ``sig_data`` are cleared.
* From the first cycle with ``rst_n`` high the lane offers a valid beat with
  ``ctl_run`` high. Both ``rst_n`` and ``ctl_run`` are registered in the
  tile, so ``ctl_run`` in that cycle is cleared by the reset and the first
  beat is taken in the third cycle with ``rst_n`` high. The bench checks
  that cycle, and that the first east beat is the blend of that beat,
  12 edges after it was taken. In the hash pass the beat at strip position
  0 is held on the lane until it is taken, and the five signatures of the
  screen-tile row that follows are checked.

2. Runs
=======

The runs were ``signoff run signoff/dtc_tile.toml --only
design,bench,coverage,mutants -j 3``, before on commit ``ca61c81`` (release
1.2's bench) and after on ``87de468``. The lines of the run after were::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        8 of 8 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 112 s
            note: survivor 103 (control): rtl/dtc_blend.sv:104: u_ctrl.reset stuck at 0 as the condition of 'odd_bank <= '0;', in the logic of u_blend.g_layer[4].g_banked.odd_bank
    figures: bench_blend_start_ns=65.136 bench_blend_end_ns=19397 bench_blend_cycles_per_beat=1 bench_blend_beats=20480 bench_cycles=20555

Mutant 24 is caught by ``test=passes,seed=3``, in the first blend stretch
after the hash pass that starts on bank 1::

    BENCH FAIL at 5810.320 ns: blend pass: east_data 3b4f1aee, expected 282fce2e (valid 1) for L0=2c051f07 L1=a26f561c L2=6157430a L3=ff957d69 L4=00ffffff L5=b844b559

3. Results
==========

The figures before and after are given in the following table. The bench
times of the runs are those of the built bench run alone, and the check
times are those of the sign-off items, with coverage and the bench built
side by side.

================================  ====================  ====================
Figure                            Before (ca61c81)      After (87de468)
================================  ====================  ====================
Bench runs                        4                     5
Mutants, all                      29 of 30              30 of 30
Mutants, control                  19 of 20              19 of 20
Coverage, lines                   100% (132 of 132)     100% (132 of 132)
Coverage, branches                100% (51 of 51)       100% (51 of 51)
rtl_simulation_s                  0.974 s               1.38 s
Run workload                      0.09 s                0.10 s
Run hash, seed 1                  0.45 s                0.52 s
Run blend, seed 2                 0.05 s                0.05 s
Run passes, seed 3                0.38 s                0.40 s
Run resets, seed 4                (none)                0.17 s
Bench check alone                 18 s                  26 s
Mutants check                     111 s                 112 s
Four checks together, -j 3        1 min 52 s            1 min 54 s
================================  ====================  ====================

The workload's figures are unchanged. The resets run checks the ports in
33 cycles of reset (the reset at the start and its three own) and takes
29,704 edges.

4. New checks on bad inputs
===========================

Each new check was seen to fail on a scratch copy of the RTL or of the
bench, outside the repository:

* Mutant 24 of the draw, as above. A copy whose bank 0 enable has lost
  its ``~hash`` term fails the passes run at 31,212 ns, in the blend after
  the hash pass that starts on bank 0.
* A copy in which the reset no longer clears ``run`` (``run <= ctl_run``)
  fails the resets run with ``blend: first beat after the reset taken in
  cycle 2 with rst_n high, expected 3``, and, with the error limit lifted,
  with ``signature of layer 0, column 0, screen-tile row 0: e53aa62e,
  expected d6856bfd`` after the hash reset.
* A copy whose east valid register is not cleared by the reset fails with
  ``in reset: east_valid 1 and sig_valid 0, expected 0``.
* A copy whose blend clock gate is not opened by the reset fails with
  ``in reset: east_data 342b026b, sig_col 0 or sig_data not cleared`` in
  the reset of the hash pass.

5. Survivor 103
===============

Mutant 103 changes no output under any reset that the specification allows,
and is recorded as equivalent. Section 2.3 requires the tile reset to last
at least 8 cycles (``TILE_RESET_CYCLES``) with the clock running and every
tile clock gate open. The west input register is cleared at the first edge
of the reset and bank 1 of layer 4 is clocked at every edge of it, so the
bank's three registers are filled with zeros from that register by the
fourth edge, whether or not their own reset acts. A scratch copy of the
bench with the release 1.2 runs and shorter resets showed it: resets of 2
and 3 cycles catch the mutant in the blend run (``east_data 323b4a36,
expected 00000000``), and resets of 4 and 8 cycles do not. The sign-off
still counts it as a survivor, since its proof starts from any input
sequence, resets of one cycle included.

6. Not checked
==============

Only the design, bench, coverage and mutant checks were run. The gate
simulation was not run with the new bench, and the top was not run (its
bench and RTL are unchanged). The tile's recorded figures in
``runs/signoff.csv`` were not renewed, since the workload run and its
figures are unchanged. A release run, which counts only the own bench as
this one does, was not made.
