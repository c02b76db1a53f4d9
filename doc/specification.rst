=====================================
Oamaru-DTC Damage-Tracking Compositor
=====================================

Oamaru-DTC is the damage-tracking layer compositor of a display controller.
Each frame it hashes every 64 x 64 screen tile of up to six layers, compares
the signatures with those of the last frame, merges the changed screen tiles
into rectangles, and blends and sends only those rectangles to a command-mode
panel that keeps its own frame memory. It is built in ASAP7 with a 1.06 GHz
core clock, as eight identical tiles under a top level that holds six
2048 x 39 SRAM macros.

The ports, registers and request ordering are given in the interface
specification. The checks against the design review are listed in the design
review table.

1. Architecture
===============

1.1 Levels
----------

The design has two levels. The tile (``dtc_tile``) is a hardened partition
that is placed eight times as ``u_tile_0`` (north) to ``u_tile_7`` (south).
Tile k owns the 320-pixel strip x = 320k to 320k + 319 in the hash pass and
lane k of every beat in the blend pass. The top (``dtc_top``) holds the rest.

The units and their planned sizes are given in the following table. The sizes
are synthesized instance counts, and section 12 gives the measured ones.

=====  ====================  =================================================  ============
Level  Module                Function                                           Estimate
=====  ====================  =================================================  ============
tile   ``dtc_tile_ingress``  West input register, strip column and row count    600
tile   ``dtc_crc32`` (x6)    CRC-32 of 32 bits a cycle, five column states      6 x 1,300
tile   ``dtc_blend``         Six-layer over-blend to RGB101010                  13,000
tile   ``dtc_over`` (x5)     One over stage of two cycles, inside the blend
tile   ``dtc_tile_egress``   Pixel and signature output registers               800
tile   ``dtc_tile_ctrl``     Pass control, hash and blend clock gates           2,800
top    ``dtc_ahb_regs``      AHB-Lite slave, registers, descriptors, interrupt  2,400
top    ``dtc_cdc``           Command and status handshakes between clocks       500
top    ``dtc_frame_ctrl``    Command dispatch, frame passes, fetch requests     700
top    ``dtc_compare``       Signature compare, SRAM read-modify-write          4,000
top    ``dtc_coalesce``      ``RECT_SLOTS`` open rectangles, a tile a cycle     2,500
top    ``dtc_rect_queue``    Closed rectangles waiting for the blend pass       600
top    ``dtc_egress``        Window headers, skid buffer, east registers        2,500
top    ``dtc_bist``          March C- of the six SRAMs                          600
top    ``dtc_power_seq``     PMIC handshake, isolation, tile reset and clocks   200
top    ``dtc_clamp``         Isolation AND gate on VDD, one per tile output     1,848
top    wrappers              ``dtc_sram``, ``dtc_icg``, ``dtc_sync``,           100
                             ``dtc_reset_sync``
=====  ====================  =================================================  ============

Layout adds about 4,500 buffers to the top (SRAM hold buffers, signature
repeaters, shift hold buffers and the ``iso_en`` tree), so the top was planned
at about 16,000 synthesized and 20,500 placed instances.

The first synthesis corrected these sizes. The tile came to 12,326 instances
against 25,000, because a 10 x 8 product with a shift-add division by 255 and
a 32-bit parallel CRC update are smaller than estimated (about 800 cells for
each CRC engine and 6,700 for the blend). The top came to 21,863 instances
with ``RECT_SLOTS`` at 4, because each of its 4,892 flops costs a flop and an
inverter, and because the two descriptor copies and the five-entry skid buffer
of 248-bit beats hold about 2,400 flops between them. The planned sizes are
therefore 12,300 synthesized instances for the tile and 21,900 for the top,
about 120,300 in all, and no function was added or removed to move them. The
lane registers and the sixth skid buffer entry of section 7 later brought the
top to 23,507 synthesized instances and 5,386 flops. Sign-off counts
23,746 synthesized cells and 5,388 registers in release 1.6's base grade
top, and 23,644 and 5,389 in the 1.2 GHz grade's (run 070).

1.2 Sizing parameter
--------------------

``RECT_SLOTS`` in ``dtc_pkg`` sets the number of open rectangles of the
coalescer. It may lie between 4 and 12. It changes only how coarse the
rectangles are, never the throughput bound of section 3.4. It is set to 4, the
value that brings the top nearest its planned 16,000 synthesized instances at
the first synthesis (22,399 instances with 8 slots and 21,863 with 4).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two clocks are given in the following table.

============  ============  ========  ===================================================
Clock         Port          Period    Logic
============  ============  ========  ===================================================
``clk_core``  ``clk_core``  943 ps    Tiles, compare, coalescer, egress, BIST, sequencer
``clk_fab``   ``clk_fab``   1,876 ps  AHB-Lite registers and interrupt
============  ============  ========  ===================================================

The clocks are asynchronous to each other. Every tile clock is ``clk_core``
behind one clock gate in the top, which the power sequencer closes while the
tiles are off.

``clk_fab`` may stop between AHB-Lite transfers while ``rst_fab_n`` is high.
The core goes on, and the status and interrupts follow once ``clk_fab`` runs
again. ``rst_core_n`` must stay high while ``clk_fab`` is stopped, because the
fabric sees a core reset only by sampling it on ``clk_fab``.

2.2 Modes
---------

In the functional mode (``func``) ``scan_en`` and ``test_mode`` are 0. In the
shift mode (``shift``) both are 1 and both clock ports run at 5,000 ps. Every
clock gate has ``test_mode`` on its test enable. Each scan chain stays inside
one clock domain. Uncertainty is 28 ps for setup and 8 ps for hold in both
modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation on cells and nets and 10% on the SRAMs, which have only a
typical view.

2.3 Resets
----------

``rst_core_n`` and ``rst_fab_n`` are asynchronous active-low inputs. Each is
synchronized in its own domain by the two stages of ``dtc_reset_sync``. Each
reset therefore takes effect at the third rising edge of its clock after its
port falls, and is released two edges after its port rises. The effects below
and the cases of the interface specification count from those edges. The scan
flops of the kit have no asynchronous reset, so every register is reset
synchronously, and each clock must run while its reset is asserted. A reset
must be held for at least four cycles of its clock.

A reset of one domain leaves the other running. The effect of each is listed
in the following table.

==================  ===============================================================================
Reset               Effect
==================  ===============================================================================
``rst_core_n``      Every ``clk_core`` register is cleared, including the committed descriptors.
                    The frame, BIST run or power sequence in progress ends. While the reset is
                    in effect ``west_ready``, ``west_req_valid`` and every east valid are 0. The
                    power sequencer closes the clamps and holds the tiles in reset, then turns
                    VDD_SW off and on again (section 10.3). ``west_cancel`` is raised until the
                    fetch engine acknowledges (section 8.3). The next frame is a full refresh.
                    The fabric side sees the reset through a synchronizer, holds every command
                    write until it sees the core out of reset, and sets ``IRQ_STATUS.ABORT``
                    if work was cut off.
``rst_fab_n``       Every ``clk_fab`` register is cleared, including the descriptor registers and
                    the command slot. A transfer that arrives during the reset is held with
                    ``ahb_hreadyout`` low until the reset ends, and is then carried out. A
                    transfer whose data phase was waiting when the reset began is ended with
                    OKAY and has no effect. The core finishes what it has taken with the
                    descriptors that it last committed.
``rst_n`` (tile)    Driven by the power sequencer from a ``clk_core`` register. Held for at least
                    ``TILE_RESET_CYCLES`` (8) cycles with the tile clock running and every tile
                    clock gate open.
==================  ===============================================================================

Every clock gate ahead of registers is open while the reset of its domain is
asserted, so that a synchronous reset reaches every stage. The clock gates of
the SRAM macros (section 9.3) do not follow this rule. They follow their
enables, which are reset to 0, so they are closed in a core reset, and the
macros have no reset that would need an edge. No port accepts a transfer
while the logic behind it is in reset.

Registers power up in any state. Both resets must therefore be asserted at
power-up, with their clocks running, for the four cycles given above. The AHB
front end holds a transfer that starts during the fabric reset until the reset
ends, so a data phase that it holds from power-up cannot be told from such a
transfer. It is cleared either in the first cycle of the fabric reset, which
the block sees only when ``rst_fab_n`` falls after the synchronizer has shown
it high, or in a cycle of the reset in which ``ahb_hready`` is 1 and no
transfer to the block starts.

An AHB-Lite interconnect in reset selects its default slave, which drives
``ahb_hready`` to 1, and its masters drive IDLE, so a power-up reset shared
with the bus meets the second condition. Where ``ahb_hready`` is looped back
from ``ahb_hreadyout`` with no interconnect, ``rst_fab_n`` must be high for at
least three ``clk_fab`` cycles before it is first asserted. Otherwise a data
phase held from power-up ends, when the reset ends, as a transfer that no
master made, and a four-state simulation that starts from all X can keep
``ahb_hreadyout`` unknown.

2.4 Crossings
-------------

The crossings are listed in the following table. Each uses ``dtc_sync``.

=======================  ====================  ========================================================
Crossing                 Direction             Scheme
=======================  ====================  ========================================================
Command slot             ``clk_fab`` to core   Four-phase request and acknowledge. Code and descriptor
                                               snapshot held stable from request to acknowledge.
