Carbon-LRC specification
========================

Carbon-LRC classifies TCP retransmissions on one monitored 200GbE link, with
both directions merged. It takes one 384-bit segment descriptor per cycle at
850 MHz, keeps the state of 2,048 flows in four identical flow partitions,
and exports a 64-bit event for every retransmission, classed as fast
retransmit, timeout or spurious. It is built on ASAP7. The partitions sit on
the switched rail VDD_FT, and the top on VDD_AON. Ports, records and
registers are in :doc:`interface`.

Flows and tables
----------------

A flow is one data direction of a TCP connection. Its hash splits into
partition (bits 1:0), set (bits 9:2) and tag (bits 31:10). Each partition
holds 512 flows in two ways of 256 sets. A way has one 256x64 macro for the
flow entry and two 256x128 macros for the scoreboard.

Flow entry, one 64-bit word:

============== ======= =======================================================
Field          Bits    Meaning
============== ======= =======================================================
tag            21:0    flow_hash[31:10]
state          23:22   0 INVALID, 1 OPEN, 2 RECOVERY, 3 LOSS
dupack         25:24   Duplicate ACKs since the last ACK progress, saturating at 3
last_ack_time  47:26   timestamp[21:0] of the last ACK progress, or of creation
acked          48      An acknowledgment of the flow has been seen
rto_est        63:49   RTO estimate in units of 64 us, 0 when unknown
============== ======= =======================================================

Scoreboard, 256 bits, bits 127:0 in the first 256x128 macro of the way:

============== ======== ======================================================
Field          Bits     Meaning
============== ======== ======================================================
cum_ack        31:0     Highest cumulative ACK seen
high_seq       63:32    One past the highest sequence number sent
interval k     64+48k   Left edge (24 bits), then right edge (24 bits) at 88+48k
============== ======== ======================================================

Interval edges are byte offsets from ``cum_ack``, the right edge exclusive.
The intervals are sorted by left edge, do not overlap or touch, and empty
intervals (both edges zero) come last. ``SACK_INTERVALS`` in the package sets
how many are kept (4). The rest of the word is written as zero.

Sequence numbers compare in serial arithmetic: ``a`` is before ``b`` when
``(a - b) mod 2^32`` is 2^31 or more. Times compare the same way in 22 bits.

Descriptor processing
---------------------

Every descriptor is processed against the flow table as left by all older
descriptors of its partition. The rules below are written for one descriptor
at a time, and the pipeline gives exactly this result.

Lookup. A way hits when its state is not INVALID and its tag equals the
descriptor's tag. At most one way hits.

Miss.

- With RST set, nothing changes.
- Otherwise a flow is created. The victim is the first INVALID way (way 0
  first). If both are valid, it is the way whose ``last_ack_time`` is older:
  way 1 when ``(t1 - t0) mod 2^22`` is 2^21 or more, else way 0 (a tie
  gives way 0). The evicted flow is lost without notice.
- The new entry has the tag, state OPEN, dupack 0, ``last_ack_time`` equal to
  the timestamp and ``rto_est`` 0. A data descriptor sets ``cum_ack`` to
  ``seq`` and ``high_seq`` to ``seq + length``, with no intervals and
  ``acked`` 0. An acknowledgment sets both to ``ack``, sets ``acked`` and
  stores its blocks as below, raising ``high_seq`` as below.
- A miss makes no event.

Hit with RST set. The way's state becomes INVALID and nothing else changes.
No event.

Hit, acknowledgment (direction 1). Let ``d = (ack - cum_ack) mod 2^32``.

- With ``acked`` 0, the acknowledgment counts as ACK progress below, whatever
  ``d`` is, and sets ``acked``. The flow was created by a data segment, which
  says nothing of what the receiver holds, and it has no intervals yet.
- ``d`` of 2^31 or more (an old ACK): nothing changes.
- ``d`` of 0: if ``length`` is 0, FIN, SYN and RST are clear, and
  ``high_seq`` differs from ``cum_ack``, then ``dupack`` counts up,
  saturating at 3. The blocks are merged.
- ``d`` between 1 and 2^31-1 (ACK progress): ``cum_ack`` becomes ``ack``,
  ``dupack`` 0, ``last_ack_time`` the timestamp. If ``high_seq`` is before
  ``ack`` it becomes ``ack``. Each stored interval is rebased by subtracting
  ``d`` from both edges. An interval whose right edge is at most ``d``, or
  every interval when ``d`` is 2^24 or more, is dropped, and a left edge below
  ``d`` becomes 0. If the state is RECOVERY or LOSS and ``high_seq`` is not
  after ``ack``, the state becomes OPEN. The blocks are then merged.
- Merging: block i takes part when i is below ``sack_count``, its skip bit is
  clear, and its left edge is below its right edge. The stored intervals and
  these blocks are joined into a union, where intervals that overlap or touch
  become one. The lowest ``SACK_INTERVALS`` intervals of the union are stored
  in order, and any above them are dropped.
- When ``ack + r`` is after ``high_seq``, where ``r`` is the highest right
  edge of the blocks that take part, ``high_seq`` becomes ``ack + r``. The
  receiver holds those bytes, so they were sent.
- An acknowledgment makes no event.

Hit, data (direction 0). Let ``end = seq + length``.

- With ``length`` 0 nothing changes.
- The segment is a retransmission when ``seq`` is before ``high_seq``.
  Otherwise ``high_seq`` becomes ``end`` and there is no event.
- For a retransmission, ``high_seq`` becomes ``end`` if ``end`` is after it,
  and the segment is classed in this order:

  1. Spurious, when ``acked`` is 1 and ``end`` is not after ``cum_ack``, or
     when ``seq`` is not
     before ``cum_ack`` and some stored interval holds the whole segment
     (``left <= seq - cum_ack`` and ``end - cum_ack <= right``).
  2. Timeout, when the state is LOSS.
  3. Fast retransmit, when the state is RECOVERY, ``dupack`` is 3, some
     stored interval has its left edge at or above ``end - cum_ack``, or
     ``rto_est`` is not 0 and ``elapsed / 64`` is below ``rto_est / 2``
     (integer division).
  4. Timeout otherwise.

  Here ``elapsed = (timestamp - last_ack_time) mod 2^22`` in microseconds.
  A fast retransmit sets the state to RECOVERY and a timeout to LOSS. A
  spurious retransmission leaves it.
- RTO estimator: a timeout in a flow whose state was not LOSS takes the sample
  ``s = min(elapsed / 64, 2^15 - 1)``. If ``rto_est`` is 0 it becomes ``s``,
  else ``rto_est + floor((s - rto_est) / 8)``.
- The event carries the class, the flow's ``dupack`` before the descriptor,
  the service, the hash and ``elapsed`` saturated to 20 bits.

Rule 3's last case covers loss probes and time-based loss detection, which
send well before the sender's retransmission timer expires.

The parser sends acknowledgments carried on data segments as separate
direction-1 descriptors, and marks D-SACK blocks with their skip bit, so the
rules above never see either inside a data descriptor.

Partition pipeline
------------------

A partition issues at most one descriptor every two cycles. Even cycles are
read slots and odd cycles write slots, so each macro is asked for a read and
a write in different cycles. Edges are counted from the read.

