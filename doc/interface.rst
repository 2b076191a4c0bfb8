Carbon-LRC interface
====================

Carbon-LRC takes one TCP segment descriptor per cycle from the packet parser,
keeps the state of 2,048 flows and sends an event for every retransmission
that it sees. This note gives what is visible at the ports and registers, in
enough detail to verify the block from. The internal design is in
:doc:`spec`.

Ports
-----

All ports are on ``clk`` unless the table says otherwise. ``clk`` runs at
850 MHz and ``pclk`` at 100 MHz, and the two are asynchronous.

============== ===== ===== ====== ==============================================
Port           Dir   Width Clock  Description
============== ===== ===== ====== ==============================================
clk            in    1            Core clock
pclk           in    1            APB clock
rst_n          in    1     async  Core reset, active low
presetn        in    1     async  APB reset, active low
desc_valid     in    1     clk    Descriptor valid
desc_ready     out   1     clk    Descriptor ready
desc_data      in    384   clk    Descriptor, layout below
evt_valid      out   1     clk    Event valid
evt_ready      in    1     clk    Event ready
evt_data       out   64    clk    Event record, layout below
apb_psel       in    1     pclk   APB select
apb_penable    in    1     pclk   APB enable
apb_pwrite     in    1     pclk   APB write
apb_paddr      in    12    pclk   APB byte address
apb_pwdata     in    32    pclk   APB write data
apb_prdata     out   32    pclk   APB read data
apb_pready     out   1     pclk   APB ready
apb_pslverr    out   1     pclk   APB error
pwr_req        out   1     async  Request for the VDD_FT rail
pwr_good       in    1     async  VDD_FT is up
scan_en        in    1     clk    Scan shift enable. Case 0 in func and func_off, 1 in shift
scan_mode      in    1     static Test mode. Case 0 in func and func_off, 1 in shift
scan_in        in    12           Scan chain inputs
scan_out       out   12           Scan chain outputs
============== ===== ===== ====== ==============================================

The case values are those that the constraints hold in each timing mode.
``scan_mode`` and ``scan_en`` are held low in functional operation.
``scan_mode`` is held high through shift and capture. It holds ``pwr_req``
high and lets the partition outputs through once the rail is up (Test mode,
below).

Both streams use valid/ready. A transfer takes place at a rising edge of
``clk`` where valid and ready are both high. Once ``evt_valid`` is high it
stays high, with ``evt_data`` unchanged, until the transfer. ``desc_ready``
does not depend on ``desc_valid`` in the same cycle. ``desc_valid`` may fall,
and ``desc_data`` change, before a transfer.

Descriptor
----------

Bits are numbered from the low end of ``desc_data``.

=============== ========= ====================================================
Field           Bits      Meaning
=============== ========= ====================================================
flow_hash       31:0      Hash of the data sender's tuple
direction       32        0: data segment of the flow, 1: acknowledgment
seq             64:33     Sequence number
ack             96:65     Acknowledgment number
length          112:97    Payload bytes
timestamp       144:113   Arrival time in microseconds
flags           153:145   TCP flags, FIN in bit 145, SYN 146, RST 147
sack_count      156:154   Number of SACK blocks present (values above 4 mean 4)
service         164:157   Service class for the counters
sack block i    see below Left edge at 165+48i (24 bits), right edge at 189+48i (24 bits)
sack_skip       360:357   Bit i set: block i lies below ack or beyond 24 bits
reserved        383:361   Written as zero, not used
=============== ========= ====================================================

The partition is ``flow_hash[1:0]``, the set ``flow_hash[9:2]`` and the tag
``flow_hash[31:10]``. SACK edges are byte offsets from ``ack``, with the right
edge exclusive. Only the low 22 bits of ``timestamp`` are used, so times
wrap every 4.19 s, and only FIN, SYN and RST of the flags.

The parser sends a direction-1 descriptor, hashed for the reverse flow, for
every segment that carries an acknowledgment, including one that also carries
data. A data segment with an acknowledgment therefore arrives as two
descriptors. A block whose edges lie below ``ack`` (a D-SACK) or more than
2^24 bytes above it is sent with its ``sack_skip`` bit set, and is not stored.