Status snapshot          core to ``clk_fab``   Four-phase request and acknowledge. Snapshot held
                                               stable from request to acknowledge.
Core reset status        core to ``clk_fab``   Level, synchronized. Holds command writes.
``pmic_sw_ack``          outside to core       Level, synchronized.
=======================  ====================  ========================================================

The receiving synchronizers are cleared by their own domain's reset. Because
both handshakes are four-phase and the request register of each sender is
cleared by its own reset, a reset on either side never creates a request
(the interface specification, section 4, gives the cases).

The core takes a new status snapshot as soon as the fabric has acknowledged
the last one. With each synchronizer counted at three cycles of its receiving
clock, one round of the handshake takes at most 6 fabric and 8 core cycles,
and the next request reaches the fabric within 3 more fabric cycles. The
fabric therefore loads the snapshot that carries a change of a core status
field within 8 core cycles and 9 fabric cycles of the change, 24.4 ns with the
clocks of section 2.1, and shows it one fabric cycle later.

The fabric compares the counts of each snapshot with those of the one before.
A step of the frame, BIST, sleep or wake count sets ``FRAME_DONE``,
``BIST_DONE``, ``ASLEEP`` or ``AWAKE`` in ``IRQ_STATUS``, but only when its
snapshot is loaded while the fabric sees the core out of reset. A step that
the core makes less than 8 core cycles and 9 fabric cycles before
``rst_core_n`` is asserted can therefore be lost: its interrupt bit is not
set, and the core reset clears the count. The frame control lowers its busy
bit, the BIST its busy bit and the power sequencer its sleeping or waking
state at the edge at which their count steps, so for a lost step the
fabric's last snapshot shows the core busy and ``IRQ_STATUS.ABORT`` is set
instead. A step made earlier is loaded while the fabric still sees the core
out of reset.

The fabric sets ``IRQ_STATUS.ABORT`` in the first cycle in which it sees the
core in reset when its last snapshot shows a frame, a BIST run or a power
sequence in progress, when ``STATUS.CMD_PENDING`` is 1, or when fewer than two
snapshots have been loaded since ``STATUS.CMD_PENDING`` last fell. That bit
falls only after the core has taken the command and dropped its acknowledge,
and the core takes the second of those snapshots after the fabric has loaded
the first, so that snapshot shows the command running or its count stepped.
A core reset at any cycle after a command's write therefore leaves the
command's ``IRQ_STATUS`` bit, ``ABORT``, or the command in the slot, where it
is taken after the reset. A command taken with no effect (``CTRL.WAKE`` while
awake, ``CTRL.SLEEP`` while asleep) also sets ``ABORT`` when a core reset
follows it that closely.

2.5 Reset cases
---------------

After a core reset no SRAM is accessed until the sequencer's wake has ended,
because the frame control takes a command only while the block is awake or
asleep, and the sequencer is waking from the end of the reset until then
(section 10.3). The earliest access is made by a BIST run whose
``BIST.START`` waits in the command slot, such as one written during the
reset, which the AHB front end holds until the reset ends. A frame's first
access, a compare read, comes only after its hash pass has finished a screen
tile.

The access is counted from the first ``clk_core`` edge that samples
``pmic_sw_ack`` high, as edge 1. The sequencer sees the acknowledge at edge
3, releases the tile reset at edge 11 and ``iso_en`` at edge 13, and is then
awake. The waiting command is taken at edge 14 and BIST starts at edge 15.
Its first access is made at edge 16, in all six macros, and writes the
all-zero word to address 0. A ``CTRL.KICK`` that waits in the slot instead
has its hash request offered, with ``west_ready`` high, for the same edge 16.
A kick taken while asleep wakes the block by the same sequence and keeps
edge 16. After a ``CTRL.WAKE`` the frame control leaves its wake state at edge
14, so the command waiting behind it is taken one edge later, and its hash
request or first SRAM access comes at edge 17. In silicon the acknowledge
synchronizer can take one edge more to resolve, which moves each of these
edges one later than in simulation. The sequencer raises ``pmic_sw_req``
only after the acknowledge has been low for 1,024 cycles (1,160 in the
1.2 GHz grade, section 14.3), so the first access comes more than 1,040 core
cycles after the reset ends.

Each reset is given in the following table with the testbench runs that
apply it. The runs are those of the top testbench unless the tile testbench
is named. Edges are counted as above.

======================  ==============================  ==============================  ==============================  ==============================
Reset                   Clears                          Alone in mid-traffic            Port access in the first cycle  Earliest SRAM access after it
                                                                                        after it
======================  ==============================  ==============================  ==============================  ==============================
``rst_core_n``          Every ``clk_core`` register,    ``resets_core``, in mid-hash    ``resets_core``, a ``STATUS``   ``resets_core``, a
                        and the frame, BIST run or      and mid-blend                   read in the first fabric cycle  ``BIST.START`` held through
                        power sequence in progress      (``kick_reset_core``) and in    after the resets in mid-hash,   the reset makes its first
                        (section 2.3)                   mid-BIST (``bist_reset_core``)  in mid-blend and while idle.    access at edge 16
                                                                                        The fetch engine keeps          (``bist_reset_core``)
                                                                                        offering the beats of the cut
                                                                                        frame, which the block must
                                                                                        not take before the
                                                                                        ``west_cancel`` handshake ends
``rst_fab_n``           Every ``clk_fab`` register,     ``resets_fab``, during a        ``resets_fab``, an              None. The SRAM enables are
                        with the descriptors and the    frame, with a kick in the       ``IRQ_ENABLE`` write in the     ``clk_core`` registers, which
                        command slot (section 2.3)      slot, one held behind it and a  first fabric cycle after the    this reset does not clear, so
                                                        write during the reset          second reset                    the frame in progress keeps
                                                                                                                        every access (section 9.3)
``rst_n`` (tile)        Every tile register. One        Not at the top, because the     ``power``, the hash request of  None. The tiles hold no SRAM
                        register, ``tile_rst_n`` in     sequencer asserts it only in a  a kick written while asleep at  control, and the SRAMs and
                        the sequencer, drives           sleep, which is taken while no  edge 16 of the wake, where the  their control stay on VDD
                        ``rst_n`` of all eight tiles    frame or BIST run is in         tile reset ends at edge 11      (section 10.1)
                                                        progress, and after a core      (``@first_request``). Tile
                                                        reset. Tile testbench,          testbench, ``resets +seed=4``,
                                                        ``resets +seed=4``, in          a beat in the first cycle
                                                        mid-hash and mid-blend          after
VDD_SW drop and wake    All tile state, with the        None. ``CTRL.SLEEP`` is taken   ``power``, the hash request of  None. The SRAMs and their
(section 10.2)          clamps closed. The top and the  only while no frame or BIST     a kick written while asleep at  control are on VDD and keep
                        SRAMs keep theirs, so the       run is in progress. ``power``   edge 16 of the wake             their state. ``power`` runs
                        signatures survive              writes it right after a kick,   (``@first_request``)            BIST while asleep
                                                        and the sleep follows the
                                                        frame
Sequencer restart       The sequencer, which starts     Only with a core reset.         ``resets_core``, the hash       ``resets_core``, edge 16
after a core reset      with the clamps closed, the     ``power``, during power-down    request of a kick written       (``bist_reset_core``)
(section 10.3)          tile reset asserted and         with ``pmic_sw_ack`` still 1.   during a core reset at edge 16
                        ``pmic_sw_req`` low             ``resets_core``, during frames  of the wake
                                                        and BIST                        (``@first_request``)
======================  ==============================  ==============================  ==============================  ==============================

BIST gives no reset. It writes every word of the six macros and makes the
next frame a full refresh. The power sequencer gives only the tile reset.

3. Frame sequence
=================

3.1 Passes
----------

Software writes the panel size and the layer descriptors and then sets
``CTRL.KICK``. The frame then runs as follows.

1. Commit. The core takes the command, and with it the descriptor snapshot.
   The descriptors of the previous frame are kept for move detection.
2. Hash pass. The block requests the whole panel from the fetch engine in
   strip order. Each tile computes the CRC-32 of every layer for each screen
   tile of its strip. The compare unit compares the six signatures of each
   finished screen tile with the stored word and writes the new word, with its
   dirty bit, back.
3. Coalesce and blend. The coalescer reads the six SRAMs in screen-tile raster
   order, one screen tile a cycle, ORs the dirty bits of the six layers, and
   builds rectangles. Each closed rectangle is requested from the fetch engine
   and sent east as a window header followed by its blended pixels.

The frame ends when the last east beat of the last window has been accepted,
or, with no window, when the coalescer has finished. ``FRAME.COUNT`` then
increments and ``IRQ_STATUS.FRAME_DONE`` is set.

3.2 Panel grid
--------------

The panel is W x H pixels with 64 <= W <= 2,560 and 64 <= H <= 2,880. The
screen-tile grid has NX = ceil(W / 64) columns and NY = ceil(H / 64) rows.
Screen tile (tx, ty) covers x = 64 tx to 64 tx + 63 and y = 64 ty to 64 ty + 63.
Its SRAM address is ty x 40 + tx, so 1,800 of the 2,048 words are used at the
largest panel.

3.3 West beats
--------------

