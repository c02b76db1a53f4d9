=========================================
Run 036: the tile's own testbench
=========================================

At a release only a design's own bench counts. The tile's own bench was the
top testbench, run with the tile at ``dut.u_tile_0``, which alone catches
63.3% and 65.0% of the tile's mutants against bars of 26 of 30 and 14 of 20.
The tile testbench, which catches the rest, stood beside it as an extra
bench. The tile testbench (``dtc_tile_tb``) is now the tile's own bench in
``designs/dtc_tile.json``, with its two files, and the extra bench is gone
from the tile's configuration. The top testbench keeps all twelve runs at
the top, where the eight tiles run as RTL.

The tile's limits take its power from the figures ``blend_start_ns`` and
``blend_end_ns`` of the workload run, and only the top testbench printed
them. The tile testbench has a fourth run, ``+test=workload``, which sends
lane 0 of the top testbench's measured workload frame (the 2,560 x 64
window in which every pixel of all six layers changes, with the same
content and seeds) at one beat a cycle, 20,480 beats in all. Every east
beat is scored in order against the blend of its own west beat and must
leave exactly 12 edges after that beat was taken, and the beats must be one
a cycle from the first to the last. The window runs from the first east
beat to the last. Four blend vectors, worked out from the specification's
formula apart from the bench, now check its reference blend before every
run.

The new checks were seen to fail on scratch copies. An over stage without
its ``p >> 14`` term gives::

    BENCH FAIL at 162.368 ns: workload: east beat 103 is 3e0ef16c, the blend gives 3e0ef16d

and a wrong expected vector gives ``reference blend of L0=ffffffff
L1=80000000 ... is 1fd7f5fd, expected 1fd7f9fd``. A copy with one more
east register is caught by the existing pipeline check before the
workload's own latency check is reached.

1. Runs
=======

Both runs were ``signoff run signoff/dtc_tile.toml --only
design,bench,coverage,mutants -j 4``, before on a copy of commit
``d3b2daa`` and after on ``b4ef4f5``. A release run cannot be restricted
(``SIGNOFF ERROR: a release runs every check: drop --only``), so the bars
were taken from the sign-off's help. With no extra bench left, the plain
run counts the same bench that a release would. The lines of the run after
were::

    PASS  coverage     3 of 3 items passed, 46 s
    PASS  bench        7 of 7 items passed, 46 s
    PASS  mutants      2 of 2 items passed, 79 s
            note: survivor 99 (control): rtl/dtc_blend.sv:73: u_ctrl.reset stuck at 0 as the condition of 'delay <= '0;', in the logic of u_blend.g_layer[4].delay
    figures: bench_blend_start_ns=65.136 bench_blend_end_ns=19397 bench_blend_cycles_per_beat=1 bench_blend_beats=20480 bench_cycles=20555

The gate simulation, power and drop were then run on the tile's run 029
layout files (``1_synth.v``, ``6_final.def`` and ``6_final.gds``, copied
into the build folder) with ``--only gatesim,power,ir -j 4``::

    PASS  gatesim      8 of 8 items passed, 125 s
    PASS  power        3 of 3 items passed, 143 s
            note: activity is counted from 65.136 to 19397.3 ns of the run's 19403.9
    PASS  ir           2 of 2 items passed, 181 s

2. Results
==========

The figures before and after are given in the following table.

=================================  =========================  =========================
Figure                             Before                     After
=================================  =========================  =========================
Own bench                          top testbench, 12 runs     tile testbench, 4 runs
Mutants, all, own bench alone      63.3% (19 of 30)           100% (30 of 30)
Mutants, control, own bench alone  65.0% (13 of 20)           95% (19 of 20)
Lines, own bench alone             100% (109)                 100% (109)
Branches, own bench alone          100% (38)                  100% (38)
Bench check                        181 s                      46 s
Function checks, -j 4              14 min 41 s                1 min 21 s
Gate simulation                    24 items, 703 s at -j 8    8 items, 125 s at -j 4
Power window                       59,565.1 to 78,876.8 ns    65.1 to 19,397.3 ns
Power, workload, TT                8.882 mW                   8.874 mW
IR drop, VDD (limit 0.4%)          0.117%                     0.117%
=================================  =========================  =========================

The before figures of gate simulation, power and drop are those of run 029.
With the extra bench, the tile's mutant figures were 30 of 30 and 19 of 20
before as well. The tile's recorded bench figures in ``runs/signoff.csv``
were renewed with ``--only design,bench --record``. The top-level figures
that the tile no longer prints (BIST cycles, update and split throughput,
west-to-east latency) were removed from the tile's rows by hand. No limit of
the tile names them, and the top testbench still measures them at the top.
The new power lies 0.1% from the recorded 8.882 mW, inside the record
check's 2%, by arithmetic and not by a run of that check.

The one survivor is that of run 016. Layer 4's delay line has seven stages,
and the blend clock gate is open during reset, so the shortest tile reset
allowed (8 cycles) clears it through the cleared west register whether or
not its own reset acts.

3. Not checked
==============

No whole or release run was made, and the top was not run again (its
design and bench are unchanged). The top's level check, which reads the
tile's own power run, was not run with the new window. The workload runs
the clock at 0.944 ns, since the half period is rounded to 1 ps, which the
sign-off accepts within 1%.
