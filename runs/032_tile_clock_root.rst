=====================================
Run 032: hand root of the tile clock
=====================================

The top's registers are balanced against the tiles' registers, so every
picosecond of the tile's insertion delay (206 ps at SS in its model) is
also in the top's. The tile holds 2,773 registers: 1,405 behind the
blend gate, about 160 behind each of the six CRC gates, about 195 behind
each of the west and signature gates, and 20 without a gate. The builder
put the nine gates at the leaves of a tree of their own, two buffers below
its root, and one leaf buffer behind each gate::

    clk_core (in) 14.6 | clkbuf_0 39.1 | clkbuf_3_3__f 34.9 | clkbuf_leaf_4 36.6 |
    u_sig_gate GCLK 31.3 | clkbuf_leaf_3 44.0 | register at 201.0 (early derate)

``flow/dtc_tile/cts.tcl`` was changed to drive every gate from one root
buffer, to hang the registers without a gate on a buffer in a gate's
place, to let the builder make a tree behind each gate alone
(``-clk_nets``), and to pad the earlier groups with delay cells until
their means met the latest one's. A second version put the root at the
pin, sized the gates to ``ICGx8DC``, and took out the head buffer that the
builder adds behind each gate.

1. Results
==========

The blend group came out faster, at 183 ps behind the pin (early derate),
but it needs two buffer levels behind its gate for 1,405 registers, so
the old tree was only 18 ps from that floor. The padding went wrong: at
the tree stage the estimates put the blend group 60 to 80 ps later than
its routed arrival, so the other groups were padded past it, up to three
``BUFx2`` cells each::

    clock_root 28.0 | clock_delay 43.5 | 23.1 | 33.3 | crc_gate[1] GCLK 36.1 | leaf 43.9

The figures of the tile's final layout are given in the following table
(flow figures of the final stage, ps; insertion from the SS and FF
models).

==============================  ===============  ===============  ===============
Figure                          Run 029          Hand root        Root at pin,
                                                                  large gates
==============================  ===============  ===============  ===============
Insertion delay, SS model       206.0            240.4            243.7
Insertion delay, FF model       114.5            128.5            137.8
Setup WNS, SS                   +31.4            +34.3            +20.2
Hold WNS, SS                    +29.2            +36.1            +18.7
Hold WNS, FF                    +13.9            +11.3            +11.7
==============================  ===============  ===============  ===============

The builder's own tree was kept, and the tile's views are those of run
029, byte for byte.

2. What limits it
=================

The blend gate sets the tile's insertion, and its registers stand 18 ps
from the best that a root and two levels can reach. The groups can only
be evened out on arrivals that the tree stage does not estimate well
enough. Padding after routing, or the builder balancing the groups as it
does now, would be needed.

3. What was not checked
=======================

Neither version went to the top or to the sign-off command.