======= ====== ===============================================================
Stage   Edge   Work
======= ====== ===============================================================
issue   0      The FIFO head drives the address of all six macros, which read at this edge
lookup  1      Macro data, tag compare on both ways, data of the hit way selected
compare 2      Bypass, victim choice, rebase to the new ACK, interval compares, retransmission tests
write   3      Merge and sort, class, entry update; write of the chosen way; write-back and event registers
======= ====== ===============================================================

The next descriptor of the partition reads at edge 2, before the write at
edge 3. When its set equals the older descriptor's set, its lookup compares
its tag against the chosen way, tag and valid bit of the older descriptor,
registered at edge 2, in place of the macro's stale tag and valid bit for
that way. When the sets match, its compare stage takes the entry and
scoreboard of the way that the older descriptor wrote from the write-back
register (edge 3) in place of the macro data, and chooses any victim from the
corrected entries. A descriptor two slots later
reads the written macro. This one-cycle bypass is the only forwarding of
table data in the design.

- A miss with RST chooses no way, writes nothing and feeds neither bypass.
- A hit with RST feeds the lookup bypass with its way invalid.
- Every other descriptor writes its way, also where nothing changes.
- The write-back register serves the compare stage only when it was loaded
  at the write slot just before. An empty slot leaves no bypass.

Because the victim is chosen from the table as the older descriptors left it,
the spacing of descriptors never changes the result.

``part_ingress`` holds six descriptors. Each slot is a credit of the top. It
issues only on a read slot and only while it holds an event credit. Each
issued descriptor takes one of four event credits. The credit comes back from
the top when the event is merged, or at once when the descriptor makes no
event.

The table clear writes zero to all six macros at every address, one address
per cycle, in 256 cycles. The partition is busy while it clears, while its
FIFO holds a descriptor, and while a descriptor is in its pipeline.

Top
---

- ``desc_ingress`` takes the descriptor into a two-entry skid register in
  SERVING. It steers the oldest entry by ``flow_hash[1:0]``, checks that
  partition's credit counter, and drives one broadcast register with a valid
  bit per partition. Entries taken in SERVING are sent whatever the power
  state, so DRAIN delivers them, and the controller's DRAIN end test waits
  for the skid register to empty. Out of service a descriptor is counted in
  DISCARDS at its transfer and never enters the skid register. ``desc_ready``
  is the skid register's ready flop AND the synchronized reset. The flop is
  set from the edge at which steering stops, whatever the skid register
  holds, and follows the skid register's fill in SERVING.
- ``power_ctrl`` runs the power sequence of :doc:`interface`, the partition
  resets, the clock enables, the two clamp enables and the table clear.
- Four ``partition_clamp`` blocks force every partition output to 0 while the
  partition is isolated. Each bit is an AND gate on the always-on side, in a
  ``clamp_and`` wrapper that synthesis keeps. The 65 functional outputs of a
  partition take ``clamp_open`` and its two chain outputs take ``scan_open``
  (see Power).
- ``event_merge`` holds a four-entry event queue per partition and takes one
  event a cycle in round robin, while the event buffer has room. It inserts
  the partition number as ``flow_hash[1:0]``.
- ``service_counters`` keeps three 21-bit counters per service in two 256x64
  macros (fast in bits 20:0, timeout 41:21, spurious 62:42). Events merged in
  even cycles update the first macro and events in odd cycles the second,
  each by a read in one cycle and a write in the next. A read returns the sum
  of the two halves modulo 2^21. A software read holds the merge for the two
  cycles that it needs. After ``rst_n`` both macros are cleared in 256 cycles.
- ``event_fifo`` writes the 64x64 register file and reads it into the
  ``evt_`` output register. Both of its ports run on ``clk``.
- ``apb_regs`` is the register port on ``pclk``. Commands, status and counter
  reads cross to ``clk`` by a four-phase request and acknowledge handshake
  with held data.
- Wrappers keep every kit cell and macro out of the functional code:
  ``sram_256x64``, ``sram_256x128``, ``regfile_64x64``, ``clock_gate``,
  ``sync_2ff``, ``reset_sync``, ``clamp_and``, ``clamp_or`` and, in release
  1.1, ``clamp_inv``.
- The large top register banks (skid entries, broadcast register, each event
  queue, merge and output registers) sit behind their own ``clock_gate``,
  enabled by their write valid.

Latency
-------

Counting edges after the descriptor is accepted: skid register 0, broadcast
register 1, partition FIFO 2, read 3, lookup 4, compare 5, write and event
register 6, top event queue 7, merge 8, register-file write 9, register-file
read 10, ``evt_`` output register 11. The wait for a read slot adds at most
one cycle, so the ``evt_`` register is loaded by edge 12 and an uncontended
event leaves by edge 13, against the limit of 20.

Clocks and resets
-----------------

``clk`` enters at the south edge below the centre of the spine and roots the
top tree there. Each partition's clock passes one ``clock_gate`` in the top,
placed at the partition's clock pin, and a buffer beside it drives the pin.
The gates have a branch of their own: a buffer at the clk pin, a repeater
halfway up the channel and one buffer for each column at the spine's centre.
The top's registers are clocked behind a short chain of LVT buffers at the
root, long enough that their mean latency at SS meets that of the
partitions' registers. The gate's enable is the OR of:

- the controller's RESET and CLEAR phases,
- a descriptor for the partition in the broadcast register,
- descriptor credits out,
- events of the partition in its top queue, and the cycle after an event
  credit is returned,
- the partition's busy output,
- ``scan_en``.

It has no in-service term, so a drained partition stops by itself and a
partition in reset is clocked. ``pclk`` clocks only ``apb_regs`` and its
synchronizers.

Both trees are held to 70 ps of slew at the slow corner on every pin that a
clock passes: buffer and gate pins, the partition clock gates in the spine,
and the clock pins of registers and SRAMs. Every mode's constraints set the
limit with ``set_max_transition -clock_path`` on ``clk`` and ``pclk``. We
derive it from the sign-off limit of 60 ps on clock pins at TT and the kit's
characterization of the cells on the tree:

- The clock buffers (BUFx4 to BUFx12) switch 1.33 to 1.53 times slower at SS
  than at TT at the tree's loads of 46 to 92 fF, and a flop's clock pin is
  always driven by such a buffer. A leaf that meets 70 ps at SS therefore
  stays within 53 ps at TT.
- Wire resistance and capacitance are the same at every corner. A stage that
  is mostly wire, such as a long trunk, scales by only 1.07 to 1.2 between
  the corners, so 70 ps at SS stays within 65 ps at TT on a buffer input,
  where the sign-off limit does not apply.
- The flops' clock pins are characterized from 5 to 320 ps. From 40 to 80 ps
  of clock slew the clock-to-output of DFFHQNx1 grows by 7 ps at TT and by
  10 ps at SS, which keeps the figure well inside the tables' range.

The tree builder aims at 60 ps, which leaves 10 ps for the routed wire, and
clock nets are routed on M4 and above.

