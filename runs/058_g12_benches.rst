=================================================================
Run 058: benches of the 1.2 GHz grade at 0.833 ns on its RTL
=================================================================

The grade's benches were run at 0.833 ns on the grade's RTL before any
layout, as specification section 14.1 asks. The top ran on the grade's
patched copy (``make g12-copy``) with the SRAM clock check define and the
BIST run in test mode, and the tile on ``rtl/`` with the locked tile
bench. Every run passed, and every figure in cycles equals the base
grade's. No failure at 0.833 ns was found, in the design or in a bench
assumption of the ratio of the core and fabric clocks, which rises from
1.99 to 2.25.

The grade patch also gained a bench case for the PMIC count of section
14.3. With ``PMIC_OFF_CYCLES`` at the base grade's 1,024 it fails at
0.833 ns, and with the grade's 1,160 it passes.

1. Late PMIC case
=================

After a core reset the sequencer waits until ``pmic_sw_ack`` has been low
for ``PMIC_OFF_CYCLES`` cycles. At 833 ps, 1,024 cycles are 853 ns, less
than the 0.97 us in which the PMIC may answer. The grade's test patch
(``eco/g12_tb.patch``) adds a PMIC mode that answers each change of
``pmic_sw_req`` in order, a rise after a set time and a fall after another,
so that a wake request cut by a core reset is still acknowledged late and
VDD_SW is then turned off again. VDD_SW counts as off from the start of a
fall's answer until the acknowledge of the next rise. The model fails the
run when ``pmic_sw_req`` rises while a fall is not yet answered, and the
testbench fails it when ``IRQ_STATUS.AWAKE`` is seen while VDD_SW is off.

With ``+late_pmic_ns=900`` the ``power`` run ends with a sleep and a wake
whose request a core reset cuts 10 cycles after it rises. The PMIC then
answers a rise after 900 ns (1,081 cycles) and a fall after 50 ns. The
request fell 12.5 ns after the rise, so the late acknowledge (900.5 ns) and
the fall after it (950.5 ns) both come within 0.97 us of the cut.

The case could not be a thirteenth run. The sign-off's design check allows
twelve runs, and a scratch copy of the design file with a thirteenth entry
failed it::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/runs: 13 runs (at most 12)

It is therefore carried by the existing ``power`` run, whose entry in
``designs/dtc_top_g12.json`` reads ``+test=power +late_pmic_ns=900``, as
the ECO's BIST run is carried by ``+test_mode_bist=1``. The base grade's
scenarios and design files are unchanged.

The case was run on the grade's copy, and on that copy with
``PMIC_OFF_CYCLES`` set back to 1,024 by ``tests/faults/plant.py
pmic-guard-short``. The planted copy was run in the sign-off's bench by
``signoff run signoff/dtc_top_g12.toml --only design,bench --out
build/signoff/g12_pmic_1024 -j 4`` on the planted ``build/g12``, which was
then made again. Both copies were run in the simulator by ``make
g12-pmic-planted``. The lines of the sign-off run were::

    FAIL  bench        15 of 16 items passed, 239 s
            fail run/test=power,late_pmic_ns=900: BENCH FAIL at 139474.605 ns: pmic_sw_req rose before the PMIC answered its fall at 138612.450 ns, after: FIGURE bist_cycles 20503

and those of the make target::

    note at 141828.732 ns: wake cut at 12.495 ns, late acknowledge at 900.473 ns and pmic_sw_req again at 1920.065 ns after the rise
    BENCH PASS
    pmic-planted: none passes, exit 0
    plant: PMIC_OFF_CYCLES set to 1024
    BENCH FAIL at 139474.605 ns: pmic_sw_req rose before the PMIC answered its fall at 138612.450 ns
    BENCH FAIL 1 errors in test power
    pmic-planted: pmic-guard-short caught, exit 0

The plant is also a bench fault of the grade's top configuration
(``pmic_guard_short``, which must fail ``run/test=power,late_pmic_ns=900``),
so that a whole run repeats it. It was tried in a scratch configuration that
held the grade's top settings and that fault alone, with ``--only faults``::

    PASS  faults       1 of 1 items passed, 468 s