In the hash pass, the number of active lanes is NL = ceil(W / 320). Each beat
carries the same strip position p (0 to 319) of row y on every active lane,
lane k carrying pixel x = 320k + p of layer l at bits 192k + 32l of
``west_data``. The fetch engine sends 320 beats for each of the 64 NY rows,
row by row, so that every strip finishes a screen tile on the same beat.
Pixels that lie outside the panel (x >= W or y >= H) are sent as transparent
black (0). Every beat of the hash pass has ``west_valid`` equal to the mask of
the NL active lanes.

In the blend pass, lane k carries pixel x0 + 8n + k of each row of the
rectangle, for beat n of that row. Each row of a rectangle of width w takes
ceil(w / 8) beats, and only the last beat of a row can be partial, with lanes
0 to ((w - 1) mod 8) valid. Rows are sent from y0 to y1.

3.4 Throughput
--------------

A full-panel update takes two passes of 2,560 x 2,880 / 8 = 921,600 beats,
1,800 cycles of coalescing and about 200 cycles of latency and headers, so
1,845,200 cycles or 1.741 ms at 1.06 GHz, against 2,120,000 cycles in the
2 ms budget. The blend pass of any frame takes no more beats than a full-panel
update, because the coalescer never produces overlapping rectangles (section
6.4). The limit on the testbench figure ``update_cycles_per_kpixel`` is 287
(2 ms over the full panel).

4. Tile
=======

4.1 Pipeline
------------

All tile ports are registered on the tile side. Every pipeline stage of the
tile advances in a cycle exactly when its registered copy of ``ctl_run`` is 1,
and holds otherwise. The west input register loads ``west_valid`` and
``west_data`` in every such cycle.

The west-to-east latency of the blend pass is given in the following table.

================================================  =======
Stage                                             Edge
================================================  =======
Tile west input register                          0
Expansion to 10 bits                              1
Five over stages, two edges each                  2 to 11
Tile east output register                         12
Top lane register, behind the clamp               13
Top skid buffer entry                             14
Top east output register                          15
================================================  =======

A pixel that enters the tile west input register at edge 0 is presented on
the east port after edge 15 when the east port does not stall and no window
header is sent from edge -2 until the pixel is presented. Each such header
delays it by one edge (section 7), and at most two can, so with
``east_ready`` held at 1 every pixel is presented after edge 17 at the
latest, for any train of windows. The requirement is 17 at most.

4.2 Hash pass
-------------

The tile counts strip position p (0 to 319) and row r (0 to 63, modulo 64) of
each valid beat while ``ctl_hash`` is 1. Both counters are held at 0 while
``ctl_hash`` is 0. The screen-tile column of a beat is c = p div 64.

Each layer has one ``dtc_crc32`` with five 32-bit states, one for each column.
The CRC is CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320, initial
value and final XOR 0xFFFFFFFF) over the bytes of the pixels in memory order
(R, G, B, A, that is bits 7:0, 15:8, 23:16 and 31:24 of the 32-bit pixel), in
screen-tile raster order. It equals zlib's ``crc32`` of those 16,384 bytes.
The first beat of a screen tile (r = 0 and p mod 64 = 0) starts from the
initial value. On the last beat (r = 63 and p mod 64 = 63) the six finished
signatures are loaded into ``sig_data``, c into ``sig_col``, and
``sig_valid`` is 1 for that one cycle. ``sig_data`` and ``sig_col`` then hold
until the next signature, so for at least 64 cycles.

4.3 Blend pass
--------------

The pixels are premultiplied RGBA8888. Each 8-bit channel c8 of every layer is
widened to 10 bits as c10 = 4 c8 + (c8 div 64), which maps 255 to 1023.
Alpha stays 8 bits. The result starts as layer 0 (the bottom) over black.
Layers 1 to 5 are then laid over it in order, in one ``dtc_over`` stage each.
For each of R, G and B::

    p = D x (255 - A)
    D' = min(1023, S + (p + 127) div 255)

where D is the result so far, S the 10-bit channel of the layer and A its
alpha. The division is exact integer division, so (p + 127) div 255 is p / 255
rounded to the nearest integer. The output is {R, G, B} with R in bits 29:20,
G in bits 19:10 and B in bits 9:0.

In the blend pass ``east_valid`` of the tile is the ``west_valid`` of the beat,
carried through the pipeline. The tile keeps no strip state in this pass, so
any tile can blend any pixel.

``east_data`` is defined in every cycle, whether ``east_valid`` is 1 or not.
The blend stages behind the west input register move on every blend edge (an
edge in the blend pass at which the registered ``ctl_run`` is 1), valid beat
or not, and hold at every other edge, in the hash pass too. ``east_data`` is
therefore the blend of the beat that the expansion stage took 11 blend edges
earlier. A stage cleared by the tile reset holds a beat of zero pixels, whose
blend is 0. The west input register goes on loading in the hash pass, so the
first blend edge after it moves the last beat taken there into the expansion
stage.

4.4 Clock gating
----------------

The CRC states of each layer are behind a clock gate that is enabled by a
valid beat in the hash pass. The blend pipeline is behind a clock gate that is
enabled by ``ctl_run`` in the blend pass. Each gate is also enabled while the
tile reset is asserted, and takes ``test_mode`` on its test pin.

The delay line that brings layer l (1 to 5) to its over stage is 2l - 1
pixels long. Above layer 1 it is held in two banks of l - 1 pixels and one
output register. The banks are behind two more clock gates, which the blend
edges enable in turn (``blend_bank`` in ``dtc_tile_ctrl``), and the output
register takes the oldest pixel of the bank that the same edge loads. Each
bank register is therefore clocked on every other blend edge, and the delay is
the same as that of a plain shift register.

The pixel operand of each CRC update is forced to 0 outside valid beats of the
hash pass. The update logic therefore does not switch in the blend pass, in
which its result is never loaded.

5. Compare
==========

5.1 Signature word
------------------

The word stored for each layer and screen tile is given in the following
table.

=======  ================================================================
Bits     Field
=======  ================================================================
31:0     CRC-32 signature of the screen tile
32       valid, the layer covered the screen tile when the word was written
33       dirty, the screen tile changed in this frame's compare
37:34    Even parity of signature bytes 0 to 3 (bit 34 for bits 7:0)
38       Even parity of valid and dirty
=======  ================================================================

Even parity means that the parity bit equals the XOR of the bits that it
covers.

5.2 Coverage and moves
----------------------

Each layer descriptor holds x0, y0, a width w, a height h and an enable bit.
The layer covers screen tile (tx, ty) when it is enabled, w > 0, h > 0 and its
rectangle intersects the screen tile, that is x0 < 64 (tx + 1),
x0 + w > 64 tx, y0 < 64 (ty + 1) and y0 + h > 64 ty. The layer has moved when
any field of its descriptor differs from the previous frame's. After a core
reset the previous descriptors are all zero, that is disabled.

5.3 Dirty rule
--------------

For layer l and screen tile t, with stored word (sig, valid, dirty, parity),
new signature s, coverage cov by the new descriptor and cov_old by the
previous one, the new dirty bit is::

    dirty' = full | parity_error | (cov != valid)
           | (cov & (s != sig)) | (moved & (cov | cov_old))