Functional registers use synchronous resets, because ASAP7's scan flops have
none. Only the reset synchronizers use the asynchronous-reset flop. One of
them, the controller's rail synchronizer, takes ``pwr_good`` in place of a
reset as its asynchronous clear (see Power). The partitions are reset by the
controller, with a synchronous reset.

Power
-----

VDD_FT feeds only the four partitions, and VDD_AON the top. VSS is common and
joined in metal. ``upf/`` holds the UPF for both domains. Its isolation
strategy is implemented by the clamps in the RTL, since the library has no
isolation cells.

In test, ``scan_mode`` is held high through shift and capture. It holds
``pwr_req`` high through a kept OR gate (``u_req_or``), so that neither
shifted nor captured data can turn the rail off. ``pwr_req`` is the same as
in release 1.0, and rises at once when ``scan_mode`` rises.

The controller drives two clamp enables, built from kept kit cells:

- ``scan_open``, for the two chain outputs of each partition, is
  ``scan_mode`` AND the rail term (``u_rail_and``).
- ``clamp_open``, for the 65 functional outputs of each partition, is the
  rail term AND ((open phase AND ``pwr_req`` flop) OR ``scan_mode``). In
  gates, ``u_req_and`` takes the open phase and the ``pwr_req`` flop,
  ``u_open_and`` takes its output and the rail term, and ``u_open_or`` adds
  ``scan_open``. The open phase is the controller's register that is high in
  CLEAR, SERVING and DRAIN, and the ``pwr_req`` flop is high from UP_WAIT to
  DRAIN.

``pwr_req`` is the ``pwr_req`` flop OR ``scan_mode``, so each enable is low
whenever ``pwr_req`` is low or the rail term is low, in every state and mode.
This is the property that release 1.3 adds. Releases 1.1 and 1.2 had
``clamp_open`` = (open phase AND NOT ``scan_mode``) OR ``scan_open``
(``u_test_inv``, ``u_open_and``, ``u_open_or``). In release 1.3 ``u_test_inv``
stays in the layout with no load.

The rail term (``rail_on``) is the output of a ``reset_sync``
(``u_rail_sync``) on ``clk`` with ``pwr_good`` as its asynchronous clear. It
falls as soon as ``pwr_good`` falls, whether ``clk`` runs or not, and rises
only after ``pwr_good`` has been high across two rising ``clk`` edges, so a
short high pulse of ``pwr_good`` does not open a clamp. ``rst_n`` does not
clear it.

With ``scan_mode`` high the clamps follow the rail term alone, and the open
phase, which shift and capture can load, no longer reaches them. Release 1.0
opened every clamp on ``scan_mode`` alone, so a test that began in OFF let
unpowered partition outputs through while VDD_FT ramped.

With ``scan_mode`` low, ``scan_open`` is 0 and ``clamp_open`` is the open
phase as in releases 1.0 to 1.2 in every state that a functional edge
reaches, while the regulator keeps its contract: ``pwr_good`` rises only
while ``pwr_req`` is high and falls only after ``pwr_req`` is low. Both flops
take their next value from the same next state, every state that sets the
open phase also sets the ``pwr_req`` flop, and CLEAR comes 16 cycles after
``pwr_good`` is seen, when the rail term is already high. The enable differs
from that of release 1.2 only where the ``pwr_req`` flop is low or the rail
term has fallen, and there every clamp is shut:

- A fall of ``pwr_good`` in CLEAR, SERVING or DRAIN closes every clamp at
  once. Events and credits in flight across the clamps are lost, and the flow
  state is undefined until ``rst_n`` and a new POWER_UP (:doc:`interface`,
  Rail loss). Releases 1.0 to 1.2 showed the fall in STATUS and left the
  clamps open.
- A state loaded through the chains with the open phase at 1 and the
  ``pwr_req`` flop at 0 keeps the clamps shut after ``scan_mode`` falls (Test).

The two flops of the rail synchronizer are synchronizers, so they are left
off the scan chains. They are clocked from the same ungated ``clk`` leaf as
the controller's ``pwr_good`` synchronizer. A gated leaf would not run while
the partitions are off, and the rail term would then not rise.

Test
----

Every register is a scan flop except the synchronizers. A chain stays in one
clock domain and one power domain. Each partition has two chains on its
``scan_in[1:0]`` and ``scan_out[1:0]``, which the top joins to its own scan
ports (partition p chain c on top chain 2p+c), with the partition's
``scan_out`` through its clamp. The top has three chains on ``clk`` (8 to 10)
and one on ``pclk`` (11). Flops are swapped after the floorplan and stitched
by location after the first global placement. A chain visits the flops
behind each clock gate in turn, so that most links share the clock path down
to their gate. The spare cells of release 1.2 (Spare cells) are on no chain.
A metal fix that takes a spare SDFHx1 into use must stitch it into a chain of
its own clock and power domain, in metal.

Test mode is entered only from OFF or SERVING, not during a power
sequence, and the clamps open only once the rail term has risen. The wait
before the first shift is derived from the rail synchronizer:

- Two rising ``clk`` edges with ``pwr_good`` high set the rail term.
- A rise of ``pwr_good`` close to an edge may be missed by the first flop,
  which adds one edge.

The rule is therefore to raise ``scan_mode``, wait until ``pwr_good`` is
high, and let at least 3 rising ``clk`` edges pass before the first shift.
``rst_n`` has no part in the rail term, so the count starts from
``pwr_good`` alone.

Test mode ends with the controller's reset. With ``clk`` running and
``scan_mode`` still high, ``rst_n`` is asserted for at least its minimum
length of 4 pclk and 16 clk periods (:doc:`interface`, Resets), and
``scan_mode`` is lowered after it. The reset puts the controller in
DOWN_WAIT with its open phase and its ``pwr_req`` flop at 0, so the clamps
close when ``scan_mode`` falls, at the same time as ``pwr_req``, and VDD_FT
falls after them. ``scan_en`` must be low during the reset, because a scan
flop takes its scan input while it is high and would not load the
synchronous reset. ``presetn`` is asserted with ``rst_n``, because chain 11
has shifted the register port. Release 1.0 had no exit rule, and a shift that left the
open phase at 1 and the ``pwr_req`` flop at 0 kept the clamps open while the
rail fell.

The exit order stays the rule in release 1.3, because a state left by the
last unload runs on until ``rst_n``. What the wrong order, ``scan_mode``
lowered before ``rst_n``, now does:

- With the ``pwr_req`` flop loaded at 0, ``pwr_req`` falls and every clamp
  enable falls with it, whatever the open phase holds.
- If ``clk`` then stops until the rail is off and restarts before ``rst_n``,
  a loaded SERVING state may set the open phase and the ``pwr_req`` flop
  again at the first edge, but the rail term holds every clamp shut until
  ``pwr_good`` has been high across two edges.
- With both flops loaded at 1, the rail stays requested and the clamps stay
  open, onto partitions that hold shifted, not reset, states. Release 1.3
  does not change this case, which only the exit order avoids.

Spare cells
-----------

Release 1.2 adds groups of spare cells to the free sites of both routed
levels, so that a later fix can be made in metal alone. The spares change no
function, timing path or placed cell of release 1.1. A group holds the kit
cells that small fixes usually need, all of the threshold that most of the
logic uses (RVT, ``_ASAP7_75t_R``):