with the item ``caught by bench:run/test=power,late_pmic_ns=900: BENCH FAIL
at 139474.605 ns: pmic_sw_req rose before the PMIC answered its fall at
138612.450 ns``. The configuration's other faults need the grade's layouts
and were not run.

At 1,024 the sequencer raised ``pmic_sw_req`` again 862 ns after the cut,
before the late acknowledge. With 1,160 the late acknowledge fell inside
the count, which started again after the PMIC's fall and ended 1,920 ns
after the first rise.

The outcomes of the case on scratch copies in the simulator are given in
the following table.

=================================  ======  ==========  =====================================================
Copy                               Period  PMIC rise   Outcome
=================================  ======  ==========  =====================================================
Grade patch, 1,160                 0.833   900 ns      BENCH PASS
``PMIC_OFF_CYCLES`` 1,024          0.833   900 ns      ``pmic_sw_req rose before the PMIC answered its fall``
``PMIC_OFF_CYCLES`` 1,024          0.943   900 ns      BENCH PASS
Grade patch, 1,160                 0.833   960 ns      BENCH PASS
``PMIC_OFF_CYCLES`` 1,024          0.943   960 ns      BENCH PASS
Grade patch, 1,160                 0.833   1,000 ns    ``pmic_sw_req rose before the PMIC answered its fall``
                                                       (the PMIC is past its 0.97 us bound)
Grade patch, 1,160                 0.833   1 ns        ``pmic_sw_ack rose before the core reset, so the case
                                                       was not reached``
1,024, model's rise check removed  0.833   900 ns      ``AWAKE while the PMIC drops VDD_SW``
=================================  ======  ==========  =====================================================

The base grade's count therefore holds at 943 ps, and each new check was
seen to fail once. The AWAKE check also catches the 1,024 copy on its own,
once the rise check is taken out.

2. Runs
=======

The runs were ``signoff run signoff/dtc_top_g12.toml --only
lock,design,bench,coverage,mutants --out build/signoff/g12_bench -j 4`` and
``signoff run signoff/dtc_tile_g12.toml --only design,bench,coverage,mutants
--out build/signoff/g12_tile_bench -j 4``, one after the other, on the
patches of commit ``6adc22b``, while other work ran on the machine. The
top's lines were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 672 s
    PASS  coverage     3 of 3 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 1329 s
            note: survivor 8 (all): ../../var/cache/wt-bench-build/g12/rtl/dtc_tile_egress.sv:37: u_tile_0.u_egress.east_valid stuck at 0 in 'east_valid <= blend_valid;', in the logic of u_tile_0.u_egress.east_valid
            note: survivor 14 (all): ../../var/cache/wt-bench-build/g12/rtl/dtc_clamp.sv:11: g_lane[0].g_clamp[0].u_clamp.pass stuck at 1 at pin B of g_lane[2].g_clamp[180].u_clamp.u_cell
            note: survivor 91 (control): ../../var/cache/wt-bench-build/g12/rtl/dtc_power_seq.sv:134: the case match for 'PHASE_WAKE_RELEASE: begin' stuck at 1, in the logic of u_power_seq.iso_en
            note: survivor 105 (control): ../../var/cache/wt-bench-build/g12/rtl/dtc_compare.sv:345: u_compare.hash_active stuck at 1 in 'op_enable && hash_active', in the logic of u_compare.sram_enable
            note: survivor 109 (control): ../../var/cache/wt-bench-build/g12/rtl/dtc_frame_ctrl.sv:336: 'hash_beats_left != '0' stuck at 1, in the logic of u_frame_ctrl.hash_beats_left
    figures: bench_update_cycles_per_kpixel=250.58 bench_west_to_east_cycles=15 bench_blend_start_ns=52776 bench_blend_end_ns=69835 bench_blend_cycles_per_beat=1.0007 bench_cycles=84100 bench_split_cycles_per_kpixel=247.49 bench_split_blend_cycles_per_beat=1.001 bench_bist_cycles=20508

