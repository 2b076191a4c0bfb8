Protocol models
===============

Two small Murphi models check the flow protocol and the partition pipeline
against the rules of the specification. The message model runs the
descriptors of one flow through the flow-state machine, against a sender and
a receiver that see the real data. The pipeline model clocks one partition
cycle by cycle and compares its table with the serial result of the same
descriptors. Both are checked with Rumur (Debian package ``rumur``). Its
verifier is compiled with ``cc -std=c11 -O2 -mcx16`` and runs on two threads.

``make model`` runs ``model/Makefile`` outside CI, with scratch files in
``build/model``. A model passes only when its verifier reports no error and
ends within five minutes. The Makefile also builds each rule that the checks
must reject (see `Rules the checks reject`_) and fails unless that rule gives
its expected error.

=================== ========== =========== ===================
Model               States     Rules fired Time on two threads
=================== ========== =========== ===================
flow_messages       7,171,999  48,564,219  157 s
partition_pipeline  2,621,721  7,761,682   89 s
=================== ========== =========== ===================

Repeated runs on a loaded machine varied by about 10%. The whole of
``make model``, with the five variants below, takes about 5 minutes.

Flow message model
------------------

The model holds one flow and its entry, with every field of the flow entry
and the scoreboard. The classifier is written once, as the specification's
descriptor processing states it. Every pair of flow state (a miss counts as
INVALID) and descriptor kind (data, acknowledgment, RST) is named in it, and
any other pair is an error.

We place the monitor at the sender's end of the link. Data segments pass the
classifier in the order sent, and acknowledgments pass it after the network
has reordered, dropped or duplicated them. The sender sends four segments in
order and may resend any segment already sent, alone or joined with the next.
This covers fast retransmit, timeout, loss probes and an ACK that crosses
the retransmission, without choosing between them. The receiver never
reneges and acknowledges every segment with its cumulative ACK and all its
SACK blocks.

============================== ========================= =====================
Quantity                       Model                     Design
============================== ========================= =====================
Sequence space                 16, first sequence 14     2^32
Segments                       4 of one byte             any
Stored intervals               1                         ``SACK_INTERVALS``
Blocks a receiver holds        at most 2                 up to 4 sent
Elapsed / 64 and ``rto_est``   0 to 2                    16 bits
Network slots each way         2                         none
Drops, both ways together      2                         none
Duplicated acknowledgments     1                         none
Retransmissions                2                         none
Evictions and RSTs together    1                         none
============================== ========================= =====================

The flow starts two bytes before the wrap of the sequence space, so every
compare in the run crosses it. One stored interval against two possible
runs exercises the truncation of the merged list.

Checks:

- A segment classed spurious is held by the receiver.
- A retransmitted segment that the scoreboard holds (below ``cum_ack`` or
  inside a stored interval) is classed spurious.
- Fast retransmit leaves the flow in RECOVERY and timeout in LOSS, a spurious
  retransmission leaves the state as it was, and no retransmission in LOSS is
  classed fast.
- A miss, an acknowledgment and a RST make no event, and a data descriptor
  does not change ``dupack``.
- An INVALID entry has every other field undefined, ``high_seq`` is never
  before ``cum_ack``, the intervals are sorted, apart and above ``cum_ack``
  and lie below ``high_seq``, and the scoreboard claims nothing that the
  receiver lacks.

The monitor cannot see why a sender resent a segment, so fast against timeout
has no ground truth in the model. The classes are checked through the state
machine above, and the precedence is the specification's.

The model leaves out:

- other flows, which appear only as the eviction
- SACK offsets at or beyond 2^24, skip bits and D-SACK blocks
- acknowledgments that carry data or FIN and SYN, and window updates
- wrap of the 22-bit timestamps (elapsed time saturates instead)
- reordering of data before the monitor, where a reordered original looks
  like a retransmission
- a receiver that reneges on SACK blocks

Partition pipeline model
------------------------

The model clocks one partition. Each edge computes every register from the
state before it, and the source, the consumer and the issued descriptor are
chosen at each edge.

======= ======== ==============================================================
Stage   Edge     Model
======= ======== ==============================================================
issue   0        On a read slot the FIFO head issues if an event credit is held. Both ways of its set are read.
lookup  1        Tag compare on both ways. The older descriptor's chosen way and tag replace the stale way when the sets match.
compare 2        The write-back register replaces the macro data of its way when the sets match. Victim choice. The chosen way is registered.
write   3        Entry update and macro write on the write slot, write-back and event registers. A descriptor without event returns its event credit.
======= ======== ==============================================================