========== ============== ===== ==================================================
Kind       Cell           Count Inputs and their ties
========== ============== ===== ==================================================
inv        INVx2          2     A low
nand2      NAND2x1        2     A, B low
nor2       NOR2x1         2     A, B low
and2       AND2x2         1     A, B low
or2        OR2x2          1     A, B low
ao21       AO21x1         1     A1, A2, B low
oa21       OA21x2         1     A1, A2, B low
buf        BUFx4          1     A low
sdfh       SDFHx1         1     CLK, D, SI, SE low
dffasrhqn  DFFASRHQNx1    1     CLK and D low, SETN and RESETN high, in the top
                                groups g04 and g05 only
========== ============== ===== ==================================================

A group therefore has 12 spares, and the two top groups beside the power
controller (g04) and the APB port (g05) have 13. The SDFHx1 is the scan flop
of the registers, so a fix that needs a register can stitch it into a chain
in metal. The DFFASRHQNx1 is the asynchronous-clear flop of the reset
synchronizers, for fixes to those.

The inputs are tied by these rules:

- Every spare has a TIELOx1 of its own, placed abutting on its left, which
  drives a net of its own to the spare's inputs. A fix then cuts only the
  tie net of the spare that it takes into use.
- The DFFASRHQNx1 also has a TIEHIx1 on its right, for SETN and RESETN. Both
  are active low and tied high, so the flop is never held in set and clear
  at once.
- Every other input is tied low. The spare flops' CLK, D, SI and SE are
  among them, so a spare flop is no clock sink.
- Outputs (Y, QN) are left unconnected.

Instance names begin with ``spare_`` and name the group and the cell, so that
sign-off exceptions, the spare map and later ECO scripts find them by query:

=========== ========================== ============================
Object      Name                       Example
=========== ========================== ============================
Spare       ``spare_gNN_<kind>_<i>``   ``spare_g07_nand2_1``
Tie cells   ``<spare>_tielo``,         ``spare_g07_nand2_1_tielo``
            ``<spare>_tiehi``
Tie nets    ``<spare>_lo``,            ``spare_g07_nand2_1_lo``
            ``<spare>_hi``
=========== ========================== ============================

Counts
~~~~~~

Each level gets about 1% of the logic cells of its start in spares, rounded
to the nearest whole number of groups:

- Partition: 1% of the 21,362 logic cells of the routed release 1.0
  partition is 214, which is 17.8 groups of 12, so 18 groups.
- Top: 1% of the 11,337 logic cells of the release 1.1 top is 113, which is
  9.4 groups, so 9 groups.

================= ====== ====== ===== =========== ========
Level             Groups Spares Ties  Cells added Tie nets
================= ====== ====== ===== =========== ========
Partition         18     216    216   432         216
Top               9      110    112   222         112
Block, four       81     974    976   1,950       976
partitions
================= ====== ====== ===== =========== ========

These counts were derived from the start databases before the spare stages
were written, and the sign-off configurations of release 1.2 took them as
their goals before the first sign-off run judged a layout: cells added equal
to the spares and ties, nets rerouted equal to the tie nets, and no cell
removed or moved (runs/018 gives the order of the work).

Distribution
~~~~~~~~~~~~

In the partition the groups stand on a square lattice over the
standard-cell rows, so that every register is near one. The pitch is the
side of a square of the rows' area per group, 11,907 um2 over 18, which is
25.72 um. A lattice point counts only where it lies on a row, which keeps the
groups out of the SRAMs and their halos. The partition's spare stage scales
the pitch in steps of 0.5% and moves the lattice's offset from the core's
corner in steps of 5% of the pitch, nearest first, until exactly 18 points
lie on rows. The lattice that it finds is given in :doc:`floorplan` (Spare
cells).

At the top there is one group beside each unit cluster as the floorplan
places it, and one beside each partition's pin field, where that partition's
clamps and clock gate sit. A cluster's anchor is the mean place of its cells,
found by their hierarchical names. A pin field's anchor is the mean place of
the partition instance's signal pins.

===== ============================================ ===========================================
Group Beside                                       Anchor query
===== ============================================ ===========================================
g01   Ingress, on the west edge                    ``u_ingress.entry*``, ``u_ingress.dl_data*``
g02   Steering logic, on the spine                 ``u_ingress.dl_valid*``,
                                                   ``u_ingress.gen_credit*``
g03   East end: merge, event buffer, export and    ``u_merge.*``, ``u_fifo.*``,
      service counters                             ``u_counters.*``
g04   Power controller                             ``u_power.*``
g05   APB port                                     ``u_apb.*``
g06   Pin field of ``u_part0``                     signal pins of the instance
g07   Pin field of ``u_part1``                     signal pins of the instance
g08   Pin field of ``u_part2``                     signal pins of the instance
g09   Pin field of ``u_part3``                     signal pins of the instance
===== ============================================ ===========================================

Windows
~~~~~~~

A group is placed only in a window of 19.44 x 4.32 um (16 rows) where free
sites hold every unit of the group (a spare with its ties) and no wire or via
of another net touches any unit's box on M1 to M3, as read from the routed
shapes. Where the window at the anchor fails this, the group takes the
nearest window that passes, searched in steps of 1.08 um along the rows and
one row across, out to 40 um in the partition and 60 um at the top. In the
partition a window must also be at least 13.5 um, half the pitch, from the
groups placed before it. The router therefore reaches every spare pin without
touching an existing net (:doc:`design_review`, SP-1).

The fillers under the units come out and go back around them. Every other
cell keeps its place and status, and only the tie nets are routed.

Supplies and other rules
~~~~~~~~~~~~~~~~~~~~~~~~

- Partition spares are on the partition's VDD, which is VDD_FT at the top,
  and on VSS.
- Top spares stand only in the top's own rows, clear of every partition,
  and are on VDD_AON and VSS.
- Spares are on no scan chain (Test) and on no clock tree.
- Spares, ties and tie nets are dont_touch, so repair steps leave them as
  they are.

Release 1.3 takes two spares of the top's group g04 into use,
``spare_g04_and2_1`` and ``spare_g04_inv_1`` (Metal change of release 1.3).
Every other spare of both levels is still free.

Metal change of release 1.3
---------------------------

Release 1.3 makes the clamp term of Power in the routed 1.2 top by a change
in metal alone, on two spare cells of group g04, the group beside the power
controller in the 1.2 spare map. The partition is that of release 1.2.

- ``spare_g04_and2_1`` (AND2x2) is ``u_req_and``. It takes the open phase
  and the ``pwr_req`` flop and drives the first input of ``u_open_and``,
  whose second input moves from ``u_test_inv``'s output to the rail term.
- ``spare_g04_inv_1`` (INVx2) gives the AND2 the ``pwr_req`` flop from its
  QN. The flop's true output exists only at the INVxp33 beside the
  ``pwr_req`` port, 37 um away, and a branch from it to the AND2 misses setup
  in func by 158.6 ps at the slow corner (slew 273 ps at the INVxp33).
- ``u_test_inv`` and the two spares' tie cells stay in place, their outputs
  on nets with no load and no wire. No cell is added, removed, moved or
  resized, fillers included.