Event record
------------

============ ======= ========================================================
Field        Bits    Meaning
============ ======= ========================================================
class        1:0     1 fast retransmit, 2 timeout, 3 spurious
dupack       3:2     Duplicate-ACK count of the flow when the segment arrived
service      11:4    Service of the descriptor
flow_hash    43:12   Flow hash of the descriptor
elapsed      63:44   Microseconds since the flow's last ACK progress, saturating at 2^20-1
============ ======= ========================================================

One event is sent for each retransmission, and nothing else makes an event.
Events of one partition, and so those of one flow, leave in the order of
their descriptors. Events of flows in different partitions may leave in any
order. An event leaves at most 20 cycles after its descriptor was accepted
when ``evt_ready`` is high and the block is otherwise idle.

Flow control
------------

The block drops nothing that it has accepted. When ``evt_ready`` stays low
the event buffer (64 events, plus the read register of the register file and
the ``evt_`` register), the per-partition queues (4 each) and the partition
FIFOs (6 descriptors each) fill in turn, and ``desc_ready`` falls.
A descriptor for a partition without a free FIFO slot holds the input, also
for the other partitions. With flows spread evenly over the partitions and
``evt_ready`` high, ``desc_ready`` stays high and the block takes one
descriptor per cycle. A single flow is served at most once every two cycles.

While the partitions are out of service (any power state but SERVING),
``desc_ready`` is high, and every descriptor is taken, discarded and counted in
DISCARDS in the cycle of its transfer. A descriptor taken in SERVING is always
delivered to its partition, also when it still waits for a FIFO slot as DRAIN
begins.

Registers
---------

The APB port follows AMBA APB with wait states and error response. Addresses
are byte addresses, and every register is 32 bits wide at a multiple of 4.

========= ========== ==== =====================================================
Address   Name       Type Description
========= ========== ==== =====================================================
0x000     ID         RO   0x4C524301
0x004     CMD        WO   Bit 0 POWER_UP, bit 1 POWER_DOWN; reads as 0
0x008     STATUS     RO   Power state and flags, below
0x00C     DISCARDS   RO   Descriptors discarded out of service, saturating at 2^32-1
0x400     FAST[s]    RO   Fast retransmits of service s, at 0x400 + 4s
0x800     TIMEOUT[s] RO   Timeouts of service s, at 0x800 + 4s
0xC00     SPUR[s]    RO   Spurious retransmissions of service s, at 0xC00 + 4s
========= ========== ==== =====================================================

The counters are 21 bits wide, read with bits 31:21 as zero, and wrap from
2^21-1 to 0. They count every event when it enters the event buffer,
whatever ``evt_ready`` does.

STATUS fields:

====== ============= ==========================================================
Bits   Name          Meaning
====== ============= ==========================================================
2:0    power_state   0 OFF, 1 UP_WAIT, 2 RESET, 3 CLEAR, 4 SERVING, 5 DRAIN, 6 DOWN_WAIT
3      pwr_good      pwr_good as last synchronized
4      counter_clear The counter clear after rst_n is running
5      up_pending    A POWER_UP waits for the current sequence to end
6      down_pending  A POWER_DOWN waits for the current sequence to end
31:7   --            Zero
====== ============= ==========================================================

An access ends with ``apb_pslverr`` high, and has no effect, in these cases:

- the address is not in the table, or bits 1:0 are not zero;
- a write to a read-only register;
- a write to CMD with both bits set;
- an access to any register but ID while the clk domain is in reset.

A read that ends with an error returns zero. ID is answered in the pclk domain
in two cycles. All other registers are answered in the clk domain through a
request and acknowledge handshake, so the access has wait states (typically 7
to 10 pclk cycles). The port leaves reset at the second pclk edge after
``presetn`` rises. An access begun before then, ID included, may have wait
states.

Power sequence
--------------

Software turns VDD_FT on with CMD.POWER_UP and off with CMD.POWER_DOWN. The
controller leaves reset in DOWN_WAIT with ``pwr_req`` low, and reaches OFF
only once ``pwr_good`` has been seen low.

