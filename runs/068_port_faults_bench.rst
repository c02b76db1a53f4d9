======================================================
Run 068: the top bench's cases of the four port faults
======================================================

Four faults showed at the ports of ``dtc_top`` in both grades, on inputs
that the interface specification allows:

1. A window's header, sent from the east output register after the last
   pixel beat of the window before it, raised the skid buffer's fill to 2
   with ``east_ready`` held at 1. The room signal fell, and its four-cycle
   loop held the tiles for five cycles, so beats took 20 core cycles west
   to east against requirement 6's 17.
2. A frame whose ``PANEL`` grew over screen tiles whose stored words were
   written while they lay outside the panel (BIST's zero words, the words
   of a frame cut in its blend pass, an edge tile whose signature counted
   pixels outside the panel as 0) left those screen tiles clean, and the
   panel kept stale pixels.
3. A core reset just after the core took a command (kick, BIST or sleep)
   left neither the command's done bit nor ``IRQ_STATUS.ABORT``, because
   ABORT was set from a busy status that could be one handshake older
   than the take.
4. The SRAM model's clock check exempted test mode only when the bench set
   a bit of the model's own, so a simulation that raised ``test_mode`` at
   the port alone stopped at the first clock edge without an access.

The mends are, in order, an egress room that counts the beats in flight,
so that a header holds the tiles for one cycle; a full refresh for every
frame whose ``PANEL`` differs from the last frame's (specification,
section 5.3, and the reference model); ABORT held from the slot's busy
signal until two later status snapshots have loaded; and a model that
reads test mode from the block's ``test_mode`` port. This run shows that
the bench's cases of each fault fail with that mend undone and pass with
it.

1. Cases
========

The cases are in the top testbench and its expected results:

* every pixel beat's west-to-east latency is held to 17 core cycles in
  every run while ``east_ready`` stays high, and the ``split`` run sends
  two windows of 512 beats back to back and trains of short windows,
  down to one beat at the panel's last column and row;
* ``bist``, ``resets_core`` and ``edges`` each grow ``PANEL`` over words
  that the panel does not show: over BIST's words, over the words of a
  frame cut in its blend pass, and over an edge tile whose signature
  counted pixels outside the panel as 0;
* ``resets_core``, ``bist`` and ``power`` cut a kick 2 to 10 core cycles
  after its hash request, and a BIST or sleep command 1 to 15 core cycles
  after its write, with a core reset, and require the done bit or ABORT;
* ``regs`` enters scan shift after a frame with ``test_mode`` raised at
  the port alone, and ``bist`` runs in test mode, each with the SRAM clock
  check compiled in.

2. Runs
=======

The bench ran at commit ``de6275b`` on 2026-12-24, as the sign-off's
bench step (``--only design,bench``, 4 jobs), at 943 ps, in a scratch
copy of the tree. Each run undid one mend alone: the RTL change of one of
the three mend commits was reversed with ``git apply -R``, or the SRAM
model was the folded model from before its mend. Every other file was
that of the commit. The bench's 12 runs gave the following.

================================  ===========  ===========================================================
Mend undone                       Runs passed  Runs failed, first failure
================================  ===========  ===========================================================
Egress room (fault 1)             9 of 12      ``split``, ``coalesce``, ``bist``: beat 6 of a window 20 cycles
                                               west to east with ``east_ready`` high, limit 17
Full refresh on a new ``PANEL``   8 of 12      ``lanes``, ``resets_core``, ``bist``, ``edges``: a frame ended
(fault 2)                                      with 1 of its 1 windows not sent
ABORT after a take (fault 3)      9 of 12      ``resets_core``: CTRL.KICK cut 3 cycles after the hash
                                               request; ``bist``: BIST.START cut 1 cycle after the write;
                                               ``power``: CTRL.SLEEP cut 1 cycle after the write; each
                                               with neither its done bit nor ABORT after the wake
SRAM model's test mode (fault 4)  10 of 12     ``regs``, ``bist``: rising clock edge with ``ce_in`` low
                                               in functional mode, in ``u_sram_0.u_macro``
None (the commit as it is)        12 of 12     none (run 070's whole sign-off of the base spare top)
================================  ===========  ===========================================================

A run stops at its first failure, so a run that fails on one fault does
not show whether a later case of the same run would fail too. One more run with all three
RTL mends and the model undone together failed 8 of 12, the same runs as
the rows above together, each on one of the failures above.

The 1.2 GHz grade's bench, a copy with the grade's test patch at 833 ps,
holds the same cases. It passes on the mended RTL in its grade's sign-off
(run 070). It was not run with a mend undone.

3. Not run
==========

* The cases with a mend undone in gate simulation, or in the 1.2 GHz
  grade's bench.
* The exact input sequences of section 1's failing cases at the ports,
  apart from as the bench's cases above hold them.