``full`` is 1 when a full refresh is forced: for the first frame after a core
reset, the first frame after a BIST run, a frame kicked with ``CTRL.FULL``,
and a frame whose ``PANEL`` width or height differs from that of the frame
taken before it. A stored word tells what the panel shows only inside the
panel of the frame that wrote it, because screen tiles outside that panel
are not compared and the signature of an edge tile counts the pixels
outside it as 0. ``parity_error`` is 1 when any of the five parity bits of
the stored word is wrong. The word written back is (s, cov, dirty', new parity).
The screen tile is dirty when dirty' is 1 for any layer.

5.4 Schedule
------------

All active tiles present a signature on the same beat. The compare unit then
handles the screen tiles of lanes 0 to NL - 1 in order, skipping every
screen tile with tx >= NX. For each it reads the six SRAMs at the address,
compares, and writes the new words back. A burst of eight screen tiles takes
at most 18 cycles, inside the 64-cycle window in which the signatures are
held. Each address is compared exactly once in a hash pass. The row ty is
counted by the compare unit and advances after column 4.

6. Coalescer
============

6.1 Scan
--------

After the last compare of the hash pass, the coalescer reads the six SRAMs at
every screen tile of the panel in raster order (ty from 0 to NY - 1, and tx
from 0 to NX - 1 in each row), one screen tile a cycle, and ORs the six dirty
bits. The rectangle update is a one-cycle loop on that OR.

6.2 Open rectangles
-------------------

The coalescer has ``RECT_SLOTS`` slots. An open slot holds a rectangle in
screen-tile units (tx0, tx1, ty0, ty1). For each dirty screen tile (tx, ty),
the first of these rules that applies is used.

1. Extend. An open slot with tx0 <= tx <= tx1 takes it, and its ty1 becomes
   ty.
2. Grow. An open slot with ty0 = ty and tx1 + 1 = tx takes it, and its tx1
   becomes tx.
3. Open. The free slot with the lowest index opens with tx0 = tx1 = tx and
   ty0 = ty1 = ty.
4. Band. With no free slot, the coalescer falls back to a band (section 6.3).

Screen tiles that are not dirty change nothing. At most one slot can match
rule 1, and at most one rule 2, because the spans tx0 to tx1 of open slots
never overlap.

6.3 Closing and the band
------------------------

At the end of each row ty except the last, every open slot with ty1 < ty is
closed. At the end of the last row every open slot is closed, in one pass.
Slots are closed in index order, one a cycle, while the scan waits.

In the band fallback at screen tile (tx, ty), every open slot with ty0 = ty
is freed without being sent. Every other open slot is closed with ty1 set to
ty - 1 if it was larger. One more rectangle then covers the full width from
row ty to the last row (tx0 = 0, tx1 = NX - 1, ty0 = ty, ty1 = NY - 1), and
the scan ends. The band is closed last.

6.4 Bound
---------

A slot's span only grows in its first row, and a screen tile inside an open
span always extends that slot, so closed rectangles never overlap each other
or the band. The blend beats of a frame are then at most those of the whole
panel.

6.5 Windows
-----------

Each closed rectangle is pushed into ``dtc_rect_queue``, and the coalescer
waits while the queue is full. The frame control takes rectangles in order
and converts each to pixels, clipped to the panel: x0 = 64 tx0,
x1 = min(64 tx1 + 63, W - 1), y0 = 64 ty0, y1 = min(64 ty1 + 63, H - 1). It
requests the window from the fetch engine and hands its header to the egress.

7. Egress
=========

The egress sends a header beat for each window, followed by the window's
pixel beats in order. It counts the pixel beats of each window, rows x
ceil(w / 8), and starts the next header only when the count is complete. The
east output register is fed from a skid buffer, so ``east_ready`` only enables
registers there.

Each lane has a lane register behind its clamps, which loads the lane's
``east_valid`` and ``east_data`` in a cycle after one in which the tiles
advanced, since a frozen tile holds its last beat on its outputs. In every
other cycle the lane valid is cleared. The skid buffer takes the eight lane
registers as one beat at the next edge when any lane valid is 1. The lane
registers keep the tile outputs off the skid buffer's write enable, which
spans the whole column.

The egress counts the beats that can still reach the skid buffer without a
further advance of the tiles: the fill, the lane registers, the advance made
at the last edge, the advance that the tiles make at the next edge, and
``room`` itself. ``room`` is loaded with 1 while that count is five or less,
and ``ctl_run`` in the blend pass is ``room``. Each tile registers
``ctl_run``, and the top register that drives ``west_ready`` loads the same
value at the same edge, so ``west_ready`` is 1 in exactly the cycles in which
the tiles advance. A beat that enters the skid buffer at edge m + 4 was let
through by ``room`` loaded at edge m. The tiles load that value into
``ctl_run`` at edge m + 1, advance at edge m + 2, and the lane registers take
the beat at edge m + 3. The count grows by at most one at an edge, and only
when ``room`` is loaded with 1 from a count of five or less, so it never
exceeds six, whether beats leave or not, and the skid buffer has six entries.
The advance of the last edge is counted whether or not it brought a valid
beat, so that the tile outputs stay off the path to ``room``.

With ``east_ready`` held at 1, the skid buffer is read in every cycle except
those in which a header is sent, and the count stays at five while beats
stream. A header sent at edge h raises it to six for one cycle, so ``room``
is loaded with 0 at edge h + 1 and the tiles make no advance at edge h + 3.
Beats that reach the skid buffer by edge h + 4 wait one cycle more there,
beats still in the tiles at edge h + 3 wait that cycle in the tiles, and
beats that enter the tiles after edge h + 2 do not wait. A header therefore
stalls the tiles for one cycle and delays each beat behind it by one edge at
most.

The frame control requests a window only after its header has entered the
two-entry header queue of the egress, which frees an entry when a header is
sent. When the header of window k - 2 is sent at edge h, the header of window
k is pushed at edge h + 1 at the earliest, its request is taken at edge
h + 2, and its first beat enters the tile west input register at edge h + 3.
The headers of window k - 2 and earlier therefore delay no beat of window k,
and only those of windows k - 1 and k can, so the latency of section 4.1 is
at most 15 + 2 = 17 edges for any train of windows, windows of one row or one
beat included. A deeper header queue would lose this bound.

``east_ready`` enables only the east output register and the read side of
the skid buffer. A registered copy of ``east_ready`` could not promise that a
beat leaves, so it is not used for ``room``. The hash pass sends nothing east
and never waits for ``east_ready``.

8. Fetch port
=============

8.1 Requests
------------

The frame control sends one request per pass or window on
``west_req_valid``, ``west_req_ready``, ``west_req_hash`` and the inclusive
corner coordinates ``west_req_x0`` to ``west_req_y1``. Requests are served in
order, and beats of a request follow those of the previous one. The fetch
engine may take any number of requests before it sends their beats.

8.2 Beats
---------

A beat is transferred in a cycle in which ``west_ready`` is 1 and
``west_valid`` is not 0. The fetch engine may insert any number of empty
cycles. It must not send more beats than it was asked for.

8.3 Cancel after a core reset
-----------------------------

After a core reset, the fetch engine may still owe beats of the aborted
frame. ``west_cancel`` therefore rises when the core reset takes effect and
stays 1 until ``west_cancel_ack`` is seen at 1 after the reset has ended. The
fetch engine raises ``west_cancel_ack`` once every earlier request has been
dropped and no beat of them will be sent, and an acknowledge given during the
reset is acted on after it. The block then lowers ``west_cancel``, and the
fetch engine lowers ``west_cancel_ack``. From the reset until
``west_cancel_ack`` is 0 again, the block issues no request and keeps
``west_ready`` at 0.

9. Memories and BIST
====================

9.1 Macros
----------

Six ``fakeram7_2048x39`` macros (20.33 x 166.6 um, pins on the west edge on
M4) sit behind ``dtc_sram`` as ``u_sram_0`` to ``u_sram_5``, one per layer.
They stay on VDD through self-refresh, so the signatures survive and the
first frame after wake sends only real damage. The platform's simulation
model of the macro ORs each write into the word, so the project simulates the
macro with its own model, which has the same ports and overwrites the word.

9.2 BIST
--------

``dtc_bist`` runs March C- on all 2,048 words of the six macros in parallel,
with all-zero and all-one words: up (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0), up (r0). It runs when a ``BIST.START`` command
is taken and no frame is running, takes about 20,500 cycles, and reports for
each macro whether it passed and the first failing address. The next frame
is a full refresh.

9.3 Clock gates
---------------

From release 1.2 the clock of each macro runs only in the cycles that
access it. ``dtc_sram`` holds a ``dtc_icg`` (``u_icg``) between ``clk`` and
the macro's clock pin, with ``enable`` on its enable input and the input
``test_enable`` on its test enable, which the top ties to ``test_mode``.
The enable of macro l is ``sram_enable[l]``, the signal that also drives the
macro's ``ce_in``. It comes from a register of the compare unit
(``op_enable`` while ``hash_active``), of the coalescer (``present_valid``)
or of the BIST (``running``), through the select on ``bist_busy`` and
``coalesce_active``. The macro's output register holds ``rd_out`` between
accesses whether or not its clock runs, so nothing that the logic reads
changes, and every access that release 1.1 makes still gets its edge.

The gate was added for power. Release 1.1 takes 104.1 mW at TT on the blend
workload (run 043), and the six macros take 17.1 mW of it as internal power
on clock edges, although ``ce_in`` and ``we_in`` stay 0 through the whole
blend window. The figure rests on the platform's view of the macro, which
charges every clock edge whatever ``ce_in`` is, so the saving is an
estimate of that view.

The state of the gate in each mode is given in the following table.

==========================================  ==================================================
Mode or state                               Gate
==========================================  ==================================================
Functional, access (compare reads and       Open for the edge that ends each cycle in which
write-backs, coalescer reads, BIST)         the macro's enable is 1
Functional, idle (every cycle without an    Closed
access, such as the pixel beats of the
blend pass and the gaps between bursts)
Core reset                                  Closed after the first edge of the synchronized
                                            reset, at which the enable registers are
                                            cleared. An access issued for that edge still
                                            gets it, as at release 1.1.
Fabric reset alone                          As in the functional mode. The enables come from
                                            ``clk_core`` registers, which the fabric reset
                                            does not clear, so the frame or BIST run in
                                            progress keeps every access.
Self-refresh (tiles off)                    Closed, because a sleep is taken only when no
                                            frame or BIST run is in progress. A BIST run
                                            started while asleep opens the gate for each of
                                            its accesses, as in the functional mode.
Scan shift and capture (``test_mode`` 1)    Open on every edge, as at release 1.1
==========================================  ==================================================

The gates come from synthesis of ``dtc_sram``. The floorplan finds each
clock gate that drives a macro's clock pin and places it beside that pin,
just outside the halo on the channel side. The clock tree stage then
connects the gate's clock input to the net above the leaf buffer nearest
the pin, so the macro's clock is balanced against the registers that
write it. The macro's inputs need about 50 ps of hold, and its read data
feeds the coalescer's one-cycle loop, so the gates are judged on each
macro's clock arrival, the SRAM inputs' hold at FF, the read paths' setup
at SS and each gate's enable setup at SS (``make g12-sram-clock-table`` in
the 1.2 GHz grade). On the base grade's routed top of run 069, before
release 1.6's mends, the six gates are ``ICGx2_ASAP7_75t_R``, their
enables meet setup by +51.1 ps at SS and the SRAM inputs hold by +35.5 ps
at FF. Release 1.6's tops were not tabled so, and sign-off's slack checks
of them hold the same paths (run 070).