- POWER_UP is taken in OFF. ``pwr_req`` rises (UP_WAIT). Once ``pwr_good`` is
  seen high the partitions are clocked in reset for 16 cycles (RESET), then
  released, their outputs are let through, and their tables are cleared in
  256 cycles (CLEAR). The state is then SERVING.
- POWER_DOWN is taken in SERVING. New descriptors are discarded (DRAIN). Once
  every descriptor taken in SERVING has reached its partition, every partition
  is idle and every descriptor and event credit is home, the
  partition outputs are forced to zero, their reset is asserted and
  ``pwr_req`` falls (DOWN_WAIT). Once ``pwr_good`` is seen low the state is OFF.
- A command given during a sequence is kept and acted on when the sequence
  ends: a POWER_UP given in DRAIN or DOWN_WAIT starts an up sequence from OFF,
  and a POWER_DOWN given in UP_WAIT, RESET or CLEAR starts a down sequence from
  SERVING. A later command replaces a kept one. POWER_UP in SERVING and
  POWER_DOWN in OFF do nothing.
- ``pwr_good`` is synchronized through two registers, whose reset value is 1,
  so that a low must be seen after reset.

Rail loss
~~~~~~~~~

The partition outputs pass only while ``pwr_req`` is high and the rail term
is high (release 1.3). The rail term falls as soon as ``pwr_good`` falls,
also with ``clk`` stopped, and rises only after ``pwr_good`` has been high
across two rising ``clk`` edges. No partition output passes while ``pwr_req``
or the rail term is low, in any state or mode.

A fall of ``pwr_good`` outside a power sequence (in CLEAR, SERVING or DRAIN)
is a rail failure:

- every clamp closes at once, and the partition outputs read 0;
- STATUS.pwr_good reads 0 two ``clk`` edges later;
- the controller makes no move of its own toward DOWN_WAIT and keeps
  ``pwr_req`` high, and a CLEAR in progress still ends in SERVING;
- events and credits in flight across the clamps are lost, and the flow
  tables and counts of the partitions are undefined;
- if ``pwr_good`` rises again, the clamps open two ``clk`` edges later onto
  partitions whose state is undefined.

The system answers a rail failure with ``rst_n`` and a new POWER_UP, after
which the design serves from cleared tables. Only ``rst_n`` ends a rail
failure. A command given before it has no defined outcome, and a POWER_DOWN
may wait in DRAIN, with ``pwr_req`` high, until ``rst_n``. Releases 1.0 to
1.2 left the clamps open in this case while the rail collapsed, and showed
the fall only in STATUS.

Test mode
~~~~~~~~~

With ``scan_mode`` high, ``pwr_req`` is high whatever the controller's state.
The partition outputs pass only while the rail term is high (Rail loss), that is once
``pwr_good`` has been high across two rising ``clk`` edges and for as long as
it stays high. A fall of ``pwr_good`` closes every clamp at once, also with
``clk`` stopped, and ``rst_n`` has no effect on the rail term. In release 1.0
the partition outputs passed as soon as ``scan_mode`` rose, whatever the
rail did.

A test session runs as follows:

1. Test mode is entered only from OFF or SERVING, never during a power
   sequence.
2. ``scan_mode`` rises, and ``pwr_req`` rises with it.
3. Once ``pwr_good`` is high, at least 3 rising ``clk`` edges pass before
   the first shift. Two are for the rail synchronizer and the third covers a
   rise of ``pwr_good`` close to an edge. The clamps are then open.
4. Shift and capture run with ``scan_mode`` held high.
5. To leave, ``rst_n`` is asserted for at least its minimum length (Resets)
   with ``clk`` running, ``scan_en`` low and ``scan_mode`` still high, and
   ``presetn`` with it, since chain 11 has shifted the register port.
   ``scan_mode`` is lowered after them.

The reset puts the controller in DOWN_WAIT with its open phase and its
``pwr_req`` flop at 0, so the clamps close when ``scan_mode`` falls, at the
same time as ``pwr_req`` falls. VDD_FT is then turned off, and the
controller reaches OFF once ``pwr_good`` is seen low. A session therefore
always ends in OFF, with the flow tables and the counts lost, whichever
state it began in.