The change rewires exactly these 8 nets, named as in the 1.2 database:

=================================== ===================================== ================================================
Net                                 Driver                                Change
=================================== ===================================== ================================================
``_03819_``                         ``_06816_`` (open phase)              leaves ``u_open_and/A`` for ``spare_g04_and2_1/A``
``_02442_``                         ``u_power.pwr_req_q`` QN              adds ``spare_g04_inv_1/A``
``eco_req_inv_Y``                   ``spare_g04_inv_1/Y``                 new, to ``spare_g04_and2_1/B``
``eco_req_and_Y``                   ``spare_g04_and2_1/Y``                new, to ``u_open_and/A``
``eco_rail_sync_reset_out_n_inv_Y`` rail term                             adds ``u_open_and/B``
``eco_test_inv_Y``                  ``u_test_inv``                        loses ``u_open_and/B``, no load left
``spare_g04_and2_1_lo``             ``spare_g04_and2_1_tielo``            loses A and B, no load left
``spare_g04_inv_1_lo``              ``spare_g04_inv_1_tielo``             loses A, no load left
=================================== ===================================== ================================================

The sign-off configuration of release 1.3 takes these counts as its goals:
no cell added, removed, moved or resized, and 8 nets rerouted. The layout
stage finds every cell and net by query (the group nearest the controller's
cells, its AND2 and nearest INVx2, and each net by tracing its driver back to
the flop), and stops if a name differs from this table.

The change is routed on M2 to M7 with vias V1 to V6, the top's signal
layers (:doc:`integration`, Metal-only ECOs), and draws nothing on M1. The
router is given guides on M2 to M4, but around the controller M2 to M4 are
full and it takes M5 to M7 for parts of three nets. The layers V7, M8, V8,
M9, V9 and Pad, and every base layer, are unchanged. These nets and layers were written here,
and the goals committed, before any sign-off run judged the layout
(runs/021).

Release 1.4
-----------

Release 1.4 adds the skid rule of Top to the function of release 1.3:
descriptors taken in SERVING are delivered through DRAIN, and descriptors
taken out of service are counted at the input. The change is in
``desc_ingress`` and ``power_ctrl`` and their two new connections
(``skid_held``, ``steer_next``) in ``carbon_lrc``, so only the top changes.
The 950 MHz grade takes the same change in release 2.1.

We build the 1.4 top again from synthesis, with the 1.0 top's scripts, in
the 1.0 top's outline, pin places, macro places, bumps and grids, on the
views of the 1.2 partition. Its constraints (``constraints/release_1_4/``)
are those of release 1.3 at 850 MHz with the reset-to-ready bounds of
Speed grades, which its layout stages time through the synchronizers' clear
arcs, as the 950 MHz grade's do. The floorplan stage of both grades' tops
marks the clamps and the power controller's kept gates dont_touch, so that
every later stage keeps them as synthesis built them, and the clock-tree
stage puts a port buffer after each of them that drives an output. The copy of the 1.3
sources keeps ``u_test_inv``, which has no load. The spare stage of release
1.2 then adds the top's groups. The ECO stages of the 1.1, 1.2 and 1.3 tops
are not used for it.

The spare count is 1% of the routed top's logic cells, counted as in Size,
in whole groups, with the group count whose spares come nearest to that 1%:

- 1.4 top: 11,542 logic cells, 1% is 115 spares. Nine groups hold 110 and
  ten would hold 122, so nine groups: 110 spares, 112 ties, 222 cells added
  and 112 tie nets, as in release 1.2.
- 2.1 top: 11,520 logic cells, 1% is 115 spares, so nine groups with the
  same counts.

Both counts were fixed on the routed tops before sign-off judged either.

The layouts of commit 8b5e0ec, whose ECO stage also repairs the inputs'
hold against the flat reading across both levels, have 11,846 and 11,601
logic cells: 1% is 118 and 116 spares, for which ten groups (122 spares)
come nearer than nine. Their spare stages keep nine groups, 0.93% and
0.95% of the logic cells, as fixed before those layouts, which departs
from the rule above.

Speed grades
------------

The block is built in two grades of the same function, outline, pins and
bumps, so that chip integration can place either in the same slot. The
850 MHz grade is the 1.2 partition with the 1.4 top. The 950 MHz grade
(release 2.1) is the function of release 1.4 built again from synthesis at
both levels, with clk at 1,052 ps in func and func_off. Shift stays at
10 ns and pclk at 10 ns. Every other target is the same in both grades: the
uncertainty of 35 ps for setup and 8 ps for hold, 5% OCV, the port budgets
outside the block in absolute time, SLVT on at most 35% of the cells, idle
power within 15% of full load, the drop budgets, the partition at 52%
utilization and a latency within 20 cycles at one descriptor a cycle. The
grade's top takes the place and shape of every pin from the floorplan of the
850 MHz top, so its routed DEF has the PINS section of release 1.3
(:doc:`integration`, Release 2.0).

=============== ================ =====================================
Figure          850 MHz          950 MHz
=============== ================ =====================================
clk period      1,176 ps         1,052 ps (1/950 MHz, rounded down)
Partition       1.2              ``flow_partition_950``
Top             1.4              ``carbon_lrc_950``
=============== ================ =====================================

The figures below compare the grade with the 850 MHz layouts, the routed 1.0
partition that releases 1.1 to 1.4 keep (release 1.x below) and the 1.3 top.
They were measured on the tops of releases 1.3 and 2.0, before the skid
mend. The partitions are unchanged since, and the README gives the
sign-off figures of the 1.4 and 2.1 tops.
Where no report is named, a figure was timed in OpenROAD on the routed DEF
of the level, with the kit's extraction rules, propagated clocks and the
level's func constraints, setup at SS and hold at FF. For the grade's top
that DEF is its final layout, the routed top with spares
(``build/carbon_lrc_950_spares/1_spares.def``). A clock arrival is taken
midway between its early and late values, as the constraints take the mean
arrival. This reading gives the sign-off figures of release 1.3 (+39.0 ps at
the top and +39.1 ps in the partition) and the grade top's sign-off setup
in func (+22.6 ps). The flow's own reports read the partition 8 to 10 ps
lower.

Port budgets
~~~~~~~~~~~~

The chip's share of each port path is an absolute time (:doc:`integration`,
Ports and budgets), so the grade keeps 470 ps outside for the descriptor
interface and 590 ps for the event interface, and the 124 ps that the
period loses come out of the block's share. The constraints count every
budget from the mean clock arrival at the block's registers, so the tree's
insertion delay cancels. Inside the block a port path has the period less
the outside budget, less the setup uncertainty, less the distance of its
port register's clock from the mean. Sign-off's port budgets and clocks
check limits the spread of the port registers to 5% of the period, 52.6 ps,
and reads at most 6.6 ps on the 777 port registers of the grade's top (func,
SS, ``build/signoff/carbon_lrc_950/report.json``).

=========== ======= ====== ====================== =======================
Interface   Outside Inside Less 35 ps uncertainty Less 52.6 ps of spread
=========== ======= ====== ====================== =======================
Descriptor  470 ps  582 ps 547 ps                 494 ps
Event       590 ps  462 ps 427 ps                 374 ps
=========== ======= ====== ====================== =======================

