==========================================================
Run 051: top testbench, resets and the surviving mutants
==========================================================

At release 1.2 six mutants of the top's draw survived the top testbench,
three of all modules (8, 13 and 14) and three of control logic (91, 105 and
110). The ECO's configuration draws the same six from its patched copy, with
110 numbered 109. Mutant 13 now fails a new check of the stored signature
words. The other five were worked through against the specification and
probed in scratch copies of the bench, and none of them can change a top
output in RTL simulation under legal traffic. Two of them fail the
project's own off-window checks when applied by hand. The RTL and the draw
are unchanged.

1. Stored signature words
=========================

Mutant 13 inverts bit 8 of the layer 0 signature of tile 0. Every signature
of that tile and layer flips alike, so the compare sees the same values as
before and every window stays as expected. Only the stored word shows it,
and specification section 5.1 states that word: the CRC-32 of the screen
tile, the valid bit from the coverage of section 5.2, and even parity.

The SRAM model now records the first word written to each address in each
hash pass, with the pass's stamp, which the testbench sets from the frame
whose hash request the fetch engine took. A BIST run after the frame, under
the same stamp, leaves the record alone. When a frame ends, the testbench
reads the record for two screen tiles, (0, 0) and one that moves with the
frame number, in all six macros. It computes each signature from the frame's
content over the 4,096 pixels in raster order and requires the signature,
the valid bit, the four byte parities and the parity of valid and dirty to
match. The dirty bit itself is left to the windows, which the testbench
already checks. A word that was not written in the frame's own pass fails,
unless a later hash request has since been taken.

The check was seen to fail twice. Mutant 13, in the sign-off's run::

    BENCH FAIL at 25458.576 ns: frame 1: SRAM 0 word 0 (tx 0, ty 0) written as 1b9fce9222, expected signature 9fce9322, valid 1 and even parity

and a scratch copy of the compare unit that drops the write-back of
``u_sram_3``::

    BENCH FAIL at 40055.732 ns: frame 1: SRAM 3 word 0 (tx 0, ty 0) was not written in the frame's compare

The check also runs on netlists. ``signoff run signoff/dtc_top.toml
--only gatesim -j 4`` on copies of the build's synthesized netlist and
routed layout passed all twelve runs on both, from the random and all-ones
starts (``PASS gatesim 24 of 24 items passed, 268 s``), and the four-state
simulation of the routed netlist in section 3 passed its bench part
(``BENCH PASS``).

2. Runs
=======

Both mutant runs were ``signoff run signoff/dtc_top.toml --only mutants -j 4``,
before on a copy of commit ``ca61c81`` and after on ``c42bf05``, on the
same machine with other work beside them. The results are given in the
following table.

=======================================  ===============  ===============  ============
Figure                                   Before           After            Bar
=======================================  ===============  ===============  ============
Mutants caught, all modules              27 of 30         28 of 30         26 of 30
Mutants caught, control logic            17 of 20         17 of 20         14 of 20
Mutant check                             801 s            781 s            (none)
Twelve bench runs, in sequence, CPU      28.3 / 25.5 s    24.8 / 24.2 s    40 s
Twelve bench runs in the bench check,    23.8 s           32.8 s           40 s
sum of wall times, four at a time
=======================================  ===============  ===============  ============

The bench figures come from the binaries of ``--only design,bench`` runs on
the same two commits. The runs in sequence were made in two rounds, before
and after in turn. The spread between rounds and between the sign-off's
runs, which share the machine, hides the cost of the new check, which
computes 12 signatures of 4,096 pixels a frame, so no change of run time
could be measured. The lanes run, with 16 frames the longest, took 5.5 to
6.5 s of CPU before and 5.4 to 8.9 s after in three more rounds.

The sign-off's lines of the run after were::

    PASS  mutants      2 of 2 items passed, 781 s
            note: survivor 8 (all): rtl/dtc_tile_egress.sv:37: u_tile_0.u_egress.east_valid stuck at 0 in 'east_valid <= blend_valid;', in the logic of u_tile_0.u_egress.east_valid
            note: survivor 14 (all): rtl/dtc_clamp.sv:11: g_lane[0].g_clamp[0].u_clamp.pass stuck at 1 at pin B of g_lane[2].g_clamp[180].u_clamp.u_cell
            note: survivor 91 (control): rtl/dtc_power_seq.sv:134: the case match for 'PHASE_WAKE_RELEASE: begin' stuck at 1, in the logic of u_power_seq.iso_en
            note: survivor 105 (control): rtl/dtc_compare.sv:345: u_compare.hash_active stuck at 1 in 'op_enable && hash_active', in the logic of u_compare.sram_enable
            note: survivor 110 (control): rtl/dtc_frame_ctrl.sv:336: 'hash_beats_left != '0' stuck at 1, in the logic of u_frame_ctrl.hash_beats_left

