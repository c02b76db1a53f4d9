=======================
Oamaru-DTC Interface
=======================

This document gives what is seen at the ports and registers of ``dtc_top``
and of the tile partition ``dtc_tile``. Sizes and rules that it does not
repeat are in the specification.

It holds for release 1.6. Release 1.2 gates the clock of each SRAM macro in
the top (section 9.3 of the specification), and release 1.4 adds spare
cells that connect to nothing (section 12.4 of the specification). Neither
adds a port, register, field or command, or changes a timing, ordering or
reset value seen at the ports. Metal revisions change only the value read
from ``ID`` (section 2.2). Release 1.6 changes three outcomes at the ports
and no port or register: a window header delays the pixels behind it by
one cycle at most (specification, section 7), a kick whose ``PANEL``
differs from the last frame's runs a full refresh, and a core reset just
after the core takes a command sets ``IRQ_STATUS.ABORT`` (section 4).

From release 1.5 the block comes in two speed grades, the base grade with
``clk_core`` at 943 ps and the 1.2 GHz grade at 833 ps (specification,
section 14). Both have the same ports, registers, fields and commands. They
differ at the ports and registers in the ``clk_core`` period, the value of
``ID`` and the number of core cycles that bound the PMIC's response
(section 1.1). Every other count in core cycles in this document is the
same number of cycles in both grades.

1. Top ports
============

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table. All sit on
the north edge.

==================  ===  =====  ========================================================
Port                Dir  Width  Description
==================  ===  =====  ========================================================
``clk_core``        in   1      Core clock, 943 ps (833 ps in the 1.2 GHz grade)
``clk_fab``         in   1      Fabric clock, 1,876 ps, asynchronous to ``clk_core``
``rst_core_n``      in   1      Core reset, asynchronous, active low, at least 4 cycles
``rst_fab_n``       in   1      Fabric reset, asynchronous, active low, at least 4 cycles
``scan_en``         in   1      Scan shift enable, 0 in functional mode
``test_mode``       in   1      Test mode, 0 in functional mode
``scan_in``         in   40     Chain inputs: bit 4k + j is chain j of tile k, bit 32 + j
                                is top chain j
``scan_out``        out  40     Chain outputs, numbered as ``scan_in``
``pmic_sw_req``     out  1      VDD_SW request to the PMIC, 1 for on. Held at 1 while
                                ``test_mode`` is 1
``pmic_sw_ack``     in   1      VDD_SW good from the PMIC, asynchronous
``irq``             out  1      Interrupt, ``clk_fab``, active high
==================  ===  =====  ========================================================

The PMIC must answer every change of ``pmic_sw_req`` on ``pmic_sw_ack``
within 0.97 us in both grades. After a core reset the block keeps
``pmic_sw_req`` low until ``pmic_sw_ack`` has been low for
``PMIC_OFF_CYCLES`` core cycles in a row, and only then raises it. The
count is set so that it keeps its time in both grades, as the following
table gives.

=================  ==============  ===================  ===========
Grade              ``clk_core``    ``PMIC_OFF_CYCLES``  Time
=================  ==============  ===================  ===========
Base               943 ps          1,024 cycles         0.97 us
1.2 GHz            833 ps          1,160 cycles         0.97 us
=================  ==============  ===================  ===========

A PMIC that answers later than 0.97 us can acknowledge a wake request that
a core reset cut after the count has ended. The block then takes that
acknowledge as VDD_SW being good, and opens the clamps while the PMIC
turns VDD_SW off.

1.2 West port
-------------

The west port connects the fetch engine, which abuts the west edge. All its
signals are on ``clk_core``. The ports are listed in the following table.

====================  ===  =====  =====================================================
Port                  Dir  Width  Description
====================  ===  =====  =====================================================
``west_valid``        in   8      Lane valid bits of the beat
``west_data``         in   1536   Lane k, layer l at bits 192k + 32l, RGBA8888
                                  premultiplied, R in the low byte