The exit order remains the rule in release 1.3. If ``scan_mode`` is lowered
before ``rst_n``, the controller runs on from the state that the last unload
left in its flops until ``rst_n`` is asserted. From release 1.3 the clamps
are shut whenever that state holds the ``pwr_req`` flop at 0, and whenever
the rail term is low, so no partition output passes while ``pwr_req`` or the
rail is down. A loaded state with both the open phase and the ``pwr_req`` flop
at 1 still keeps the rail requested and the clamps open, with the controller
and the partitions in shifted, not reset, states. In releases 1.0 to 1.2 a
load with the open phase at 1 and the ``pwr_req`` flop at 0 kept 260 clamps
open while ``pwr_req`` and the rail fell.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer in their own clock domain. ``clk`` must run during ``rst_n`` and
``pclk`` during ``presetn``.

========= =================== ===============================================
Reset     Minimum length      What it resets
========= =================== ===============================================
rst_n     4 pclk + 16 clk     The clk domain: input and output paths, merge, queues,
                              counters' pipeline, power controller (to DOWN_WAIT,
                              outputs clamped, partition reset asserted), and the
                              clk side of the APB handshake. The service counters are
                              cleared in the 256 cycles after release
presetn   4 pclk + 4 clk      The pclk domain: the APB port and its handshake side
========= =================== ===============================================

The minimum lengths are counted in periods of each clock and both apply.
``rst_n`` must last long enough for the pclk side to see it and withdraw any
request, and ``presetn`` long enough for the clk side to see a withdrawn
request.

With ``scan_mode`` high, ``rst_n`` resets the controller as above, but
``pwr_req`` stays high and the clamps follow the rail term until
``scan_mode`` falls.

- ``desc_ready`` is low from the cycle in which ``rst_n`` is asserted until
  the cycle after its release is synchronized (three ``clk`` edges after
  release), and ``evt_valid`` is low throughout.
- ``apb_pready`` is low while ``presetn`` is asserted. An access that was in
  progress when ``presetn`` was asserted is abandoned. A command that it
  carried may or may not take effect.
- The pclk side sees an assertion of ``rst_n`` within two pclk cycles and its
  release within three.
- An access to the clk domain while ``rst_n`` is asserted ends with
  ``apb_pslverr`` as soon as the pclk side sees the reset. An access that was
  waiting when ``rst_n`` was asserted ends in the same way, unless its
  acknowledge was already on its way through the pclk synchronizer (a window
  of about two pclk cycles). In that case the access ends without error. A
  read returns the value taken before the reset, and the reset undoes
  whatever a command did.
- An access begun after the pclk side has seen ``rst_n`` released, and so
  every access begun three pclk cycles after the release, is served normally.
- After ``rst_n`` the counters and DISCARDS read 0. A counter read given
  during the counter clear waits until the clear ends. POWER_UP is held until
  the clear ends too.
- ``rst_n`` alone leaves the pclk domain as it was. ``presetn`` alone leaves the
  clk domain, the flows, the counters and the power state as they were.

Ordering where requests meet
----------------------------

- Two descriptors of one flow, back to back: the second sees every change that
  the first made, whatever the spacing.
- Two descriptors of different flows in one set: the victim of a new flow is
  chosen from the table as every older descriptor left it, whatever the
  spacing. A given sequence of descriptors therefore always leaves the same
  table and events.
- A counter read against events of the same service: the read returns a count
  that includes every event that left on ``evt_`` before the APB access began,
  and no event that entered the event buffer after the access ended. Events
  in between may or may not be counted.
- A DISCARDS read against discards in flight: the read counts every
  descriptor discarded before the access began and none taken after it ended.
- A CMD.POWER_DOWN write against descriptors: one taken before the write
  began is served, one taken after it ended is discarded, and one taken during
  it may be either. Out of service every descriptor is discarded and
  counted, as in Flow control above.
- ``evt_ready`` held low with every buffer full: ``desc_ready`` falls and no
  descriptor or event is lost. When ``evt_ready`` rises, traffic resumes.
- APB access while the clk domain is in reset: error, as above.
- CMD write against the power sequence: as in Power sequence above.
- ``scan_mode`` against the power sequence: it may rise only in OFF or
  SERVING, as in Test mode above.
