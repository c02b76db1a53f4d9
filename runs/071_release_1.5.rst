=========================================
Run 071: release run of release 1.5
=========================================

``make signoff`` ran once, uninterrupted, on a clean clone of commit
``033f498`` with an empty build folder, on a machine of 15 cores and 48 GB,
from 07:01:45 to 09:56:06 UTC on 2026-12-24 (2 hours 54 minutes, 12
sign-off jobs). Other work shared the machine: simulations of two to four
cores, layout builds under ``nice`` and, from 07:40 to 08:10, two slack-only
sign-off runs of 2 jobs each. No ``RECORD`` was given, so every whole run
compared its figures with ``runs/signoff.csv``. The run ended with::

    12 passed, 0 failed (09:56:06)

Commit ``033f498`` is therefore release 1.5. The commits after it change
documents and the flat timing check only.

1. Steps
========

The steps and their results are given in the following table (UTC).

========  ============================================================  ================================================
Start     Step                                                          Result
========  ============================================================  ================================================
07:01:45  Build of every layout of both grades                          pass, 14.6 minutes
07:16:21  ``layout-sums``, releases 1.2, 1.4 and 1.5                    pass, 18 of 18 files
07:16:23  Both hand-offs, drop-in check and its plant                   pass
07:27:13  Whole run of ``dtc_tile_g12``                                 SIGNOFF PASS, 29 checks, record 19 of 19
07:33:53  Whole run of ``dtc_top_g12``                                  SIGNOFF PASS, 31 checks, faults 11 of 11,
                                                                        record 25 of 25
08:14:42  Whole run of ``dtc_tile_g12_spares``                          SIGNOFF PASS, 28 checks
08:18:56  Whole run of ``dtc_top_g12_spares``                           SIGNOFF PASS, 30 checks, levels 1 of 1
08:44:02  Own checks on the spare top, beside the tile's undrawn        6 of 6, and DRC REST PASS (2,211 markers,
          DRC windows                                                   all stock)
08:53:11  Release run of ``dtc_tile_g12_spares``                        SIGNOFF PASS
08:57:06  Release run of ``dtc_top_g12_spares``, beside the top's 924   SIGNOFF PASS, and DRC REST PASS (924 windows in
          undrawn DRC windows on 8 jobs                                 3,538 s, 1,104,528 markers, all stock)
========  ============================================================  ================================================

2. Figures
==========

The main figures, read from each run's report, equal those of run 066, as
the following table shows.

==============================  ==========  ==========  ========
Run                             Setup, SS   Hold, FF    Power
==============================  ==========  ==========  ========
``dtc_tile_g12``                +25.7 ps    +13.6 ps    7.99 mW
``dtc_top_g12``                 +21.6 ps    +15.2 ps    97.31 mW
``dtc_tile_g12_spares``         +25.7 ps    +13.7 ps    7.99 mW
``dtc_top_g12_spares``          +23.6 ps    +15.2 ps    97.32 mW
``dtc_top_g12_spares``, release +23.6 ps    +15.2 ps    97.32 mW
==============================  ==========  ==========  ========

The top's bench gave 250.58 update cycles per kilopixel and a west-to-east
latency of 15 cycles in every run. The level figures of the own checks
gave a ``clk_core`` insertion delay of 584.8 ps mean at the top (555.4 to
605.5 ps) and tile port registers at 576.9 to 595.4 ps.

3. Not run
==========

The release run does not run the base grade's sign-off, which stands on
release 1.4's run (run 057), nor the flat timing floors of run 067, which
came after commit ``033f498``. The late PMIC plant runs in CI, not in the
release run.