The port registers stay on the balanced tree. A short clock branch for
them either breaks the 52.6 ps limit or gains nothing, and clocking the
skid registers one stage early in trial v2 of runs/012 moved 610 hold
buffers onto their paths into the broadcast register.

Because the insertion cancels, each port path of the 850 MHz grade loses
exactly 124 ps at 1,052 ps. The worst path of each port group, with the
distance of its port registers from the mean:

============ ================= ================= ========= ========= =========
Ports        Registers from    Registers from    1.3 at    1.3 at    Grade
             the mean, 1.3     the mean, grade   1,176 ps  1,052 ps
============ ================= ================= ========= ========= =========
desc_data    -8.5 to +1.5 ps   -6.6 to +5.2 ps   +350.2 ps +226.2 ps +226.4 ps
desc_valid   as desc_data      as desc_data      +192.4 ps +68.4 ps  +114.3 ps
desc_ready   -2.1 ps           +2.4 ps           +265.8 ps +141.8 ps +199.3 ps
evt_ready    -6.0 to +0.4 ps   +2.1 to +5.6 ps   +92.8 ps  -31.2 ps  +22.6 ps
evt_valid    -2.1 to +3.3 ps   -1.5 to +2.4 ps   +146.3 ps +22.3 ps  +175.8 ps
evt_data     as evt_valid      as evt_valid      +349.3 ps +225.3 ps +249.0 ps
============ ================= ================= ========= ========= =========

``evt_ready`` into the read enable of the event buffer
(``u_fifo.u_buffer.u_macro``) is the worst path of the grade's top. Hold
repair put four hold buffers on it, 229 ps at SS, for the hold check at the
read enable at FF. Sign-off of the grade's top reads it at +22.6 ps in func
and +22.2 ps in func_off, and the top's worst hold at +15.0 ps at FF
(``build/signoff/carbon_lrc_950/report.json``). The flow's final report
reads +18.6 ps in func (``build/carbon_lrc_950/reports/12_eco_timing.txt``).
The top has 1,822 hold buffers (120.8 um2), against 1,814 (128.7 um2) in
release 1.3, counted by name in the routed DEFs.

The partition keeps its outside shares of 350 ps for inputs and 470 ps for
outputs. They pay for the spine's wires, buffers and clamps between the
partition's pins and the top's registers, which take the same time at
either clock, and they still cover the outside needs of :doc:`floorplan`
(Port budgets), 330 ps for inputs, 390 ps for outputs and 385 ps for
``busy``. The inside takes the whole loss:

========== ======= ============ ================ ================ ============= ============
Partition  Outside Outside need Inside, 1,176 ps Inside, 1,052 ps 1.2 partition Grade
ports                           less 35 ps       less 35 ps       at 1,176 ps   at 1,052 ps
========== ======= ============ ================ ================ ============= ============
Inputs     350 ps  330 ps       791 ps           667 ps           +212.2 ps     +166.8 ps
Outputs    470 ps  390 ps       671 ps           547 ps           +219.1 ps     +150.6 ps
========== ======= ============ ================ ================ ============= ============

The worst output of both partitions is ``busy``. At the top, the
descriptor link into the partitions, timed through the partition's timing
view, reads +167.7 ps in release 1.3 (+43.7 ps at 1,052 ps) and +211.1 ps in
the grade.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Each partition's clock gate (``u_pcgN``, an ICGx1 at the top) takes its
enable from registers that are clocked well after the gate. The ``busy``
term starts on a partition register behind the partition's own tree, and
the rail term on the rail synchronizer behind the top's delay chain. A path
into ENA therefore has the period less the setup uncertainty, less the
launch lag and less the gate's setup on ENA. The launch lag is the late
clock arrival at the launching register less the early arrival at the
gate's clock pin and the reconvergence credit, as the timer takes them. For
``busy`` it holds the partition's insertion from its clk pin to
``u_ingress.clearing``, 157.0 ps in the 1.2 partition and 158.3 ps in the
grade's, timed on the partition alone.

In the grade the wrappers name the SLVT cells (``clock_gate`` an ICGx1,
``clamp_and`` an AND2x2 and ``clamp_or`` an OR2x2), which have the same
functions as the RVT ones. The ENA setup of the ICGx1 at SS, read from the
kit's SEQ Liberty of each threshold at the gates' clock slew of 20 ps:

============= =================== ===================
ENA slew      RVT, rise and fall  SLVT, rise and fall
============= =================== ===================
20 ps         64.1 and 49.1 ps    36.9 and 31.6 ps
65 ps         73.1 and 62.7 ps    40.3 and 41.8 ps
============= =================== ===================

The budgets take the worst setup at 65 ps of slew (73 ps and 42 ps) and the
larger lag of the two grades, rounded up to 5 ps. The last two columns give
each path from the launching register's clock to ENA:

========== ================== ========= ========= ============ ============= ========= ==========
Term       Launching register Lag, 1.3  Lag,      Budget, RVT  Budget, SLVT  Path, 1.3 Path,
                                        grade                                          grade
========== ================== ========= ========= ============ ============= ========= ==========
``busy``   partition register 215.1 ps  204.1 ps  724 ps       755 ps        781.6 ps  570.6 ps
Rail term  ``u_rail_sync``    274.4 ps  268.3 ps  669 ps       700 ps        754.5 ps  376.5 ps
========== ================== ========= ========= ============ ============= ========= ==========

In release 1.3 the class read +85.9 ps for ``busy`` (``u_pcg2``) and
+39.0 ps for the rail term at 1,176 ps, which is -38.1 and -85.0 ps at
1,052 ps. The SLVT gate alone would not close either path. In the grade
both paths came out shorter from synthesis at 1,052 ps, and on the final top
the class reads +207.9 ps for ``busy`` and +337.8 ps for the rail term, both
into ``u_pcg1``, in func at SS. In func_off the case values hold the four
enables and no path into them is timed, and in shift the worst has
+9,238.6 ps. The 21 gates of the top's register banks are not in the class.
Their worst enable, ``evt_ready`` into ``u_fifo.u_out_gate``, has +179.1 ps
in func.

Repair in the layout may still swap or resize the cell of a wrapper. On the
final top of the grade the four partition gates are SLVT ICGx1, and 269 of
the 271 ``clamp_and`` cells, the 268 of the partition clamps and
``u_power.u_open_and``, are SLVT AND2x2. Repair swapped ``u_power.u_rail_and`` to an RVT
AND2x2 and ``u_power.u_req_and`` to an LVT AND2x2, and of the two
``clamp_or`` cells ``u_power.u_open_or`` is SLVT and ``u_power.u_req_or`` an
RVT OR2x2. The 21 register-bank gates, SLVT ICGx1 up to detailed placement,
were sized up at the clock-tree stage to x5 to x8, 16 of them in SLVT and 5
in LVT.