The table has two sets of two ways. Flows A, B and C share set 0, and flow
D is in set 1 with the tag of A. An entry holds its valid bit, tag,
``last_ack_time`` and one value bit that stands for the scoreboard. Every
hit other than RST flips the value, and a data hit on value 1 makes an
event. An acknowledgment sets ``last_ack_time``, a data hit leaves it, and a
RST hit makes the way INVALID. The top side holds the credit counter, the
broadcast register and one credit return register. Events go from the event
register to the top queue, are merged into the event buffer, and leave when
``evt_ready`` is high.

============================== =========== ================
Quantity                       Model       Design
============================== =========== ================
Descriptor credits (FIFO)      2           6
Event credits (top queue)      2           4
Event buffer and output        1           64 and registers
Descriptors in a run           3           any
``last_ack_time`` values       0 and 1     2^22
============================== =========== ================

Each run starts from any table with distinct tags in each set, since earlier
traffic can leave every such table, and then takes three descriptors. Only
two descriptors are in the pipeline at once, so three consecutive ones cover
every chain of the bypass. The FIFO is a count, and a descriptor's flow, kind
and timestamp are chosen when it issues, because the FIFO only keeps order.
With two credits of each kind every stall is reachable in three descriptors:
a full FIFO, an empty event credit counter and a full event buffer.

Checks:

- Data. At every retirement the hit agrees with the serial lookup, both sets
  equal the serial result and the event agrees in presence and content. The
  serial result does not depend on spacing, so the same descriptors with any
  spacing leave the same table and evict the same flow.
- Ownership. No set holds one tag in both ways, and no lookup hits two ways.
- Order. Events leave in issue order, which is stronger than per flow.
- Credits. Descriptor and event credits are conserved in every state. From
  every state a state with every credit home and every stage empty can be
  reached, which rules out deadlock. No read takes place in a write slot.

The model leaves out the table clear, resets and the power sequence, clock
gating, the other partitions and the round-robin merge, the service counters,
and the contents of the scoreboard, which the message model covers.

Rules the checks reject
-----------------------

``make model`` builds each of these rules from the model by a switch and
requires the error shown.

========================= =============================================== ===================================================
Variant                   Rule                                            Error
========================= =============================================== ===================================================
victim_from_macro         Lookup chooses the victim from the macro data   table differs from the serial result
older_way_most_recent     The older descriptor's way counts as valid and  table differs from the serial result
                          most recent in the victim choice
lookup_without_set        Lookup bypass without the set compare (M-3)     lookup hits both ways
create_data_claims_ack    Creation by data as first specified (M-1)       scoreboard claims only what the receiver holds
high_seq_below_sack       ``high_seq`` as first specified (M-2)           segment held per the scoreboard not classed spurious
========================= =============================================== ===================================================

The first is the victim rule of the original plan. It fails with the case of
DR-1 in the design review: set 0 empty, new flow A issued at edge 0 and new
flow B at edge 2. Both read both ways invalid and pick way 0, and B overwrites
A at edge 5, where the serial result puts B in way 1. The second fails on a
tie. Set 0 holds A in way 1 at time 0, new flows B and C arrive back to back
at time 0, and B takes way 0. The serial rule evicts way 0 (B) on the tie,
while counting B's way as most recent evicts A.

Three hand-made faults each failed once: without the write-back register
in the compare stage, without the lookup bypass, and with the event credit of
a descriptor without event never returned. The last one was found both by the
conservation invariant and, with that invariant removed, by the deadlock
check.

Findings
--------

**M-1 Creation by data claims bytes below seq.** A flow created by a data
descriptor gets ``cum_ack = seq``, which states that the receiver holds every
byte below the segment. A later retransmission below it is then classed
spurious, and acknowledgments below it are ignored as old.

1. Segments 14 and 15 are sent. The first creates the flow (``cum_ack`` 14,
   ``high_seq`` 15).
2. A RST removes the entry (an eviction does the same). Segment 14 arrives.
3. Segment 0 is sent and creates the flow again, with ``cum_ack`` 0 and
   ``high_seq`` 1. It arrives.
4. Bytes 14 and 15 are resent as one segment. It is a retransmission whose
   end is not after ``cum_ack``, so it is classed spurious, though the
   receiver lacks byte 15.

Any flow in progress can meet this after the table clear of power-up, and
any flow after an eviction. We propose one bit per flow that records whether
an acknowledgment has been seen. Until it is set, the first spurious case
(``end`` not after ``cum_ack``) does not apply, and the first acknowledgment
is taken as ACK progress whatever its ``ack``. The model checks this rule. The flow entry
has no spare bit, so the specification must take it from ``rto_est`` (which
then saturates at 2.1 s) or from the scoreboard when ``SACK_INTERVALS`` is 3.