The ECO's configuration was run the same way after ``make eco-copy``,
whose patches still apply to the changed testbench (two hunks at offsets
of 20 and 21 lines). Its bench passes (``--only design,bench``), and its
draw catches 28 of 30 and 17 of 20 in 692 s, with the same survivors and
110 numbered 109.

3. Survivors
============

The sign-off's proof left each of the five undecided, because it takes the
tile outputs and the fetch engine's beats as free inputs. The reason why
no port shows each of them is given in the following table.

==============================  =====================================================  ================
Mutant                          Why no top output changes                              Specification
==============================  =====================================================  ================
8, tile 0 egress valid, hold    The tile's ``east_valid`` register is cleared in a     4.1, 7
branch stuck at 0               cycle in which the tile does not advance, instead of
                                held. The lane register loads a tile's valid only in
                                the cycle after one in which the tiles advanced, and
                                the tile register then holds the beat of that
                                advance, so the held value is never read. Windows of
                                width 1 mod 8 under periodic and random east stalls
                                (a scratch scenario, W = 1,001) pass with the mutant
14, clamp of tile 2 output 180  Output 180 is bit 141 of ``sig_data``, a layer 4       5.4, 10.1, 10.2
held open                       signature bit. Whenever the clamps are closed in
                                RTL simulation the tiles are idle or in reset, and
                                the compare unit reads ``sig_data`` only in the
                                hash pass, when the clamps are open anyway
91, ``iso_en`` cleared at       ``iso_en`` falls at the second cycle of a count in     10.2, 10.3
count 1 in every phase          any phase, so the clamps open while the tiles are
                                still in reset after a core reset or during a wake.
                                The tiles' outputs are then 0 in RTL simulation
105, compare SRAM enable        ``op_enable`` is set only by a compare issue or        5.4, 6.1, 9.3
without ``hash_active``         write-back, which come only from a strobe in the
                                hash pass. A burst ends only with its pipeline
                                empty, the pass ends only after the last burst,
                                and a core reset clears ``op_enable`` at the edge
                                at which it ends the pass, so ``op_enable`` is 0
                                whenever ``hash_active`` is 0
110, hash beat count            The count differs only when a beat arrives in the      3.3, 8.1, 8.2
decremented at 0                hash pass after all 20,480 NY beats of the hash
                                request. The fetch engine must not send more beats
                                than it was asked for, and the block makes no other
                                request until the blend pass, after the hash pass
==============================  =====================================================  ================

A scratch copy of the testbench with two monitors inside the design ran all
twelve runs on the RTL. After the first core reset ``op_enable`` was never 1
while ``hash_active`` was 0, and no beat arrived in the hash pass after the
count had reached 0. Before that reset ``op_enable`` takes random values,
which no output check may judge.

Mutants 14 and 91 were applied by hand to scratch copies of the RTL, and
the project's own checks run on them. Mutant 14 holds that clamp's pass
input at 1, and mutant 91 clears ``iso_en`` in every phase but
``PHASE_AWAKE`` when the count is 1. The tiles-off check (``make
tiles-off``, random tile outputs in every off window) passes on 14, since
nothing reads ``sig_data`` while the tiles are off, and fails on 91 in both
its runs::

    BENCH FAIL at 24.047 ns: tile chain outputs 89549054 on scan_out while the tiles are isolated
    BENCH FAIL 65 errors in test power

The four-state simulation (``make four-state``) on a copy of the routed
top's netlist, with the enable pin of ``g_lane[2].g_clamp[180].u_clamp.u_cell``
tied high as the planted fault ``clamp_open_netlist`` does for another
clamp, fails on 14::

    ERROR: tests/netlist/four_state_monitor.sv:36: four-state: clamp 551 passes x while the tile is off
    FOUR-STATE FAIL 5 errors

The same netlist unchanged passes the build's own four-state run
(``FOUR-STATE PASS``). Neither own check counts in the sign-off's draw.