``west_ready``        out  1      The block takes a beat in this cycle
``west_req_valid``    out  1      A request is offered
``west_req_ready``    in   1      The fetch engine takes the request
``west_req_hash``     out  1      1 for a hash pass, 0 for a window
``west_req_x0``       out  12     First pixel column
``west_req_y0``       out  12     First row
``west_req_x1``       out  12     Last pixel column, inclusive
``west_req_y1``       out  12     Last row, inclusive
``west_cancel``       out  1      Drop every earlier request (after a core reset)
``west_cancel_ack``   in   1      Every earlier request has been dropped
====================  ===  =====  =====================================================

A request is taken in a cycle in which ``west_req_valid`` and
``west_req_ready`` are both 1. While ``west_req_valid`` is 1 and the request
is not taken, the request fields hold. ``west_req_ready`` may wait for
``west_req_valid``.

A beat is taken in a cycle in which ``west_ready`` is 1 and ``west_valid`` is
not 0. ``west_ready`` does not depend on ``west_valid`` in the same cycle, and
the fetch engine may wait for ``west_ready`` before it offers a beat or may
offer it early. A beat that is offered while ``west_ready`` is 0 must be held
until it is taken. The data of a lane whose valid bit is 0, and of a cycle
without a beat, is ignored.

For a hash request, the fields are 0, 0, W - 1 and H - 1, and the fetch engine
answers with 320 beats for each of the 64 NY rows in strip order, as the
specification describes, with ``west_valid`` equal to the mask of the
ceil(W / 320) active lanes on every beat. For a window request it answers with
the rows y0 to y1 of the window, each in ceil((x1 - x0 + 1) / 8) beats, lane k
of beat n carrying pixel x0 + 8n + k. Beats of a request come after all beats
of the requests before it.

``west_cancel`` rises when the core reset takes effect and stays 1 until
``west_cancel_ack`` is seen at 1 after the reset has ended. No request is
offered and ``west_ready`` stays 0 from the edge at which the reset takes
effect until ``west_cancel_ack`` has returned to 0 after ``west_cancel`` fell.

1.3 East port
-------------

The east port connects the compressor, across a channel. All its signals are
on ``clk_core``. The ports are listed in the following table.

====================  ===  =====  ====================================================
Port                  Dir  Width  Description
====================  ===  =====  ====================================================
``east_valid``        out  8      Lane valid bits of a pixel beat
``east_data``         out  240    Lane k at bits 30k, RGB101010, R in bits 29:20
``east_hdr_valid``    out  1      The beat is a window header
``east_hdr_x0``       out  12     First pixel column of the window
``east_hdr_y0``       out  12     First row of the window
``east_hdr_x1``       out  12     Last pixel column, inclusive
``east_hdr_y1``       out  12     Last row, inclusive
``east_ready``        in   1      The compressor takes the beat
====================  ===  =====  ====================================================

A beat is offered when ``east_hdr_valid`` is 1 or ``east_valid`` is not 0,
never both. It is taken in a cycle in which it is offered and ``east_ready``
is 1. An offered beat holds all its fields until it is taken. The block never
waits for ``east_ready`` before it offers a beat, and ``east_ready`` may wait
for an offered beat. The data of a lane whose valid bit is 0 has no meaning.

Each window is one header beat followed by (y1 - y0 + 1) x
ceil((x1 - x0 + 1) / 8) pixel beats in raster order, lane k of beat n of a row
holding pixel x0 + 8n + k. Windows come in the order in which the coalescer
closes them (specification, section 6). The east port is idle during the hash
pass.

1.4 AHB-Lite slave
------------------

The AHB-Lite slave is on ``clk_fab``. Its ports are listed in the following
table.

