===========================================
Run 005: testbench, coverage and mutants
===========================================

The testbench, coverage and mutants were run on the RTL of commit
``a872f8b`` with the testbench of the commit after it, by ``signoff run
signoff/dtc_top.toml --only lock,design,bench,coverage,mutants -j 4``. All
twelve runs pass, in 25.7 s of simulation against the 40 s allowed.

1. Results
==========

The figures are given in the following table, against those of the first
testbench (commit ``8760f4d``).

=======================================  ===============  ===============  =========
Figure                                   First bench      This run         Bar
=======================================  ===============  ===============  =========
Lines covered                            99.1%            99.15%           90%
Branches covered                         98.6%            98.89%           90%
Mutants caught, all modules              22 of 30         24 of 30         26 of 30
Mutants caught, control logic            17 of 20         17 of 20         14 of 20
=======================================  ===============  ===============  =========

2. Survivors answered
=====================

Three survivors were answered with better tests. A panel that narrows to 4,
6, 11, 21, 26, 31 and 36 screen-tile columns and back, with no change, now
catches a wrong lane column in the compare unit. A frame in which layers 0, 1
and 2 each change inside one screen tile catches a wrong column select in a
CRC engine. A core reset held through a fabric reset, with a wake written
during it, catches a status counter stuck in the crossing.

3. Survivors of the top's draw
==============================

The remaining survivors were judged by reasoning, with no formal proof.
Three rows were corrected at release 1.1 from the mutated netlist and the
bench logs of a mutant run on the release 1.0 layout, and from a rerun of
all twelve bench runs with and without each survivor, comparing every top
output cycle by cycle. One survivor, the reset value of ``west_req_y1``,
is seen at a port, so the section's first title, "Survivors that no
port-level test can catch", was wrong.

======================================  ================================================================
Mutant                                  Why the ports can't show it
======================================  ================================================================
BIST finishes one cycle early           It drops only a mismatch on the last read, and the testbench
                                        can't make a memory fail
Tile egress valid, hold branch          The mutant clears the tile's ``east_valid`` register in a stall
                                        cycle instead of holding it. The top's lane register takes a
                                        tile's valid only in the cycle after the tiles advanced, so the
                                        held value is never read, and no top output changes in any of
                                        the twelve runs. The tile testbench catches it
Signature bit 8 inverted in one CRC     Every signature of that tile and layer flips alike, and it is
                                        compared only with its own kind
Clamp pass stuck at 1                   Tiles stay powered in RTL simulation, so an isolated output is 0
Extra SRAM 5 reads while coalescing     Nothing uses the read data outside the coalescer's valid cycle
Reset value of ``west_req_y1``          Seen at the port: ``west_req_y1`` reads 0x800 from a core reset
                                        until the first frame starts, while ``west_req_valid`` is 0. The
                                        fetch monitor reads the request fields only while valid, so the
                                        bench misses it
``iso_en`` never raised again on sleep  Tiles stay powered in RTL simulation and their ``scan_out`` is
(control)                               tied to 0, so only an isolated, unpowered tile shows it. The
                                        project's tiles-off check catches it, but that check does not
                                        count in the sign-off's draw
Compare SRAM enable gate (control)      Its other input is already 0 whenever ``hash_active`` is 0
Hash beat count (control)               Shows only if the fetch engine sends beats it was not asked for
======================================  ================================================================

The bar for all modules is therefore unmet, at 24 of 30. The item stands in
``signoff/pending``.