Mutant 8 lies in the tile's RTL. It was applied by hand to a scratch copy
(the ``east_valid`` register cleared in every cycle without ``run``) and
the tile testbench run on it in the simulator. The tile's own port shows
it, since section 4.1 has every stage hold while ``run`` is 0. Three of the
five runs fail::

    test=blend +seed=2   BENCH FAIL at 3818.480 ns: blend pass: east_valid 0, expected 1
    test=passes +seed=3  BENCH FAIL at 27.376 ns: blend pass: east_valid 0, expected 1
    test=resets +seed=4  BENCH FAIL at 38.704 ns: blend pass: east_valid 0, expected 1

The workload and hash runs pass, since they do not stall the blend pass.

4. Not checked
==============

* The five equivalences rest on reasoning and on the twelve runs with
  monitors, not on a formal proof with the port rules as constraints.
* The stored dirty bit is checked only through its parity, and the
  signature words of two screen tiles a frame, not of the whole panel.
* Coverage was not rerun on the signature check's branch alone, since that
  change adds no stimulus. The merged testbench's coverage is that of the
  release run (run 052).
* The reset value of ``west_req_y1``, a survivor at release 1.0, is not in
  this draw. The interface specification (section 1.2) defines the request
  fields only while ``west_req_valid`` is 1, so no check of them while it is
  0 was added.

5. Resets and the ECO's bench
=============================

The same testbench gained the reset cases of specification section 2.5 in
two existing runs. ``resets_core`` adds ``bist_reset_core``, a BIST run cut
by a core reset with ``BIST.START`` written again during the reset, and
checks that each macro's first access after it is the write of an all-zero
word to address 0 at edge 16, counted from the first core edge that samples
``pmic_sw_ack`` high. ``@first_request`` holds the first hash request after
a wake to the same edge, after the core reset of ``resets_core`` and after
the wake from sleep of ``power``. The checks failed on three scratch copies
of the RTL: a wake that ends one edge later (``first access of SRAM 0 ...
edge 17 ..., expected edge 16``), BIST addressing ``address ^ 1`` (``a
write of 0000000000 at address 001, expected a write of 0 at address 0``)
and a BIST whose busy and running registers are not reset. This is the run
that DR-15 of the release 1.2 review asked for, and it passes on the RTL
and on the ECO's patched RTL with the SRAM clock check on.

The ECO's patch of the testbench (``eco/tb.patch``) now ends the run with
``$fatal`` at the first rising clock edge with ``ce_in`` low in the
functional mode, so that the run exits with a failing status, and holds
``test_mode`` at 1 with ``scan_en`` at 0 through the first BIST run of the
``bist`` run (``+test_mode_bist=1`` in the ECO's design file). Each macro's
clock took 228 edges without an access in that stretch, and the run
passes, so the check's test-mode exemption is used. The planted fault
``sram_test_mode_untold`` of the ECO's sign-off drives ``test_mode``
without telling the SRAM models, and the ``bist`` run then fails at the
first edge of the stretch (25,465 ns). ``make eco-planted-check``, part of
``eco-bench-check`` in CI, runs that run in the simulator on the clean
copy, which must pass, and on the stuck-open gate and the untold case,
which must each exit with a failing status, print the check's message and
not print BENCH PASS. With the old ``$error`` in place of ``$fatal`` the
stuck-open gate's run printed BENCH PASS, and the check failed.

6. Survivors by level
=====================

The survivors of each level's draw before and after are given in the
following table. Before is the release 1.2 run (run 048), after is this
record's runs, and the release run of release 1.3 repeats them.

==================  ==============================  ==============================  =====================================================
Level               Survivors at release 1.2        Survivors now                   Answer
==================  ==============================  ==============================  =====================================================
Tile, all           24                              none                            24 caught by hash passes that start on either bank
                                                                                    (run 050)
Tile, control       103                             103                             equivalent under the reset length of section 2.3
                                                                                    (run 050)
Top, all            8, 13, 14                       8, 14                           13 caught by the stored signature check. 8 and 14
                                                                                    equivalent at the top's ports (section 3); the tile
                                                                                    testbench catches 8, the four-state check 14
Top, control        91, 105, 110                    91, 105, 110                    equivalent at the ports (section 3); the tiles-off
                                                                                    check catches 91
ECO, all            8, 13, 14                       8, 14                           as the top
ECO, control        91, 105, 109                    91, 105, 109                    as the top
==================  ==============================  ==============================  =====================================================