10. Power
=========

10.1 Domains
------------

The tiles sit on VDD_SW and the top and SRAMs on VDD, at the same nominal
voltage. The UPF has the domains ``PD_TOP`` and ``PD_TILE``. Every tile
output passes one ``dtc_clamp`` (an AND2 on VDD that clamps to 0, the idle
value of every output) before it reaches top logic. The clamps are driven by
the register ``u_power_seq.iso_en`` through one VDD gate that holds them open
while ``test_mode`` is 1, and then a buffered tree. ``pmic_sw_req`` is held
at 1 while ``test_mode`` is 1.

10.2 Sleep and wake
-------------------

A ``CTRL.SLEEP`` command is taken when no frame or BIST run is in progress.
The sequence is: assert ``iso_en``, assert the tile reset, stop the tile
clocks, drop ``pmic_sw_req`` and wait for ``pmic_sw_ack`` to fall. Wake runs
in reverse: raise ``pmic_sw_req``, wait for ``pmic_sw_ack``, start the tile
clocks with the tile reset still asserted, release it after
``TILE_RESET_CYCLES``, and release ``iso_en`` two cycles later. ``west_ready``
stays 0 while the tiles are off. A ``CTRL.WAKE`` command starts a wake, and a
``CTRL.KICK`` taken while asleep wakes the block first and then runs the
frame.

10.3 After a core reset
-----------------------

The sequencer comes out of reset with ``iso_en`` asserted, the tile reset
asserted, the tile clocks running and ``pmic_sw_req`` low. It waits until
``pmic_sw_ack`` has been low for ``PMIC_OFF_CYCLES`` (1,024) cycles in a row,
which bounds the PMIC's response, and then wakes as in section 10.2. An
acknowledge that is still high from before the reset is therefore never
taken as power being good. The PMIC must answer a request within 1,024 core
cycles (about 0.97 us). The 1.2 GHz grade counts 1,160 cycles, the same
0.97 us (section 14.3).

11. Test
========

Every flop is replaced by a scan flop after synthesis by a script on the
database. Each tile has four chains, and the top eight chains of its own, all
with their ports on the north edge, none longer than 800 flops and each
inside one clock domain. ``scan_in[4k + j]`` and ``scan_out[4k + j]`` belong
to chain j of tile k, and ``scan_in[32 + j]`` and ``scan_out[32 + j]`` to top
chain j. Tile chain outputs pass their clamps, which ``test_mode`` holds open.
Clock gates take ``test_mode`` on their test pin.

12. Floorplan
=============

12.1 Tile
---------

The tile is 1.5 times as tall as wide and is sized for 58% starting
utilization. The plan's 25,000 instances gave about 64 x 96 um. At the
measured 2,142 um2 of cells after scan insertion the core is 49.572 x
74.520 um. West
pins lie on the west edge against the west bus, east and signature pins on
the east edge, and scan, clock, reset and control pins on the north edge,
all on M4 and M5. The tile routes on M1 to M5 and carries its grid on M6,
with its supply pins on M6.

12.2 Top
--------

The die follows the data flow from west to east. The tile column stands
behind a west channel of 4.32 um (2.16 um of rows and the tiles' 2.16 um
halo), and each west port sits at the height of its tile pin, so the
1,536-bit west bus crosses the channel straight to each tile's own west
pins. The channel holds the port buffers and the hold padding of the west
bus. A column flush with the die edge leaves no room for either, since the
tile's obstruction covers its pins on M1 to M5. The tiles are stacked with
10 um channels.
East of the column, a clamp channel holds the clamps and the signature paths
against each tile's east pins. The six SRAMs stand in two columns of three,
mirrored so that their pins face a central channel that holds the compare
unit and the coalescer. The egress and the east output registers form a
strip along the east edge. The AHB registers, the sequencer and the clock
entry sit at the north end, and the ``iso_en`` register at the middle of the
column, so that its farthest clamp is about 330 um away. The die is
163.296 x 673.920 um: eight tiles of 74.52 um with seven channels of 9.72 um
set its height, and the west channel, the tile column, the clamp channel,
two SRAM columns of 20.33 um and the compare channel set its width.

``clk_core`` enters at the north end and runs on a trunk of buffers down
the clamp channel, midway between the tile column and the west SRAM column,
to a root level with the middle of the column. The root feeds a node in the
middle of each half of the column, and each node a tap level with the clock
gate of each of its four tiles. A tap drives its tile's clock gate and the
root of a band of the top registers nearest to it, below which the tree is
built. Each band root is delayed until the band's mean arrival at SS meets
that of the tiles' registers, which sit behind the tile's own insertion
delay. ``clk_fab`` has a trunk and a tree of its own, whose root
stands among its registers beside the SRAM stack.

The top routes to M7. Its grid has M1 and M2 rails, M5 and M6 straps over the
SRAMs and top logic, M7 straps, and an M8 and M9 mesh fed from bumps on a
50 um pitch. Two bump columns stand over the tile column (about x = 12 and
62 um) and carry VDD_SW and VSS. The others carry VDD and VSS. The bump map
is a committed file.

12.3 Outline
------------

The outline is frozen with the RTL. The die areas in the following table are
upper limits of the sign-off, and a layout change must keep within them.

========  ======================  =================  ======================
Level     Die (um)                Die area (um2)     Limit (um2)
========  ======================  =================  ======================
Tile      49.572 x 74.520         3,694.1            3,695
Top       163.296 x 673.920       110,048            110,050
========  ======================  =================  ======================

12.4 Spare cells
----------------

From release 1.4 both levels hold spare cells, so that a logic fix can be
made in metal alone on base layers that are already made. Each level gets
them in a spare stage of its own on its routed database, the tile's final
database and the top's database after its ECO stage. The stage removes
fill cells, places the spare clusters in the gaps, ties the spare inputs,
routes the tie nets and fills again. No other cell is moved, removed or
resized and no existing net is rerouted.

A cluster holds the 15 RVT cells of the following table. Every spare input
is tied to the TIELO of its own cluster, and every spare output is left
open.

==================  =====  ====================================================
Cell                Count  Connection in the base layers
==================  =====  ====================================================
Inverter            2      Input on the cluster's TIELO, output open
Buffer              2      Input on the cluster's TIELO, output open
NAND2               2      Inputs on the cluster's TIELO, output open
NOR2                2      Inputs on the cluster's TIELO, output open
AND2                1      Inputs on the cluster's TIELO, output open
OR2                 1      Inputs on the cluster's TIELO, output open
XOR2                1      Inputs on the cluster's TIELO, output open
AO22                1      Inputs on the cluster's TIELO, output open. A
                           2:1 multiplexer by metal
Scan flop           1      SI, SE, D and clock on the cluster's TIELO, QN open
TIELO               1      Drives every spare input of the cluster
TIEHI               1      Output open
==================  =====  ====================================================

Spare instances are named ``spare_*``. They carry no clock, sit on no scan
chain and have no reset. Tile spares are on VDD_SW with the tile and top
spares on VDD, so a top spare can take a tile output only behind its clamp,
which the clamp check enforces.

Spares and ties connect to nothing that the design uses, so no timing path
changes. The spare stage of each level must keep setup, hold, power and
static drop within the sign-off's 2% record of its start, and must also meet
the release goals as absolute figures: setup at least +20 ps and hold at
least +10 ps at both levels, and top power at most 90 mW on the blend
workload. Every row stays filled, with its taps. The unclocked spare flops
stay unknown from start to end of a four-state simulation, so the
four-state check leaves out the ``spare_*`` instances by name, and nothing
else.

The rules for count and placement are given in the following table.

===================================  ===============  ============================
Rule                                 Tile             Top
===================================  ===============  ============================
Spare cells, of the level's placed   1% at least      1% at least
logic cells
Distance from every register to the  20 um at most    25 um at most, the north
nearest cluster                                       block of AHB registers and
                                                      sequencer included
Clusters within 25 um of             Not applicable   2 at least
``dtc_ahb_regs``
===================================  ===============  ============================

Every distance of these rules is Manhattan, as wires run, from a
register's centre to the mean of its cluster's cell centres, and a register
meets the rule when the nearest cluster is within the limit. The rule for
``dtc_ahb_regs`` is read at the median point of its registers, because the
block spreads over more than two radii.

The tile holds 15,158 placed cells without fill and taps (run 043), so it
needs at least 152 spare cells, or 11 clusters. The distance rule alone asks
for 10 clusters, since a 2 x 5 grid over the 49.572 x 74.520 um tile puts
every point within 12.39 + 7.45 = 19.8 um of a cluster centre. The clusters
stand on a grid of 3 columns and 4 rows, whose cells of 16.5 x 18.6 um are
nearly square. The farthest point of a grid cell from its centre is a
corner, at the distance

    d = 8.26 + 9.32 = 17.6 um

which leaves 2.4 um of the 20 um rule for a cluster that is placed off its
grid point, in the nearest gap of fill. A 2 x 6 grid of the same count
reaches 18.6 um. The tile's figures are given in the following table, as
derived and as measured on the spare tile (run 054).

