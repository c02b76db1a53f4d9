==================================================
Run 045: why the top's static VDD drop rose at 1.1
==================================================

The top's static drop on VDD rose from 1.07% at release 1.0 (run 039,
commit ``ddceaf8``) to 1.246% at release 1.1 (run 043, commit ``b4d2b22``),
while the top's power fell from 121.4 to 104.1 mW. Both commits were built
from an empty build folder (``make THREADS=4 tile-gds tile-views
top-final``, about 3 minutes each), and the power and drop checks alone ran
on each layout with ``signoff run signoff/dtc_top.toml --only power,ir
--out build/signoff/ir_only -j 4`` (8 minutes each). The worst point was
then read from the check's voltage and current files, and the power around
it from its per-instance power and the placed DEF, with short queries that
are not kept in the project.

1. Results
==========

Both runs read the recorded VDD drops again. From the two VDD reports::

    release 1.0   Total power      : 5.05e-02 W
                  Worstcase IR drop: 7.47e-03 V
                  Percentage drop  : 1.07 %
    release 1.1   Total power      : 4.90e-02 W
                  Worstcase IR drop: 8.72e-03 V
                  Percentage drop  : 1.25 %

The main figures are given in the following table. Coordinates are in um
from the die's south-west corner.

==========================================  ========================  ========================
Figure                                      Release 1.0               Release 1.1
==========================================  ========================  ========================
Power on VDD in the drop analysis           50.46 mW                  49.02 mW
SRAMs within it (Liberty and 3 mW each)     35.89 mW                  35.89 mW
Worst VDD drop                              7.47 mV (1.067%)          8.72 mV (1.246%)
Worst point                                 61.5, 429.0               141.9, 393.4
Place                                       Clamp channel             West end of an egress
                                                                      row, against the halo of
                                                                      ``u_sram_4``
Cell at the worst point                     ``clkbuf_2_0__f_clock_``  ``clkbuf_3_5__f_clock_``
                                            ``core_band_4_out``       ``core_band_4_out``
                                            (BUFx12f, 21.1 uW)        (BUFx12f, 19.5 uW)
Nearest via stack to the straps             2.0 um, on both sides     4.7 um, on one side
Drop at that via stack                      6.85 mV                   5.3 mV
Drop at 141.9, 393.4                        4.78 mV                   8.72 mV
Power within 10 um of 141.9, 393.4          0.04 mW                   0.12 mW
Power within 25 um of 141.9, 393.4          0.70 mW                   0.90 mW
Fanout buffers of ``clk_core`` band 4       5                         7
==========================================  ========================  ========================

The worst VDD drop of each region is given in the following table, in mV.

=======================  ===========  ===========
Region                   Release 1.0  Release 1.1
=======================  ===========  ===========
Egress strip             6.91         8.72
Clamp channel            7.47         7.57
West channel and tiles   7.02         6.82
Compare channel          6.05         5.78
West SRAM column         6.02         5.69
East SRAM column         5.29         4.83
=======================  ===========  ===========

2. Cause
========

The fall in the top's power is almost all in the tiles (70.99 to 55.05 mW),
which sit on VDD_SW. The load on VDD fell only by 1.43 mW, and the SRAMs
carry 35.89 mW of it in both releases. The rise is therefore not a matter
of total current.

The worst point moved from the clamp channel to the west end of one egress
row beside the east SRAM column. Rows there run from the macro's halo
(x = 141.3) to the first via stack from the M1 and M2 rails to the M5
straps, at x = 146.1, so the first 4.7 um of each row is fed from its east
end only. At release 1.1 a band-4 fanout buffer of the clock tree stands
at the start of that stub. Its 28 uA flows along 4.7 um of rail and drops
about 3.4 mV there, on top of 5.3 mV at the via stack. The rows above and
below read 4.8 to 4.9 mV, as the same spot read at release 1.0, where no
cell of note stood on the stub. The power density round the point is low
(0.4 uW/um2 over a 50 um square, against 1.8 uW/um2 in the clamp channel), so the
worst point is set by that one cell on a stub. Every point of release 1.1
above 7.57 mV lies on these stubs, and without them the top's worst would
be the clamp channel's 7.57 mV (1.08%), as at release 1.0.

Release 1.1 placed the top again with repair priced at 3% of area for 1%
of period (20% before), and built its clock tree on that placement (run
041). The tree builder then split band 4 into seven groups where it had
made five. One of them, ``clkbuf_3_5__f``, drives six leaf buffers in the
compare channel (x = 108 to 114) and fourteen in the egress strip (x = 144
to 156). Its sinks straddle the east SRAM column, so the buffer went to the
nearest legal site east of ``u_sram_4``, the start of a row. At release
1.0 the nineteen egress leaves of band 4 had a fanout buffer of their own
at 156.8, 409.1, beside a via stack. The same row ends hold the band roots
of bands 2 and 3 and a fanout buffer of band 3 at release 1.1
(``clkbuf_1_1__f_clock_core_band_3_out``, 8.18 mV), and the band-3 root and
the first tree buffer of band 1 at release 1.0 (6.69 mV). The stub is a
weakness of the grid along the east side of the east SRAM column, which
shows wherever the tree puts a strong buffer there.

3. Not checked
==============

No cure was tried. A via stack to the straps at each row end beside the
SRAM halos, or a keep-out on the first 5 um of those rows for cells over a
few uW, would be expected to bring the top back to about 1.08%. Release 1.2
keeps release 1.1's placement frozen but for the six SRAM clock buffers,
and 1.246% is within the top's 2.0% share. The row ends beside the other
SRAM halos were not examined, and why the tree builder grouped band 4
differently was not traced beyond the change of placement.

These builds had no tile sign-off report, so these runs counted the
tiles at 0 W. VDD carries no tile current and read the recorded figures,
but the VDD_SW and VSS figures of these runs leave the tiles out and are
not compared here. The macro power is what the SRAM's Liberty and the 3 mW
of the sign-off configuration state, so every figure here is an estimate.