SRAM clock lag and the compare chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's SRAMs are clocked from a branch of their own, one stage
beside a leaf (:doc:`floorplan`, Clock tree), so their clock pins are later
than the registers' mean. A later SRAM clock moves slack from the reads to
the writes one for one and costs hold at the SRAM inputs. It does nothing
for the bypass compare chain from ``u_lookup.lookup_bypass_score`` to
``u_classify.holds_q``, which runs register to register. The writes and the
compare chain therefore close by threshold, with LVT and SLVT cells chosen
by synthesis and repair, and the lag may grow by at most 20 ps over release
1.x.

======================== ================ ================ ================
Setup at SS              1.2 partition at 1.2 partition at Grade at
                         1,176 ps         1,052 ps         1,052 ps
======================== ================ ================ ================
From the SRAMs (reads)   +220.9 ps        +96.9 ps         +141.4 ps
Into the SRAMs (writes)  +61.2 ps         -62.8 ps         +65.0 ps
Bypass compare chain     +39.1 ps         -84.9 ps         +55.3 ps
======================== ================ ================ ================

The final report of the flow reads the worst path of the grade, into
``u_classify.holds_q``, at +42.5 ps
(``build/flow_partition_950/reports/12_eco_timing.txt``).

The lag is the SRAM clock pin's arrival less the mean arrival at the 4,322
registers:

================================= ==================== ==================== ========
Figure                            Release 1.x          Grade                Limit
================================= ==================== ==================== ========
Lag at SS, six SRAMs              47.9 ps (45.6 to     43.4 ps (41.2 to     68 ps
                                  49.3)                44.9)
Lag at FF                         31.2 ps              29.6 ps              --
Worst hold at an SRAM input, FF   +14.9 ps             +15.7 ps             --
================================= ==================== ==================== ========

A ps of lag at SS is 0.65 to 0.68 ps at FF on this branch. We count the hold
cost of more lag from the hold slack of each of the 700 SRAM inputs of the
grade at FF, with the flow's hold margin of 6 ps, and buffers of 14.6 ps at
FF and 0.073 um2 each (the mean delay of the 731 hold buffers of the grade
and the area of a BUFx2):

=================================== ============ ============= ======= ==========
Lag added at SS                     At FF        Inputs under  Buffers Area
                                                 the margin
=================================== ============ ============= ======= ==========
20 ps, the limit                    13.6 ps      9             9       0.7 um2
20 ps, all of it at FF              20 ps        115           115     8.4 um2
63 ps, the writes closed by lag     42.8 ps      615           867     63 um2
=================================== ============ ============= ======= ==========

The limit keeps the hold cost within the hold share of the area room
(Partition area) even at its worst, and leaves the reads more than 120 ps.
Closing the writes by lag alone would take a third of the room and leave
the compare chain at -84.9 ps.

Partition area
~~~~~~~~~~~~~~

The core is 152.28 x 129.60 um (19,735 um2), and the floorplan check holds
the utilization (standard cells, taps and SRAMs) to 52% within 2 points, so
at most 10,657 um2. The 1.2 partition with its spares stands at 10,474 um2
(53.07%), which leaves 183 um2. We split that room as follows. The use in
the grade compares the cell reports of the routed partitions
(``reports/12_eco_cells.txt`` of ``build/flow_partition`` and
``build/flow_partition_950``), with the hold buffers counted by name in the
routed DEFs:

=============== ======== ========================================================= ====================
Share           Room     Rule                                                      Grade's use
=============== ======== ========================================================= ====================
Hold buffers    30 um2   Half of release 1.2's 60.4 um2 (747 buffers). The lag     -2.3 um2 (731
                         limit costs at most 8.4 um2 of it                          buffers, 58.2 um2)
Sizing          150 um2  Synthesis at 1,052 ps, setup repair and the clock tree    +57.6 um2
Spares          3 um2    One more group of 12 spares and 12 ties (1.8 um2), needed 0 (18 groups,
                         once the routed logic cells pass 22,200                   32.8 um2)
Total           183 um2                                                            +55.3 um2
=============== ======== ========================================================= ====================

Of the sizing in the grade, 29.4 um2 is in the logic that synthesis made,
whose area at synthesis grew by 39 um2 (9,706 against 9,667 um2 in
``synth/synth_cells.txt``), 28.8 um2 in repair buffers and inverters other
than hold buffers, and -0.6 um2 in the clock tree (92 buffers of BUFx8 and
BUFx12 against 74 BUFx12). The partition of the grade with its spares is at
10,530 um2, 53.35% (``reports/1_spares.txt`` of
``build/flow_partition_950_spares``), and 127 um2 of the room is left.

Power and thresholds
~~~~~~~~~~~~~~~~~~~~

Drop analysis counts every SRAM at its specified power at one access per
cycle, scaled from 850 MHz to 950 MHz and rounded up, so a 256x128 SRAM
counts 2.69 mW (2.4 mW at 850 MHz) and a 256x64 SRAM or the event buffer
1.68 mW (1.5 mW). The standard cells' power comes from the workload run at the
grade's period, in the sign-off records.

SLVT cells are those that synthesis and repair choose for timing, and the
wrapper cells above. Their share is counted from the synthesis cell list
(``synth/synth_cells.txt``) and from the components of each stage's DEF,
with taps, fillers and decaps left out, as the own SLVT check counts them:

================================= ========================= =========================
Level and stage                   850 MHz grade             Grade
================================= ========================= =========================
Partition, synthesis              5.8% (1,082 of 18,801)    6.7% (1,293 of 19,249)
Partition, detailed placement     5.0% (1,027 of 20,637)    6.2% (1,314 of 21,321)
Partition, routed with spares     3.5% (752 of 21,794)      4.8% (1,081 of 22,496)
Top, synthesis                    0.7% (40 of 5,438)        6.3% (343 of 5,470)
Top, detailed placement           4.5% (361 of 8,105)       9.1% (718 of 7,875)
Top, routed with spares           7.4% (855 of 11,559)      14.5% (1,654 of 11,432)
Block with four partitions        3.9% (3,863 of 98,735)    5.9% (5,978 of 101,416)
================================= ========================= =========================

In the kit's SS Liberty (100 C) a cell leaks about 43 times as much in SLVT
as in RVT (the median over the library, and 43.5 for the grade's own SLVT
cells), and about 7 times as much in LVT. The sum of the cells' Liberty
leakage over the block is 0.653 mW for the 850 MHz grade, where the power
analysis of runs/022 reads 0.473 mW in the idle run. We scale that reading
by the Liberty sums, and the dynamic power by the clock, 1,176/1,052:

================================ =============== =============== =================== ===============
Figure                           850 MHz,        Grade,          Grade at the        Grade, placed,
                                 runs/022        estimate        35% cap, estimate   measured
================================ =============== =============== =================== ===============
SLVT share of the block          3.9%            5.9%            35%                 6.4%
Liberty leakage, SS              0.653 mW        0.899 mW        3.59 mW             --
Leakage, idle run                0.473 mW        0.65 mW         2.60 mW             0.643 mW
Idle power, standard cells       1.010 mW        1.25 mW         3.20 mW             0.909 mW
Workload power, standard cells   33.121 mW       37.1 mW         39.1 mW             32.485 mW
Idle ratio                       3.0%            3.4%            8.2%                2.8%
================================ =============== =============== =================== ===============