**M-2 Creation by an acknowledgment leaves high_seq below its SACK blocks.**
An acknowledgment that creates a flow sets ``high_seq`` to ``ack`` but stores
blocks above it. A retransmission of a SACKed segment is then taken for new
data and makes no event.

1. Segments 14 and 15 are sent, a RST removes the entry, and segment 15
   arrives.
2. The receiver's acknowledgment (ack 14, block 15 to 0) creates the flow with
   ``cum_ack`` and ``high_seq`` 14 and the interval 1 to 2.
3. Segment 15 is resent. It is not before ``high_seq``, so it makes no event,
   though the stored interval shows that the receiver holds it.

We propose that after every merge ``high_seq`` is raised to ``cum_ack`` plus
the highest stored right edge when it is before that. The receiver can only
hold what was sent. The model checks this rule.

**M-3 Lookup bypass across sets.** The specification lets the lookup compare
against the older descriptor's chosen way and tag, and states the set compare
only for the compare stage. Two flows of a partition can share a tag in
different sets.

====== ====================================================================
Edge   Event
====== ====================================================================
start  Set 0 holds A in way 1, way 0 is invalid. Set 1 is empty.
0      D (set 1, tag of A, new) issues.
2      D chooses set 1 way 0 and registers it with its tag. A issues.
3      A's lookup takes D's way and tag for way 0 and finds its own entry in way 1, so it hits both ways.
====== ====================================================================

With way 1 of set 0 holding another flow, A hits way 0 of set 0 and updates
whatever entry is there. The lookup bypass must apply only when the older
descriptor's set matches, as in the compare stage. The model checks this rule.

Decisions
---------

These were settled for the models and belong in the specification:

- A miss with RST chooses no way and writes nothing, so it feeds neither
  bypass. A RST hit feeds the lookup bypass with its way invalid.
- The write-back register serves the compare stage only when it was loaded
  at the write slot just before, that is by the descriptor one slot older. A
  slot without a descriptor leaves no bypass.
- The victim is chosen from the corrected entries, including the older
  descriptor's actual ``last_ack_time``. A data descriptor does not refresh
  it, and a tie gives way 0 as in the serial rule.
- A descriptor without event returns its event credit at its write edge, and
  the top's credit returns take one register.

These were settled for the message model only:

- The monitor stands at the sender's end, so the data it sees is in sending
  order and a segment seen twice was resent.
- Fast against timeout is the specification's precedence. A retransmission
  in RECOVERY is classed fast even when the sender timed out during recovery,
  and RECOVERY lasts until everything sent is acknowledged, not only the data
  outstanding when it began.

Two results hold in every run of the message model. A left edge moved to 0
by the rebase needs a receiver that reneges, so it is never reached. An
acknowledgment that arrives after a RST creates the flow again, as any miss
without RST does.

Directed tests
--------------

Each counterexample becomes a run of the top-level testbench. Offsets are in
bytes, and the descriptors of a test go to one partition.

============================ ==================================================== ==========================================================
Case                         Descriptors and spacing                              Expected
============================ ==================================================== ==========================================================
M-1 first segment late       New flow. Data seq S+1000 length 1000, then data     One timeout event (``dupack`` 0). The rule as first
                             seq S length 1000, any spacing                       written gives a spurious event.
M-1 after eviction           Data S, data S+1000 of flow X. X evicted by two new  The same as above for the last descriptor.
                             flows in its set. Data S+2000, then data S+1000
M-2 SACK at creation         New flow. Acknowledgment ack A with one block 1000   One spurious event for the data. The rule as first
                             to 2000, then data seq A+1000 length 1000            written gives none.
M-3 same tag, other set      A in set s way 1, B in way 0. D new with A's tag in  D in set s' way 0, one timeout event for A, B unchanged.
                             set s'. Acknowledgment of D, then data of A at seq
                             ``cum_ack`` length 1000 (below ``high_seq``), in
                             consecutive read slots
Victim tie                   A in way 1 with ``last_ack_time`` t, way 0 invalid.  B evicted, A and C remain. The same with two idle slots
                             New B and C, acknowledgments at time t, back to      between the descriptors.
                             back
Victim after a data hit      A in way 1 older than X in way 0. Data of A, then    A evicted, at any spacing.
                             new C, back to back
============================ ==================================================== ==========================================================