=========================================  ==================  ==================
Figure                                     Derived             Measured
=========================================  ==================  ==================
Placed logic cells (run 043)               15,158              15,158
Grid, columns x rows                       3 x 4               3 x 4
Pitch                                      16.5 x 18.6 um      16.5 x 18.6 um
Clusters                                   12                  12
Spare cells                                180 (1.19%)         180 (1.19%)
Farthest point or register from a cluster  17.6 um             17.4 um
=========================================  ==================  ==================

The top holds about 32,000 logic cells and 5,400 registers, with the
tiles and SRAMs between them, so a grid would put clusters over the
macros. Its cluster centres come instead from a greedy cover of its
registers on a 4 um grid of candidates kept off the macros. Each new
centre reaches the most registers not yet within 20 um. The planning
distance of 20 um leaves 5 um of the 25 um rule for a cluster placed off
its centre. The cover runs on the registers of the layout that the stage
starts from, so its cluster count belongs to that layout. On release
1.4's top it gave 46 clusters, 690 cells, against the 325 cells, or 22
clusters, that 1% asks for. Three of them lay within 20 um of the median
point of the 380 registers of ``u_ahb_regs``. Those registers spread over
about 48 x 130 um, so no cluster can be within 25 um of all of them, and
the three reached 144, 172 and 200 of them. Two more clusters stand at the
median point of the 32 cells on the ``ahb_hrdata`` ports, where the read
multiplexer ends and a change of read data such as a new ``ID`` lands.
The top's figures are given in the following table for release 1.4's top
(run 055) and for release 1.6's spare tops of both grades, laid out from
synthesis on the mended RTL (run 070).

===================================================  ===================  ====================  ====================
Figure                                               Release 1.4 top      Base grade, 1.6       1.2 GHz grade, 1.6
===================================================  ===================  ====================  ====================
Logic cells, registers                               32,458, 5,386        31,957, 5,388         31,940, 5,389
Planning distance, candidate grid                    20 um, 4 um          20 um, 4 um           20 um, 4 um
Clusters                                             48                   57                    48
Spare cells                                          720 (2.22%)          855 (2.68%)           720 (2.25%)
Farthest register from a cluster                     19.9 um              20.4 um               20.2 um
Clusters within 25 um of the ``u_ahb_regs`` median   3 (7.9 to 16.1 um)   5 (3.9 to 15.7 um     2 (8.6 and 15.5 um)
                                                                          for the nearest 3)
Clusters within 25 um of the ``ahb_hrdata`` median   2 (2.2 and 5.9 um)   2 (3.3 and 4.8 um)    2 (2.1 and 5.8 um)
===================================================  ===================  ====================  ====================

A spare flop that a metal fix uses must join the scan chain of its clock
domain, and it is stitched in by metal alone. Its SI takes the previous bit
of the chain, its SE the chain's ``scan_en`` net and its clock pin the
domain's clock net, and its QN output drives the SI of the next bit. The
kit's scan flop has only the QN output, so the bits after it are inverted,
and the chain's expected shift pattern must follow that inversion. The
chain grows by one flop.

12.5 Metal revisions
--------------------

``ID[3:0]`` is the metal revision and ``ID[7:4]`` the base-layer set
(section 14.2). ``ID[31:8]`` reads 0x445443. The revision reads 1 on each
set of base layers and is stepped by each metal revision of that set. A
metal revision changes metal and vias alone, on the spare layouts of its
base layers, and reconnects spare cells and tie outputs without adding,
removing, moving or resizing a cell. It must fit wafers made on those base
layers, so the release run holds every layout that a later release keeps
to its committed sums, byte for byte (section 14.7).

Metal revision 02 (``ID`` 0x44544302) revised the base layers of release
1.4, and its stage, patches and configuration build at release 1.4's
commit ``bb77c3e`` (release notes). Release 1.6 has new base layers in
both grades, so no metal revision applies to them yet.

13. Timing budgets
==================

13.1 Top ports
--------------

The top port budgets are the specification's limits. They count from the
mean clock arrival at the port registers, and leave the time given in the
following table inside the die, after the 28 ps setup uncertainty.

=========  ==============  ===========  ===================
Interface  Clock           Budget       Left inside the die
=========  ==============  ===========  ===================
West       ``clk_core``    380 ps       535 ps
East       ``clk_core``    430 ps       485 ps
AHB-Lite   ``clk_fab``     940 ps       908 ps
Shift      both            2,500 ps     2,472 ps
=========  ==============  ===========  ===================

13.2 Tile ports
---------------

The tile budgets follow from the top's. West pins take the top's 380 ps plus
40 ps for the port buffer and the 4 um of wire across the west channel, so
420 ps. Every other tile input
comes from a top register and every tile output goes to one, with about 60%
of the period (566 ps) on the top side and 40% inside the tile. Tile inputs
and outputs other than west therefore have 566 ps of external delay.

13.3 Static IR drop
-------------------

The limit is 3% at 1.25 times the power of a full-panel blend with every
pixel changing. Drop scales with current, so at the blend workload's own power
it is 2.4%, shared as 2.0% for the top (bump to tile pin) and 0.4% inside the
tile. Each SRAM is counted at 3 mW.

13.4 Timing exceptions
----------------------

The top's functional constraints hold the exceptions of the following
table. Each same-clock multicycle path is backed by an assertion in the RTL
that runs in every testbench run.

============================  =========================  ====================================================
Paths                         Exception                  Reason
============================  =========================  ====================================================
``iso_en`` through the        Two core cycles            ``iso_en`` changes only while the tiles are idle,
clamp enables                                            and no register behind the clamps takes a tile
                                                         output around the change (assertions in
                                                         ``dtc_top``)
Tile ``sig_data`` to the      Two core cycles            ``sig_data`` holds for at least 64 cycles after its
compare unit's ``op_data``                               strobe (section 4.2), and a lane is selected three
                                                         cycles after it at the earliest (assertion in
                                                         ``dtc_compare``)
Resets and ``pmic_sw_ack``    943 ps, no hold check      Asynchronous, each taken by a two-stage
to their synchronizers                                   synchronizer
Sequencer to ``pmic_sw_req``  943 ps, no hold check      The PMIC takes the request without a clock
``clk_fab`` to ``clk_core``   943 ps each way, no hold   Handshakes hold their data from request to
and back                      check                      acknowledge (section 2.4)
============================  =========================  ====================================================

13.5 Repair margins
-------------------

The ECO stage of each level repairs on extracted wires until its own slack
meets a margin. The flow extracts each routed layout as sign-off does (the
kit's rules, model 0, with the platform's via resistance), and times both
corners in one session. Run 040 compared the flow's slack with the
sign-off's on the 20 worst setup paths at SS and the 20 worst hold paths at
FF of each mode, on release 1.0's layouts. The difference (flow less
sign-off) is given in the following table, in ps.

=====  =====  ============  ============  ============  ============
Level  Mode   Setup, min    Setup, max    Hold, min     Hold, max
=====  =====  ============  ============  ============  ============
Top    func   -0.3          +0.2          -0.0          +0.0
Top    shift  -0.3          +0.2          -0.0          +0.0
Tile   func   -1.1          +0.0          -0.0          +2.1
Tile   shift  -25.2         -0.4          -0.0          +2.1
=====  =====  ============  ============  ============  ============

A positive difference is optimistic and counts against the margin. Each
margin is the release floor of sign-off slack (+20 ps setup, +10 ps hold),
plus the largest optimistic difference rounded up to the next whole ps
and at least 1 ps, since the differences are read to 0.1 ps, plus 1 ps for what moves after the ECO's last extraction (the tile's fill
and final stage; nothing at the top). The margins are given in the
following table, in ps.

=====  ======  ===========  ==========  =========  ======
Level  Check   Floor        Difference  Allowance  Margin
=====  ======  ===========  ==========  =========  ======
Top    setup   20           1           1          22
Top    hold    10           1           1          12
Tile   setup   20           1           1          22
Tile   hold    10           2           1          13
=====  ======  ===========  ==========  =========  ======

The top's repair after the clock tree and on global routes works on
estimates. Setup keeps a margin of 30 ps there, since the global-route
estimate read setup up to 44 ps better than the extraction (run 041), and
the ECO closes the rest on extracted wires. The hold margin there is
13.3 ps, the ECO's 12 ps and the 1.3 ps by which the estimates read hold
better than the extraction. It is carried in the hold uncertainty, as the
ECO stage carries its own, so only the ends whose slack is below it are
padded.

Every port budget counts from sign-off's mean clock arrival of the
clock's registers (section 14.4). Flat timing (the project's own check)
of the top with its tiles counts every budget from the reference
registers that the top's own sign-off run chose at that mode and corner,
which its constraints take from the environment
(``BUDGET_REFERENCE_clk_core`` and ``BUDGET_REFERENCE_clk_fab``), so the
tiles' registers do not move the reference, and flat timing and the top
read a port path alike. Flat timing fails when no sign-off run of the top
names the registers. The west bus and chain inputs are therefore not
padded for hold beyond the top's own margin.

14. 1.2 GHz grade
=================