At the cap, 29,518 more cells would be SLVT, each adding 42.5 times the
grade's mean RVT leakage of 2.14 nW. The plan put the idle power at the cap
at 1.1 to 1.7 mW, which this estimate does not support. The ratio stays
within the limit of 15% either way.

The last column is measured by the own idle-power and SLVT checks on the
placed databases of both levels of the final layout, with ideal clocks and
placement wires (runs/023). Those databases have no clock tree, hold
buffers or routing repair, and the SLVT share there counts 93,159 cells
with no spares. The own idle-power check on the final views of the grade
measures the routed block.

Asynchronous bounds and reset to ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of the grade bounds ``pwr_good``, ``pwr_req``, ``rst_n`` and
``presetn`` by one period of the grade, 1,052 ps, in every mode, in place of
the 1,176 ps of the 850 MHz grade. :doc:`interface` (Resets) holds
``desc_ready`` low from the cycle in which ``rst_n`` is asserted,
``evt_valid`` low throughout the reset, and ``apb_pready`` low while
``presetn`` is asserted. Counted as the constraints count a port, each
output must fall within one period of its clock, less the chip's share of
the port, after the reset reaches its pin.

Each of these paths runs from the reset pin through the clear arc of a reset
synchronizer (``u_clk_reset``, ``u_pclk_reset``), which the timer follows
only when asked. The grade's layout stages enable clear arcs
(``sta_preset_clear_arcs_enabled`` in ``flow/grade_950/top.tcl``) and so
read the reset-to-ready section of the grade's common constraints. The 1.4
top's stages do the same (``flow/release_1_4/top.tcl``), with the same
section in ``constraints/release_1_4/`` at 850 MHz. It
counts ``rst_n`` and ``presetn`` from the pin, and bounds ``desc_ready`` and
``evt_valid`` by one clk period less their output budget and ``apb_pready``
by one pclk period less its 4 ns budget. The own reset-to-ready check
(``make own-950-reset-ready``, ``make own-1-4-reset-ready``) times the same
paths on the final views with clear arcs, from the pin, at SS in func
(runs/029 for 1.4 and 2.1):

============== =========== ============== ============ ========== ========== ==========
Output         Reset       Limit, 850 MHz Limit, grade 1.3        1.4        2.1
============== =========== ============== ============ ========== ========== ==========
``desc_ready`` ``rst_n``   706 ps         582 ps       629.6 ps   515.6 ps   445.2 ps
``evt_valid``  ``rst_n``   586 ps         462 ps       633.1 ps   413.9 ps   351.2 ps
``apb_pready`` ``presetn`` 6,000 ps       6,000 ps     473.3 ps   363.6 ps   518.1 ps
============== =========== ============== ============ ========== ========== ==========

The grade meets every limit. In the 2.0 top ``rst_n`` reached the
synchronizer's clear through two buffers (57.5 ps), against six (216.8 ps)
in release 1.3. The first layout of the grade, whose stages did not follow
clear arcs, took 932 ps to ``desc_ready`` and 695 ps to ``evt_valid``,
through 18 buffers on ``rst_n``. The 1.3 top, whose stages did not time
these paths, misses the ``evt_valid`` limit by 47.1 ps, and that miss stays
open in release 1.3 (:doc:`integration`, Release 1.3). The 1.4 top meets
every limit.

Spares of the 950 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level of the grade gets the groups, ties, rules and window test of
Spare cells, placed by the same stages on its routed database, with 1% of
its own routed logic cells rounded to the nearest whole number of groups:

- Partition: the routed partition of the grade has 22,064 logic cells
  (counted as in Size), 1% is 221, which is 18.4 groups of 12, so 18 groups,
  216 spares, 432 cells added and 216 tie nets, as in release 1.2.
- Top: the first routed top of the grade had 10,988 logic cells, 1% is 110,
  which is 9.2 groups, so 9 groups, of which g04 and g05 hold the
  asynchronous flop as well: 110 spares, 112 ties, 222 cells added and 112
  tie nets, as in release 1.2. The count was fixed on that layout, before
  sign-off judged any top. The final top has 11,210 logic cells, 9.3
  groups, which gives the same count.

Size
----

The requirements and the plan put the block at about 112,000 cells and 27
SRAMs placed, that is about 25,000 cells in each partition and 12,000 at the
top. Those figures were estimates made before trial synthesis. The frozen
RTL measures:

=============================== ================ ================ ======================
Figure                          Partition        Top              Block, four partitions
=============================== ================ ================ ======================
Cells at synthesis              18,801           5,438            80,642
Registers                       4,322            2,442            19,730
Logic cells routed              21,362           11,329           96,777
SRAMs placed                    6                3                27
Spare cells, with their ties    432 (216 spares) 222 (110 spares) 1,950 (974 spares)
=============================== ================ ================ ======================

The routed counts leave out taps, fill and the SRAMs, and include the clock
trees, scan ends, and repair and hold buffers. ``SACK_INTERVALS`` is 4, the
largest value allowed, and every table, queue and port of the plan is built.
No logic was added to reach the estimate and none was cut. The figures are
those of release 1.0. Release 1.1 adds only the rail synchronizer and the
kept gates of the clamp enables at the top, eight cells that make 11,337
logic cells routed, and leaves the partition as it is. The spare cells and
ties of release 1.2 (Spare cells) are counted on their own line and in no
other, so the spare flops are not among the registers.

The plan's estimate is corrected to the measured 80,642 cells at synthesis. It
came from the area, about 3,000 um2 of logic in a partition at 0.12 um2 a
cell. Synthesis gives a similar area, 2,645 um2, but in cells of 0.141 um2 on
average, and so fewer of them. At the top, synthesis gave 5,451 cells at the
freeze and 5,438 once the clock-path limit entered the constraints. 2,442 of
them are the registers of the skid, broadcast, queue and output banks, with
little logic behind them.

RTL freeze
----------

The RTL is frozen as it stands since commit 042b85c, its last change. Both
levels have been through the whole flow and every check, the sign-off of each
level passes, and the own checks on the routed layouts pass. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit.

Release 1.1 leaves ``rtl/`` as frozen. Its change to the top is a patch in
``eco/``, applied to a copy of the sources, and its reason is the findings
ECO-1 and ECO-2 of :doc:`design_review` (Release 1.1).

Release 1.2 changes no RTL. Its spare cells are added to the routed layouts
alone.

Release 1.3 leaves ``rtl/`` as frozen too. Its change to the controller is
a patch in ``eco/scan_exit/``, applied after those of release 1.1, and its
reason is the scan-exit hazard of runs/017 and the finding EX-3 of
:doc:`design_review` (Release 1.3 review).

================================= =============================================
Item                              Value at the freeze
================================= =============================================
Partition cells, synthesis        18,801 (SACK_INTERVALS = 4)
Partition cells, routed           21,843 logic cells
Top cells, synthesis              5,451, the partitions as macros
Top cells, routed                 12,101 logic cells
Partition outline                 core 152.28 x 129.60 um at 52.2% after
                                  placement (53.1% routed), die 154.008 x
                                  132.84 um
Die                               332.64 x 332.64 um (110,650 um2), spine
                                  56.7 um, channels 11.448 um
================================= =============================================
