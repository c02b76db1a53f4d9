==========================================
Run 044: release 1.1 from a clean checkout
==========================================

``make signoff`` ran on a clean clone of commit ``b4d2b22`` with an empty
build folder, on 8 sign-off jobs, without ``RECORD``, so that both whole
runs compared their main figures with the committed ``runs/signoff.csv`` of
run 043. It started at 18:21:33 and ended at 19:48:13 (86 minutes 41
seconds). For part of that time it shared the machine's 15 cores with the
CI run of the same commit (12 minutes) and with DRC draws on 8 and then 6
jobs. Every step passed::

    === tile-gds tile-views tile-picture top-final: pass                (3 min)
    SIGNOFF PASS dtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS dtc_top: 31 passed; not applicable: frozen, antenna, rebuilt
    === own-checks: pass
    SIGNOFF PASS dtc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels   (release)
    SIGNOFF PASS dtc_top: 31 passed; not applicable: frozen, antenna, rebuilt                    (release)
    6 passed, 0 failed (19:48:13)

The record check passed in both whole runs (25 figures at the top), and
the faults check of the top's release run caught all nine planted faults,
the flat timing fault among them. The top's DEF and the GDS of both levels
were the same, byte for byte, as those of run 043, so every figure of run
043 stands for release 1.1.

The steps' start times were: build 18:21, tile 18:24, top 18:30, own
checks 19:02, tile release 19:12, top release 19:18. At release 1.0 the
same steps took about 85 minutes on this machine (run 039), and 2 hours 16
minutes were reported for a clean run of that release on another machine of
the same kind.
