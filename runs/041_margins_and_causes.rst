=================================================================
Run 041: margins from the agreement, and the hold buffers' causes
=================================================================

With the flow extracting as sign-off does (run 040), the top was rebuilt
from its floorplan with new margins and each cluster of hold buffers was
traced to its cause. Every build below is a whole top from synthesis to
its ECO stage (about five minutes on 4 threads), in a build folder of its
own; flat timing is ``make flat-timing-func_FF`` with the tiles' router
netlists and parasitics. Figures are the ECO stage's own table and the
stage reports, in ps and um2.

1. Where the hold buffers were
==============================

Release 1.0's top held 10,759 hold buffers (``make top-cell-pictures``
counts them by the load that each chain of them ends at): 4,786 before
scan inputs of the top's flops and 4,102 before tile pins, most of them
``west_data``, 2,457 of all in the egress. 7,254 came from the ECO at its
25 ps margin. The post-tree repair had padded hold by 20 ps, and the tile
clock pins by 15 ps more.

2. Builds
=========

Each build changes what the one before it showed to be a cause. Cells
added are the ECO's; cell area and hold buffers are the final stage's.

=====  ============================================================  =========  ============  =========  ===========================
Build  Change                                                        ECO cells  Hold buffers  Cell area  Flat hold, FF (tiles / top)
=====  ============================================================  =========  ============  =========  ===========================
1.0    Router's extraction, margins 45 and 25, lead -15, pads 15     7,254      10,759        5,796.2    13.6 / 19.2
base   Sign-off's extraction, ECO margins 22 and 12, tree 12, pad 8  2,061      4,991         5,480.6
A      Tiles' lead 0                                                 1,897                    5,381.2
B      Tiles' lead +10                                               1,586      2,898         5,334.3
C      B, and the layout tool's noise cures off                      1,844      3,570         4,446.6
D      C, and area priced at 3% for 1% of period                     1,685      3,129         4,384.5    9.3 / 15.1
E      D, lead +20, tile pins padded 10                              1,183      2,548         4,348.3    3.1 / -4.5
G      Tile RTL of run 042, lead 0, no pin padding                   743                      4,279.9    2.6 / 4.8
H      G, tile pins padded 5                                         1,153                    4,307.4    9.3 / 14.8
I      ECO repairs only what misses, pins padded 9                   1,173      2,213         4,323.3    11.7 / 14.8
J      I, pins padded 7                                              1,146      2,054         4,314.1    10.2 / 5.4
K      I, post-tree hold margin 14                                   1          1,112         4,272.8    1.5 / 12.8
L      K, pins padded 20                                             1,695      4,053         4,439.8    14.9 / 14.8
M      L, the ECO's hold margin as uncertainty                       131        2,489         4,348.6    14.9 / 1.7
N      M, the clk_core data inputs padded 20 in place of the pins    180        2,802         4,413.7    3.0 / 11.0
O      N, and the clk_core chain inputs                              0          2,526         4,400.3    14.2 / 12.9
=====  ============================================================  =========  ============  =========  ===========================

What each step showed:

* The layout tool's repair buffered 5,460 nets into and over the tiles and
  SRAMs for the noise of switching neighbours, 6,265 buffers at
  global route, and placement's repair, priced at 20% of area for 1% of
  period, left about 10,000 setup buffers. No limit asks for the first, and
  cell area has a release target: C and D took 950 um2 off.
* A round of the ECO that a setup miss started also repaired hold, and the
  layout tool's hold repair pads ends that meet the margin narrowly: H's
  1,153 and L's 1,695 cells were all hold buffers on a layout whose worst
  padded hold was 11.1 ps against 12. The ECO now repairs only what misses
  (I), and its hold repair takes the margin as added hold uncertainty with
  a repair margin just under 0 (M), at which that padding stops.
* The global-route estimate read hold up to 1.3 ps better than the
  extraction (I and J), so the post-tree repair takes 14 ps, 2 ps above the
  ECO's margin (K).
* Flat hold moved from 1.5 to 14.9 ps between builds that the views judged
  alike. The flat paths (``build/checks/flat_timing/func_FF.log``) showed
  why: flat timing counts the inputs' budgets from the mean arrival of all
  port registers, the tiles' too, and its reference register is a tile
  register at about 300 ps at FF, while the tiles' ingress registers and
  the egress's arrive up to 70 ps later. The top, on the tiles' views,
  counts from its own registers. The gap between the two on the worst
  input was up to 20.3 ps (K). Padding the tile pins covered ``west_data``
  but not ``east_ready`` into the egress (M, 1.7 ps) nor the chain inputs
  into the tiles (N, 3.0 ps). The minimum delay of the ``clk_core`` data
  and chain inputs is now counted 20 ps early in every hold repair of the
  top (specification, section 13.5), and the tile pins get no padding.
* A lead of +20 ps made flat hold worse (E), since the tiles' registers
  then pull the flat reference earlier still. The lead is 0, so that the
  port registers of both levels arrive together at SS.

3. Result
=========

Build O is the flow of release 1.1 (the same layout, byte for byte, was
then built in the main build folder). The ECO found nothing to repair:
setup +44.2 ps at SS and hold +12.9 ps at FF with the inputs padded. Flat
timing passed with hold +12.9 ps at FF in the functional and shift modes
(+14.2 ps inside the tiles) and setup +250.4 ps at FF. The hold buffers
per stage of the top: 991 after the tree, 1,535 at global route (2,526 in
all), none in the ECO. By the load that each chain of them ends at: 1,490
at tile pins (the padded ``west_data`` and chain inputs), 359 at data
pins of the top's flops, 265 at SRAM pins, 230 at output ports and 182 at
scan inputs (the scan hops had 4,786 at release 1.0).