From release 1.5 the design has a second speed grade, which runs
``clk_core`` at 833 ps (1.200 GHz) and is named ``g12`` in file names. Its
function, registers, ports, outline, pins, floorplan, bump map and power
intent are those of the base grade. The grade is an implementation of them
on base layers of its own, built by ``make GRADE=g12`` or the ``g12-``
targets into build folders of its own.

14.1 The grade
--------------

The grade is compared with the base grade in the following table.

=========================  ===============================  ===============================
Item                       Base grade                       1.2 GHz grade
=========================  ===============================  ===============================
``clk_core`` period        943 ps                           833 ps
``clk_fab``, scan shift    1,876 ps, 5,000 ps               The same
Uncertainty, corners       Section 2.2                      The same
Top port budgets           West 380 ps, east 430 ps,        The same, in ps
                           AHB-Lite 940 ps
Update cycles per          287 at most (2 ms)               271 at most (1.67 ms)
kilopixel
West-to-east latency       17 cycles at most                The same
Tile RTL                   ``rtl/``                         The same
Top RTL                    ``rtl/``                         ``rtl/`` with the grade patch,
                                                            in a copy
``ID``                     0x44544321                       0x44544331
``PMIC_OFF_CYCLES``        1,024 (0.97 us)                  1,160 (0.97 us)
Function, registers,       The base grade's                 The same
ports, outline, pins,
floorplan, bump map, UPF
=========================  ===============================  ===============================

The full-panel update of section 3.4 (1,845,200 cycles) takes 1.54 ms
instead of 1.74 ms, so a 144 Hz panel keeps the share of its frame that
2 ms is of a 120 Hz frame. The update limit of 271 cycles per kilopixel is
1.67 ms over the full panel at 833 ps.

The grade's top RTL is a copy of ``rtl/`` with ``eco/g12_rtl.patch``
applied, and its SRAM clock gates come from synthesis as the base grade's
do (section 9.3). The grade patch changes ``ID_BASE_LAYERS`` (section
14.2) and ``PMIC_OFF_CYCLES`` (section 14.3) and nothing else. The top
testbench is a copy of ``tb/`` with ``eco/g12_tb.patch``, which changes
the expected ``ID`` and adds the late PMIC case of section 14.3, run with
the SRAM clock check define and the BIST run in test mode as the base
grade's is. The tile testbench is ``tb/`` unchanged. Both take the core
period as ``+period_ns``, and every run of the grade uses 0.833 ns.

14.2 ID encoding
----------------

From release 1.5 ``ID[7:0]`` is divided into the base-layer set
(``ID[7:4]``) and the metal revision (``ID[3:0]``). ``ID[31:8]`` reads
0x445443 in every grade and revision. A metal revision steps ``ID[3:0]`` and
keeps ``ID[7:4]``, and a new set of base layers takes a new ``ID[7:4]``,
so software and production test can tell the grade, its base layers and
its metal fix from the register alone. The values in use are given in the
following table.

==========  ======================  ======================  =====================================
``ID``      Base-layer set [7:4]    Metal revision [3:0]    Layout
==========  ======================  ======================  =====================================
0x44544301  0                       1                       Base grade, base layers of release
                                                            1.4 and every earlier release
0x44544302  0                       2                       Base grade, metal revision 02
0x44544311  1                       1                       1.2 GHz grade, base layers of
                                                            release 1.5
0x44544321  2                       1                       Base grade, base layers of release
                                                            1.6
0x44544331  3                       1                       1.2 GHz grade, base layers of
                                                            release 1.6
==========  ======================  ======================  =====================================

``dtc_ahb_regs`` composes ``ID_VALUE`` from the localparams
``ID_BASE_LAYERS`` and ``ID_REVISION``, and the grade patch sets
``ID_BASE_LAYERS`` to 3. Each testbench expects its grade's value as a
plain value.

14.3 Timed constants
--------------------

The block counts some times in core cycles. Where such a count bounds a
party outside the block that keeps its own time, such as the PMIC, the
count must keep its time in the grade, and the grade patch scales it. Where
the party counts in ``clk_core`` cycles itself, or the count only shortens
a wait, it keeps its cycles. The counts are given in the following table,
with their times at both periods.

===========================  ==============  ==================  ==================  ======================================
Count                        Party           Base grade, 943 ps  1.2 GHz, 833 ps     Time kept
===========================  ==============  ==================  ==================  ======================================
``PMIC_OFF_CYCLES``,         PMIC            1,024 cycles,       1,160 cycles,       Yes, by the grade patch. The PMIC
acknowledge low after a                      966 ns              966 ns (1,024       answers in its own time, and a
core reset (section 10.3)                                        would be 853 ns)    late answer to a request cut by
                                                                                     the reset must come inside the count
``pmic_sw_req`` output       PMIC            1 cycle, 943 ps     1 cycle, 833 ps     No. The PMIC takes the request as
delay after its register                                                             a level, and a shorter delay only
                                                                                     brings it earlier
``rst_core_n`` held at       Reset           4 cycles, 3.8 ns    4 cycles, 3.3 ns    No. The reset synchronizer needs
least                        controller                                              clock edges, not time, and a
                                                                                     controller that keeps 3.8 ns still
                                                                                     gives 4 cycles
``TILE_RESET_CYCLES``, and   Tiles           8 + 2 cycles,       8 + 2 cycles,       No. The tiles run on ``clk_core``,
``iso_en`` 2 cycles later                    9.4 ns              8.3 ns              and VDD_SW is good before the count
(section 10.2)                                                                       starts, since the PMIC raises its
                                                                                     acknowledge only then
First hash request or SRAM   Fetch engine    Edge 16, or 17      Edge 16, or 17      No. The fetch engine runs on
access after the             and software    after a             after a             ``clk_core``
acknowledge (section 2.5)                    ``CTRL.WAKE``       ``CTRL.WAKE``
West-to-east latency         Compressor      17 cycles,          17 cycles,          No. The compressor schedules on
(section 4.1)                                16.0 ns             14.2 ns             it in ``clk_core`` cycles
Status snapshot lag          Software        40 core and 10      40 core and 10      No. Software sees each change
(interface specification,                    fabric cycles,      fabric cycles,      sooner
section 2.2)                                 56.5 ns             52.1 ns
Count step that a core       Software        8 core and 9        8 core and 9        No. The window in which an
reset can lose                               fabric cycles,      fabric cycles,      interrupt bit can be lost is
(section 2.4)                                24.4 ns             23.5 ns             shorter
BIST run (section 9.2)       Software        About 20,500        About 20,500        No. ``BIST_DONE`` comes sooner
                                             cycles, 19.3 us     cycles, 17.1 us
Full-panel update            Software and    1,845,200 cycles,   1,845,200 cycles,   No. The update limit is set by the
(section 3.4)                panel           1.74 ms             1.54 ms             panel's frame rate (section 14.1)
===========================  ==============  ==================  ==================  ======================================

Only ``PMIC_OFF_CYCLES`` keeps its time. The grade sets it to 1,160
cycles, which is 966.3 ns at 833 ps against 965.6 ns for 1,024 cycles at
943 ps, so the PMIC must answer each change of ``pmic_sw_req`` within
0.97 us in both grades. Its counter in ``dtc_power_seq`` is ``$clog2(PMIC_OFF_CYCLES)``
bits wide, 11 bits for 1,160, and compares with 1,159. The first SRAM
access after a core reset (section 2.5) comes more than 1,176 core cycles
after the reset ends in the grade.

At 833 ps a count of 1,024 would let a PMIC that answers in 0.9 us, within
the base grade's bound, acknowledge a wake request that a core reset cut
after the count has ended. The sequencer would then raise ``pmic_sw_req``
again, take that acknowledge as power being good, release the tile reset
and open the clamps while the PMIC turns VDD_SW off for the cut request.
The grade's top testbench covers this case. With ``+late_pmic_ns=900`` the
``power`` run ends with a sleep and a wake whose request a core reset cuts,
while a PMIC model that answers each change of the request in order, a rise
after 900 ns and a fall after 50 ns, drives ``pmic_sw_ack``. The model fails
the run if ``pmic_sw_req`` rises before it has answered the fall, and the
testbench fails it if ``IRQ_STATUS.AWAKE`` is seen while VDD_SW is off. The
run passes with 1,160 and fails with 1,024 at 833 ps, and passes with 1,024
at 943 ps (run 058).

14.4 Timing budgets
-------------------

The grade keeps every port budget of section 13.1 in ps and counts it
against its own period, so each ``clk_core`` interface leaves 110 ps less
inside the die. The budgets of the top are given in the following table,
with the time left inside the die after the 28 ps setup uncertainty.

==========================  ============  ========  ===========  ===================
Interface                   Clock         Period    Budget       Left inside the die
==========================  ============  ========  ===========  ===================
West                        ``clk_core``  833 ps    380 ps       425 ps
East                        ``clk_core``  833 ps    430 ps       375 ps
AHB-Lite                    ``clk_fab``   1,876 ps  940 ps       908 ps
Chain ports, functional     both                    100 ps
Shift                       both          5,000 ps  2,500 ps     2,472 ps
==========================  ============  ========  ===========  ===================

The chain ports carry a nominal 100 ps in the functional mode, as in the
base grade, because the tester holds them still there. The figure keeps
their paths timed without steering the repair.