=================  ===  =====  ===================================================
Port               Dir  Width  Description
=================  ===  =====  ===================================================
``ahb_hsel``       in   1      Slave select
``ahb_haddr``      in   12     Byte address; bits 1:0 are ignored
``ahb_htrans``     in   2      Transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``     in   1      1 for a write
``ahb_hsize``      in   3      Transfer size; only 2 (word) is accepted
``ahb_hwdata``     in   32     Write data, in the data phase
``ahb_hready``     in   1      The previous transfer on the bus has ended
``ahb_hreadyout``  out  1      This slave ends its data phase
``ahb_hresp``      out  1      1 for ERROR
``ahb_hrdata``     out  32     Read data
=================  ===  =====  ===================================================

A transfer starts in a cycle with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` all 1. A transfer whose ``ahb_hsize`` is not 2 gets the
two-cycle ERROR response and has no effect. Every other transfer gets OKAY.
Reads of an address with no register return 0, and writes to it, or to a
read-only register, have no effect. Every transfer ends with one wait state
at most, except command writes held as section 3 says.

2. Registers
============

2.1 Map
-------

The registers are listed in the following table. Offsets are byte addresses.

=========  ===============  ======  ===========  ============================================
Offset     Name             Access  Reset        Fields
=========  ===============  ======  ===========  ============================================
0x000      ``ID``           RO      see 2.2      [31:8] block identity, [7:4] base-layer set,
                                                 [3:0] metal revision
0x004      ``CTRL``         WO      0            [0] KICK, [1] FULL, [2] SLEEP, [3] WAKE
0x008      ``STATUS``       RO      see 2.2      [0] BUSY, [1] CMD_PENDING, [2] CORE_RESET,
                                                 [5:4] POWER, [6] BIST_BUSY
0x00C      ``IRQ_STATUS``   RW1C    0            [0] FRAME_DONE, [1] BIST_DONE, [2] ASLEEP,
                                                 [3] AWAKE, [4] ABORT
0x010      ``IRQ_ENABLE``   RW      0            [4:0], one bit for each IRQ_STATUS bit
0x014      ``PANEL``        RW      0x0B400A00   [11:0] WIDTH, [27:16] HEIGHT, in pixels
0x018      ``FRAME``        RO      0            [15:0] COUNT, [31:16] WINDOWS
0x01C      ``BIST``         RW      0            Write [0] START. Read [0] BUSY, [1] DONE,
                                                 [13:8] FAIL
0x020+4m   ``BIST_ADDRm``   RO      0            [10:0] first failing address of SRAM m
0x040+16l  ``LAYER_POSl``   RW      0            [11:0] X0, [27:16] Y0
0x044+16l  ``LAYER_SIZEl``  RW      0            [11:0] W, [27:16] H
0x048+16l  ``LAYER_CTRLl``  RW      0            [0] ENABLE
=========  ===============  ======  ===========  ============================================

m runs from 0 to 5 and l from 0 to 5. Bits that the table does not name read
0 and ignore writes. Reads of ``CTRL`` return 0.

2.2 Fields
----------

The fields are described in the following table.

===========================  ==============================================================
Field                        Meaning
===========================  ==============================================================
``ID``                       [31:8] is always 0x445443. [7:4] is the base-layer set and
                             [3:0] the metal revision, stepped by each metal revision of a
                             base-layer set. Release 1.6 reads 0x44544321 in the base grade
                             (set 2) and 0x44544331 in the 1.2 GHz grade (set 3). Earlier
                             layouts read 0x44544301 (base grade, base layers of release 1.4
                             and every earlier release), 0x44544302 (base grade, metal
                             revision 02) and 0x44544311 (1.2 GHz grade, release 1.5)
``CTRL.KICK``                Command: run one frame with the panel and descriptors as they
                             are at this write. ``CTRL.FULL`` with it forces a full refresh
``CTRL.SLEEP``               Command: turn VDD_SW off after the work taken before it
``CTRL.WAKE``                Command: turn VDD_SW on; no effect when awake
``BIST.START``               Command: run March C- on the six SRAMs
``STATUS.BUSY``              The core is running a frame, a BIST run or a power sequence
``STATUS.CMD_PENDING``       A command is in the slot and not yet taken by the core
``STATUS.CORE_RESET``        The core is in reset, as seen through a synchronizer
``STATUS.POWER``             0 awake, 1 going to sleep, 2 asleep, 3 waking. Reset value 3
``STATUS.BIST_BUSY``         A BIST run is in progress
``IRQ_STATUS.FRAME_DONE``    A frame ended
``IRQ_STATUS.BIST_DONE``     A BIST run ended
``IRQ_STATUS.ASLEEP``        A sleep sequence ended with VDD_SW off
``IRQ_STATUS.AWAKE``         A wake sequence ended with the tiles running, also the one
                             after a core reset
``IRQ_STATUS.ABORT``         A core reset cut off a frame, a BIST run or a power sequence,
                             or came while a command was in the slot or had just been taken
                             (specification, section 2.4)
``PANEL.WIDTH``              W, stored clamped to 64 to 2,560
``PANEL.HEIGHT``             H, stored clamped to 64 to 2,880
``FRAME.COUNT``              Frames ended since the core reset, wrapping
``FRAME.WINDOWS``            Windows sent in the last frame that ended
``BIST.DONE``                A BIST run has ended since the core reset
``BIST.FAIL``                Bit m is 1 when SRAM m failed in the last run
``BIST_ADDRm``               First failing address of SRAM m in the last run, 0 if none
``LAYER_POS``, ``_SIZE``     Layer rectangle in pixels, which may extend past the panel
``LAYER_CTRL.ENABLE``        The layer takes part in coverage and move detection
===========================  ==============================================================

``STATUS``, ``FRAME``, ``BIST`` and ``BIST_ADDRm`` are a snapshot of the core,
carried by the status handshake, and lag it by at most 40 core cycles and 10
fabric cycles. ``STATUS.CMD_PENDING`` and ``STATUS.CORE_RESET`` are the
fabric's own state, not the snapshot, and lag within the same bound. For up
to four ``clk_fab`` cycles after ``rst_fab_n`` rises, ``CORE_RESET`` reads 1
even with the core running, and command writes are held. Each IRQ_STATUS
bit is set when the snapshot shows the event, and a write of 1 clears it.
When an event and the clearing write meet in one cycle, the event wins.
``irq`` is the OR of the five bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, the
bitwise AND of the two registers, taken by a ``clk_fab`` register. It is
therefore 1 while any event bit is set with its enable bit, one fabric cycle
after the two registers show it, and a fabric reset clears it.

3. Commands
===========

A write to ``CTRL`` with exactly one of KICK, SLEEP and WAKE set, or a write
to ``BIST`` with START set, is a command. A write to ``CTRL`` with none or
more than one of them set has no effect. Commands pass to the core through one
slot, in the order of their writes.

If the slot holds a command that the core has not taken, or the core is in
reset, the data phase of a command write is held with ``ahb_hreadyout`` low
until the slot is free and the core is out of reset. The command then enters
the slot, with a snapshot of ``PANEL`` and the layer descriptors.

The core takes the command in the slot when it is idle, that is with no frame,
BIST run or power sequence in progress. Each command therefore starts only
when the one before it has finished. Once taken, it runs as the following
table says.

==============  ====================================  ====================================
Command         Taken while awake                     Taken while asleep
==============  ====================================  ====================================
KICK            Runs the frame                        Wakes, then runs the frame
SLEEP           Runs the sleep sequence               No effect
WAKE            No effect                             Runs the wake sequence
BIST.START      Runs BIST                             Runs BIST, with the tiles off
==============  ====================================  ====================================

4. Where requests meet
======================

The outcome of each case in which requests meet on one address or resource
is given in the following table. A reset acts from the edge at which it takes
effect (specification, section 2.3).

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
Kick during a frame                               Enters the slot, and runs after the frame with
                                                  the descriptors of its own write
Descriptor or PANEL write during a frame          Takes effect at the next kick. A kick already
                                                  in the slot or running is not changed
Kick whose ``PANEL`` differs from that of the     The frame is a full refresh
frame taken before it
Second command while one is in the slot           Held with ``ahb_hreadyout`` low until the
                                                  slot frees
Sleep written right after a kick                  The frame runs first, then the sleep sequence
Kick written while asleep, or during sleep        Wakes, then runs the frame
BIST during a frame                               Runs after the frame. The next frame is a
                                                  full refresh
Sleep during a frame                              Runs after the frame
Stall that starts in a fetch bubble               ``west_ready`` falls in the same cycle in which
                                                  the tiles stop, so no beat is lost or doubled
``east_ready`` low through a hash pass            No effect. The hash pass never waits for it
Core reset during a frame                         The frame ends, ``IRQ_STATUS.ABORT`` is set,
                                                  ``west_cancel`` runs, and the next frame is a
                                                  full refresh
Count step just before a core reset               Its ``IRQ_STATUS`` bit can be lost within the
                                                  window of section 2.4 of the specification.
                                                  ``IRQ_STATUS.ABORT`` is then set instead
Core reset with a command in the slot             ``IRQ_STATUS.ABORT`` is set. The command stays
                                                  in the slot and is taken once the core is idle
                                                  after its reset
Core reset just after the core takes a command,   ``IRQ_STATUS.ABORT`` is set, and the command
before any ``clk_fab`` edge has sampled the take  runs again once the core is idle after its
                                                  reset, with ``STATUS.CMD_PENDING`` at 1 until
                                                  then. Such a take comes less than one
                                                  ``clk_fab`` cycle (1,876 ps) before the reset
                                                  takes effect, at the last ``clk_core`` edge
                                                  before it (the last two in the 1.2 GHz grade)
Core reset after a ``clk_fab`` edge has sampled   ``IRQ_STATUS.ABORT`` is set, also for a command
the take, while fewer than two snapshots have     that had no effect. The command does not run
been loaded since ``STATUS.CMD_PENDING`` fell     again
(specification, section 2.4)
Command write during a core reset                 Held until ``STATUS.CORE_RESET`` is 0
Fabric reset during a frame                       The frame finishes. A command not yet taken
                                                  is lost with the slot
AHB transfer during a fabric reset                Held with ``ahb_hreadyout`` low until the
                                                  reset ends, then carried out
Access in the first cycle after a fabric reset    Carried out normally
Access in the first cycle after a core reset      Carried out normally; a command write is held
                                                  until ``STATUS.CORE_RESET`` is 0
West beat in the first cycle after a core reset   Not taken: ``west_ready`` is 0 until the
                                                  cancel handshake ends
IRQ_STATUS clear and event in one cycle           The event wins
================================================  ==============================================

5. Tile partition ports
=======================

The ports of ``dtc_tile`` are listed in the following table. Every port is
registered inside the tile. Every output passes a clamp in the top.

================  ===  =====  =====  ===============================================
Port              Dir  Width  Edge   Description
================  ===  =====  =====  ===============================================
``clk_core``      in   1      north  Tile clock, gated in the top
``rst_n``         in   1      north  Synchronous reset from the power sequencer
``scan_en``       in   1      north  Scan shift enable
``test_mode``     in   1      north  Test mode, on every clock gate's test pin
``scan_in``       in   4      north  Chain inputs
``scan_out``      out  4      north  Chain outputs
``west_valid``    in   1      west   Lane valid
``west_data``     in   192    west   Six layer pixels of the lane
``ctl_run``       in   1      east   The pipeline advances
``ctl_hash``      in   1      east   1 in the hash pass
``east_valid``    out  1      east   Blended pixel valid
``east_data``     out  30     east   Blended pixel, RGB101010
``sig_valid``     out  1      east   One-cycle strobe of a finished screen tile
``sig_col``       out  3      east   Its column in the strip, 0 to 4
``sig_data``      out  192    east   Layer l signature at bits 32l
================  ===  =====  =====  ===============================================