and the tile's::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        8 of 8 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 112 s
            note: survivor 103 (control): rtl/dtc_blend.sv:104: u_ctrl.reset stuck at 0 as the condition of 'odd_bank <= '0;', in the logic of u_blend.g_layer[4].g_banked.odd_bank
    figures: bench_blend_start_ns=57.546 bench_blend_end_ns=17137 bench_blend_cycles_per_beat=1 bench_blend_beats=20480 bench_cycles=20555

``make g12-bench-check`` then passed on commit ``621512d`` (lock, design
and bench in 277 s on the loaded machine, and both planted cases), with
the same figures.

3. Results
==========

The grade's figures are given in the following table against the base
grade's. The base grade's top is its SRAM gate ECO and revision 02
(``dtc_top_eco`` and ``dtc_top_metal`` in ``runs/signoff.csv``, coverage and
mutants from run 057), and its tile is ``dtc_tile``.

=======================================  ===================  ===================  ===========
Figure                                   Base grade, 943 ps   1.2 GHz, 833 ps      Limit
=======================================  ===================  ===================  ===========
Top: update cycles per kilopixel         250.58               250.58               271 (287)
Top: west-to-east latency, cycles        15                   15                   17
Top: split cycles per kilopixel          247.49               247.49
Top: workload cycles                     83,900               84,100
Top: BIST cycles                         20,511               20,508
Top: coverage, lines                     99.82%               99.82% (1,085 of     90%
                                                              1,087)
Top: coverage, branches                  99.57%               99.57% (467 of 469)  90%
Top: mutants, all                        28 of 30             28 of 30             26 of 30
Top: mutants, control                    17 of 20             17 of 20             14 of 20
Top: survivors                           8, 14, 91, 105, 109  8, 14, 91, 105, 109
Top: twelve runs, sum of run times                            28.3 s, 29.9 s       40 s
Tile: workload cycles                    20,555               20,555
Tile: blend end                          19,397.3 ns          17,137 ns
Tile: coverage, lines / branches         100% / 100%          100% / 100%          90%
Tile: mutants, all / control             30 of 30, 19 of 20   30 of 30, 19 of 20   26, 14
Tile: survivors                          103                  103
=======================================  ===================  ===================  ===========

The workload counts 200 cycles more at the top. About 140 of them come
from the longer count after the power-up reset, since the same run with
1,024 counted 83,956, and the rest from the fabric clock's polling, which
takes more core cycles at 833 ps. The top's sum of run times is
``rtl_simulation_s`` of the grade. The 28.3 s comes from a bench run of the
grade's copy before the case was added, and the 29.9 s from the run above,
with coverage and mutants beside it. The base grade's was not run alone
for this record. The ``power`` run took 2.07 s before and 2.31 s
after, and 166,881 and 170,468 cycles, so the case adds about 3.6 us of
simulated time. In the control draw one mutant was proved equivalent and
replaced. The survivors are those of runs 050 and 051, with 109 in
the ECO's numbering, and are answered there. The new case does not catch
91, since the tiles' outputs are 0 in reset in RTL simulation.

4. Not checked
==============

* The gate simulation, the grade's own checks and a whole sign-off run
  were not run. The grade has no netlist yet.
* The own checks ``tiles-off`` and ``four-state`` pass no ``+period_ns``,
  so under ``GRADE=g12`` they run the bench at its default 0.943 ns, not
  at the grade's 0.833 ns.
* The in-order PMIC is used only in the new case. The other runs keep the
  model that drops an answer when the request changes, so their core
  resets are not checked against a late PMIC.
* The case cuts the request at one point (12.5 ns after the rise) with one
  pair of PMIC times. The AWAKE check reads VDD_SW when the testbench sees
  the interrupt, tens of cycles after it is set, and so relies on VDD_SW
  staying off for longer than that.
* ``g12-bench-check`` and ``g12-tile-bench-check`` are not in the CI lanes.
* The interface specification and the integration notes still give
  ``ID[7:0]`` as the metal revision and the PMIC bound as 1,024 cycles at
  943 ps.