The tile's budgets follow from the top's as in section 13.2. The west pins
take the top's 380 ps plus 40 ps for the port buffer and the wire across
the west channel, so 420 ps. Every other tile port faces a top register,
with 60% of the period on the top side, which is 500 ps at 833 ps, and
333 ps inside the tile. The tile's budgets are given in the following
table.

=================================================  ==================  ==================
Tile ports                                         Base grade          1.2 GHz grade
=================================================  ==================  ==================
``west_valid``, ``west_data``                      420 ps              420 ps
``ctl_run``, ``ctl_hash``, ``rst_n``,              566 ps              500 ps
``scan_en``, ``test_mode``, ``scan_in``
``east_*``, ``sig_*``, ``scan_out``                566 ps              500 ps
Every port, shift mode                             2,500 ps            2,500 ps
=================================================  ==================  ==================

The exceptions of section 13.4 are kept with the same reasons, and every
bound of one core period becomes 833 ps. The exceptions of the grade's top
are given in the following table.

============================  =========================  ====================================================
Paths                         Exception                  Reason
============================  =========================  ====================================================
``iso_en`` through the        Two core cycles            As section 13.4, with the same assertions in
clamp enables                                            ``dtc_top``
Tile ``sig_data`` to the      Two core cycles            As section 13.4, with the same assertion in
compare unit's ``op_data``                               ``dtc_compare``
Resets and ``pmic_sw_ack``    833 ps, no hold check      Asynchronous, each taken by a two-stage
to their synchronizers                                   synchronizer
Sequencer to ``pmic_sw_req``  833 ps, no hold check      The PMIC takes the request without a clock
``clk_fab`` to ``clk_core``   833 ps each way, no hold   Handshakes hold their data from request to
and back                      check, in both modes       acknowledge (section 2.4)
============================  =========================  ====================================================

In the shift mode the asynchronous inputs keep the bound of one shift
period (5,000 ps), as in the base grade.

Every port budget counts from sign-off's mean clock arrival of the clock's
registers, the register that sign-off's ``at_mean_arrival`` takes as
nearest that mean. This holds in the flow as in sign-off, so the flow repairs
against the same reference as the one that sign-off times. The choice is
made when the constraints are read, so a session that times or repairs a
routed layout must read them after the parasitics that it times on. A
session that read them before the parasitics counted the budgets from a
register 5.8 ps after the mean at SS (run 059). Port registers that
capture well away from the mean are clocked nearer it by the tree
(section 14.5), and the reference is never moved.

Flat timing of the grade's top with its tiles counts every budget from the
reference registers of the top's own sign-off run, as section 13.5 gives.

The grade must meet setup of at least +15 ps (1.8% of the period) and hold
of at least +10 ps at sign-off, at both levels and in flat timing, whose
check fails below either in any mode and corner. The flow's slack must
agree with sign-off's within 2 ps on the 20 worst setup paths at SS and
the 20 worst hold paths at FF of each mode and level. The layout tool
reads every output budget of the top 9 to 53 ps below sign-off at SS,
where the open timer agrees with sign-off (run 059). That difference is
pessimistic, and the output ports are judged by sign-off's own figures.

The grade keeps the repair margins of section 13.5, which were derived for
the base grade's +20 ps floor, so they leave 7 ps more above the grade's
+15 ps floor than that derivation needs. The margins are given in the
following table, in ps.

=====  ===================================  ======  ======
Level  Stage                                Setup   Hold
=====  ===================================  ======  ======
Top    After the clock tree, global route   30      13.3
Top    ECO on extracted wires               22      12
Tile   ECO on extracted wires               22      13
=====  ===================================  ======  ======

At a hold margin of 14 ps before the ECO the grade's top took 1,366 hold
buffers, over its limit of 1,300, and at 13.3 ps it took 1,249 (run 061).

14.5 Threshold voltage rule
---------------------------

RVT stays the main flavour. LVT and SLVT are used only on paths that fail
in RVT. The tile is synthesized with RVT and LVT cells and the top with
RVT, LVT and SLVT. SLVT cells must be at most 35% of the instances of each
level, counted by the project's level figures (``slvt_share``). The base
grade's top is built with the same flavours and the two measures below.

The ECO stage of the routed top puts the faster flavours on before it
sizes and buffers. Its first step gives every logic cell of a path at SS
below the ECO's setup margin (22 ps) the same cell in LVT, and the second
step, after timing again, gives the cells of the paths still below it the
same cell in SLVT. Registers, clock gates, tie, tap and fill cells and
kept cells are not swapped.

The egress's ``east_data`` registers are clocked later than the rest of
the tree. On each leaf net of the top's tree, the clock pins of the
``u_egress.east_data`` registers move behind one ``BUFx2_ASAP7_75t_SL`` of
their own (``LATE_REGISTERS``, ``LATE_BUFFER``). These registers capture
``east_ready``, whose 430 ps budget counts from the mean arrival. On the
grade's routed top of commit ``e9c0a2a`` they received ``clk_core`` about
29 ps ahead of that mean nominally, and the derates took 56 ps more, so
the ``east_ready`` paths stayed the worst of the top with every logic cell
on them in SLVT. The later clock gives that time back to the paths, and
the ``east_data`` outputs that the same registers launch keep ample setup.
Moving the reference instead would make the flow count the budgets from
another point than sign-off does (section 14.4).

14.6 Power bounds
-----------------

The grade's power is bounded on the full-panel blend workload at TT, with
the benches at 0.833 ns. The tile's bound is 1.25 times the base grade's
6.88 mW (run 043), so 8.6 mW. Of the factor, 1.13 is the clock's
(943 / 833), and the rest, about 1.11, is left for the faster cells and
the repair. The top's bound counts eight such tiles, the six SRAMs at the
fixed 3 mW each of the limits, which does not follow the clock, and 1.25
times the top's own 13.8 mW. That figure is the clock network, the
registers, the combinational logic and the macros' leakage of run 047,
whose top came to 86.9 mW::

    P_top = 8 x 8.6 + 6 x 3 + 1.25 x 13.8 = 68.8 + 18.0 + 17.3 = 104.1 mW

The bound is rounded up to 105 mW. The bounds are given in the following
table.

=====  ====================  ======================  ===================
Level  Base grade            Scaled                  1.2 GHz grade bound
=====  ====================  ======================  ===================
Tile   6.88 mW (run 043)     x 1.25                  8.6 mW
Top    86.9 mW (run 047)     As above                105 mW
=====  ====================  ======================  ===================

The grade draws up to a quarter more supply current than the base grade,
at the same voltages. The static drop keeps the shares of section 13.3,
2.0% for the top and 0.4% inside the tile, judged at the grade's own
power.

14.7 Implementation
-------------------

The grade keeps the base grade's floorplan: the outline, the tile column
and its channels, the SRAM places, the pins and their order, the grid and
the bump map (section 12). The tile's outline is fixed at 49.572 x
74.520 um (``DIE_WIDTH``, ``DIE_HEIGHT``) instead of following from the
starting utilization, because the grade's tile has a cell area of its own
and must still be a drop-in in the top's column. Placement, clock trees and routing are new.
The stage scripts are the base grade's, with the period, the RTL copy, the
settings and the build folders set by ``flow/grades/g12.mk``.

The SRAM clock gates are synthesized and placed as section 9.3 gives.
The enable setup of a gate placed beside its buffer was about 180 ps at
943 ps (run 046), so about 70 ps at 833 ps.

The top's hold buffers, counted by interface with run 049's script, must
be at most 1,300, against the 2,526 of the base grade's top of release
1.4.

The spare stage of section 12.4 runs on the grade's routed tile and top,
with the same cluster contents and distance rules. The top's greedy cover
runs on the grade's own layout, so its cluster count is its own. Each
stage is held to the grade's routed layout of its level as section 12.4
holds the base grade's. No start cell is moved, removed or resized, and
the only rerouted nets are the new tie nets, one for each cluster. Its
goals are the grade's margins and power bounds in place of the absolute
goals of section 12.4, and its record is the sign-off run of the grade's
routed layout of its level.

The grade's sign-off configurations are given in the following table.
Each includes the grade's limits of its level, which hold the period, the
port budgets, the margins, the power bound, the throughput and latency
goals (top) and the die area.

=======================  =======================  ==========================  ===================================
Configuration            Layout                   Frozen against              Kept
=======================  =======================  ==========================  ===================================
``dtc_tile_g12``         Routed tile              The base grade's spare      Ports, pins, pin order, outline
                                                  tile
``dtc_top_g12``          Routed top, after its    The base grade's spare top  Ports, pins, pin order, outline
                         ECO stage
``dtc_tile_g12_spares``  Spare tile               The grade's routed tile     Ports, pins, pin order, outline,
                                                                              placement, logic and clock tree,
                                                                              except ``spare_*``
``dtc_top_g12_spares``   Spare top                The grade's routed top      As the spare tile
=======================  =======================  ==========================  ===================================

The routed top of the base grade is in turn frozen against the grade's
spare top on ports, pins, pin order and outline (``dtc_top``), so the
boundary of release 1.4's floorplan holds in both. The tiles of both
grades are kept from the releases that made them, and the release run
holds them to those releases' sums, the base grade's to releases 1.2 and
1.4 and the grade's to release 1.5 (``runs/layouts_1.5.sha256``). The
grade's hand-off is gathered from its spare top and spare tile.
