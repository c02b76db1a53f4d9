=======================================================
Run 035: a lane register stage before the skid buffer
=======================================================

The top's worst setup path at the sign-off of run 029 (functional mode, SS,
``clk_core`` at 943 ps) starts at the east output of ``u_tile_7``, the
southern tile, and crosses the die through its clamp, the OR of the eight
lane valids and the skid buffer's write enable, to a skid data register::

    Startpoint: u_tile_7 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_egress.skid_data[3][186]$_DFFE_PP_
         0.3825    0.7228 ^ u_tile_7/east_valid (dtc_tile)
         0.0421    0.7649 ^ g_lane[7].g_clamp[4].u_clamp.u_cell/Y (AND2x2_ASAP7_75t_R)
         0.0452    1.4006 ^ remap59180/Y (AO22x1_ASAP7_75t_L)
                   1.4101   data required time
                   0.0094   slack (MET)

The tile's output leaves 382 ps after its clock pin, which leaves about
640 ps for a wire of up to 674 um and a write enable that fans out to every
skid register. The path met by 9.4 ps only.

1. Change
=========

Commit ``eb55fb1`` puts a lane register behind each tile's clamps. It loads
the lane's valid and data in the cycle after the tiles advanced, as the skid
buffer did before, and the skid buffer takes the eight lane registers as one
beat at the next edge. The crossing of the column now starts at a top
register. The stage adds one beat in flight between a fall of ``room`` and
the last capture, so the skid buffer grows from five to six entries with
the room threshold unchanged. A scratch copy of this RTL with five entries
fails the bench's overflow assertion::

    fail run/test=stalls: %Error: dtc_egress.sv:270: Assertion failed in dtc_tb.dut.u_egress.skid_never_overflows
    fail run/test=edges: %Error: dtc_egress.sv:270: Assertion failed in dtc_tb.dut.u_egress.skid_never_overflows

The west-to-east latency is measured by the testbench's east monitor,
which counts each pixel beat from its west take to the edge after which it
is first offered. The workload run's update frame prints it as
``west_to_east_cycles`` and fails above 17, the specification's limit. No
testbench constant holds the old figure, so the testbench is unchanged. The
tile testbench measures the tile's own 12 edges, which did not move. The
reference model states no latency, and ``make model-check`` passes (50 tests,
every expected file matches).

2. Results
==========

The runs were ``signoff run signoff/dtc_top.toml --only
lock,design,bench,coverage,mutants -j 4`` (14 minutes), ``make top-synth``
after ``make tile-views`` and ``make tiles-off``, all at ``eb55fb1``. The
figures before are those of run 029 and of the top synthesis of the frozen
RTL. They are compared in the following table.

==================================  ======================  ======================
Figure                              Before                  After
==================================  ======================  ======================
Bench, twelve runs                  pass                    pass
``west_to_east_cycles``             14                      15
``blend_cycles_per_beat``           1.0007                  1.0007
``update_cycles_per_kpixel``        250.57                  250.58
``split_cycles_per_kpixel``         247.47                  247.49
``split_blend_cycles_per_beat``     1.0009                  1.0010
Lines covered                       99.81% (1054 of 1056)   99.81% (1062 of 1064)
Branches covered                    99.56% (448 of 450)     99.56% (454 of 456)
Mutants, all                        26 of 30                26 of 30
Mutants, control logic              17 of 20                17 of 20
Top synthesized instances           21,898                  23,507
Top flops                           4,890                   5,386
Top synthesized area                41,956.4 um2            42,201.5 um2
Synthesis estimate of slack         0 ps                    1 ps
Tiles off (own check)               pass                    pass
==================================  ======================  ======================

The 496 new flops are 248 lane registers and the sixth skid entry. The
survivors are those of run 029. One mutant of the draw fell in the new
logic (lane valid bit 7 stuck at 0 on its way into the skid buffer), and the
``sprite`` run caught it.

3. Not checked
==============

No layout was made, so the slack of the new paths (tile to lane register,
lane register to skid buffer) is not known. The floorplan scripts do not
yet fix the lane registers beside their tiles, and global placement decides
where they stand. The netlist simulations, equivalence, the sign-off's RTL
check and the four-state netlist run were not run. The top chains now hold
about 673 flops each against a limit of 800, which is arithmetic and was not
stitched.
