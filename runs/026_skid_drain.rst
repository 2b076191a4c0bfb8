Releases 1.4 and 2.1: the skid mend and both tops laid out again
================================================================

The fault
---------

With ``evt_ready`` held low the event path, the partition FIFOs and then the
ingress skid register fill, and ``desc_ready`` falls with a descriptor
offered. A CMD.POWER_DOWN written then found descriptors in the skid
register that had been taken in SERVING but had no partition credit yet.
``desc_ingress`` sent its head only while steering was enabled and discarded
it otherwise, so at the start of DRAIN those descriptors were counted in
DISCARDS and never served, and the controller's DRAIN end test had no term
for them. Both grades' tops behaved the same.

The mend
--------

``eco/skid_drain/rtl.patch``, applied after the 1.1 and 1.3 patches:

- Only descriptors taken in service are pushed into the skid register. Out
  of service a descriptor is counted in DISCARDS at its transfer.
- The head is sent whenever its partition has a credit, in any power state,
  so DRAIN delivers every entry taken in SERVING.
- ``power_ctrl``'s DRAIN end test also waits for the skid register to empty
  (``skid_held``).
- ``desc_ready`` stays the ready flop AND the synchronized reset. The flop
  now takes the controller's next steering state (``steer_next``), so it is
  set at the edge where steering stops, whatever the skid register holds.

A first version ORed the inverted steering flop into ``desc_ready``. It
raised ``desc_ready`` at the edge where the synchronized reset releases, one
edge before the interface allows (Resets), and every run of the locked bench
failed at start-up with ``desc_ready high 3 edges after rst_n release``.
That version was laid out once and dropped before any sign-off run.

The test
--------

``eco/skid_drain/bench.patch`` adds ``test=drain_stall`` to the bench. It
opens 64 flows over the four partitions, holds ``evt_ready`` low and sends
spurious retransmissions until ``desc_ready`` has been low for 100 cycles,
writes POWER_DOWN 700 cycles later with the input still held, keeps
``evt_ready`` low for 5,000 cycles of DRAIN, and then checks that every
event of a descriptor taken before the write leaves, that SPUR[0] counts
them, and that DISCARDS is exact. The descriptor taken during the write may
be served or discarded, and is matched to its event or counted. Both tops'
design descriptions run it chained after the isolation cases, since the
bench may have twelve runs at most.

On the 1.3 RTL::

    BENCH FAIL at 8433.370 ns (cycle 7171): POWER_DOWN with the input held: DISCARDS read 19 in
    DRAIN, expected 16 for the descriptors taken after the write, plus up to 1 taken during it
    BENCH FAIL at 10785.096 ns (cycle 9171): 2 expected events never arrived
    BENCH FAIL at 10820.376 ns (cycle 9201): POWER_DOWN with the input held: event of a descriptor
    taken at cycle 1153, before the write, never left: class 3 dupack 0 service 0 hash 00c0aa8e

With the mend, in the simulator: ``drain_stall``, ``resets``, ``power`` and
``backpressure`` pass; 108 descriptors are taken before the write, 1 during
it and 16 after it, for 108 events and 17 discards.

Layouts
-------

Release 1.4 builds the 850 MHz top again from synthesis (``make
release-1-4-layouts``), and release 2.1 the 950 MHz grade's top (``make
grade-950-layouts``), each with the same scripts, settings and pin places as
before and the spare stage of release 1.2. Neither partition's inputs
changed, and neither was laid out again. Both tops ran side by side at 4
threads each, in 5 min 49 s. Slack is the flow's own reading in func at the
slow corner, hold at the fast one:

=================== ================== ================== ==================
Stage               1.4 top (1,176 ps) 2.1 top (1,052 ps) 2.0 top (1,052 ps)
=================== ================== ================== ==================
Synthesis           5,445 cells        5,455 cells        5,470 cells
Clock tree          +52.5 ps           -52.3 ps           --
Global route        +31.8 ps           +50.9 ps           --
Routed              +43.8 ps           +54.2 ps           +58.0 ps
Routed, after ECO   +43.8 / +14.1 ps   +32.4 / +15.4 ps   +18.6 / +15.2 ps
With spares         +43.8 / +14.1 ps   +31.7 / +15.4 ps   --
=================== ================== ================== ==================

The 1.4 top's worst path runs into the service counters' sum
(``u_counters.sum_q[19]``), not through the changed logic. As in release
2.0, the 2.1 top's ECO stage loses setup to its hold repair: the worst path
becomes the event buffer's read enable (``u_fifo.u_buffer.u_macro/ren_in``,
+32.4 ps). Neither top has
a router marker. Both spare stages placed 9 groups, 110 spares, 112 ties
and 222 cells, the counts that the specification fixed before sign-off
(Release 1.4).
