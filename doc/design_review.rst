Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. A second reading of the plan and
the requirements added the cases R2-1 to R2-6. The protocol models added the
cases under M (see :doc:`models`). Each row gives the failing case, the fix
that is now in the specification, and the test or run that covers it. Test
names are the runs of the top-level testbench (``+test=NAME``).

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - Two new flows in one set, back to back. The second reads before the
       first writes, sees the same invalid way and overwrites the first flow.
     - Lookup selects by hit only. The victim is chosen in the compare stage
       from the entries as the older descriptor left them (bypass).
     - ``random`` runs: two and three back-to-back new flows in one set, and a
       hit followed by a miss in one set, against the reference model. The
       pipeline model.
   * - DR-2
     - Tag compare, age compare and way select in the macro read cycle came
       to about 1,050 of 1,176 ps at SS.
     - Victim choice moved to the compare stage. The lookup stage does only
       the tag compare and the select.
     - Placed timing at SS (runs/).
   * - DR-3
     - Two 21-bit halves of a counter wrap apart, so a read of their sum is
       wrong after a wrap.
     - Each counter is one 21-bit count, and a read returns the sum of the
       halves modulo 2^21.
     - Unit test of ``service_counters`` with one half preset near 2^21-1.
   * - DR-4
     - ``desc_ready`` and ``apb_pready`` were plain registers, so a transfer
       completed at the first edge of a reset and was lost.
     - Each is the AND of its register and the synchronized reset, which is
       asserted asynchronously.
     - ``resets`` run: each reset in every phase of a transfer, no handshake
       completes in reset.
   * - DR-5
     - Down ended when ``pwr_req`` fell, so an up request 50 ns later saw the
       old ``pwr_good`` and opened the clamps on a collapsing rail.
     - Down ends only when ``pwr_good`` is seen low. Up is taken only in OFF,
       and a request during a sequence waits for its end.
     - ``power`` run with a slow regulator, back-to-back down and up, and a
       command in each state.
   * - DR-6
     - The partition clock gate had an in-service term, so the partitions were
       not clocked during their own reset.
     - The enable is the OR of the reset and clear phases and the activity
       terms, with no in-service term.
     - ``power`` run (events correct after power-up), and the off-on
       four-state simulation of the final netlist.
   * - DR-7
     - An event credit returned to a gated partition was lost, and the
       partition stopped issuing after four such events.
     - The enable also covers events waiting in the partition's queue and the
       cycle after a credit return.
     - ``backpressure`` run: every buffer full, then release, traffic resumes.
   * - DR-8
     - The ``pwr_req`` flop is on a scan chain, so shifting turned VDD_FT off.
     - ``pwr_req`` is the OR of its flop and the test mode through a kept
       cell (see R2-2).
     - Scan shift simulation through every chain, with ``pwr_req`` checked
       high throughout.
   * - DR-9
     - The macros' Liberty already carries about 2.3 mW of clock power, and
       the required macro power was added on top in IR.
     - The sign-off views of the three macros are built without their power
       groups.
     - IR run record, with each macro's power from the sign-off power report.
   * - DR-10
     - An idle top clocked about 2,500 flops, which put idle power at 15 to
       17% of full load.
     - Clock gates on the large top register banks, and an SLVT leakage
       budget.
     - Idle-power script on the final netlist, with its breakdown.
   * - R2-1
     - After ``rst_n`` alone the controller left reset in OFF while the
       regulator still showed ``pwr_good``, so an immediate up request
       skipped the wait on a falling rail.
     - The controller leaves reset in DOWN_WAIT with ``pwr_req`` low, and its
       ``pwr_good`` synchronizer resets to 1, so OFF needs a real low.
     - ``power`` run: ``rst_n`` alone while serving, with ``pwr_good`` falling
       slowly.
   * - R2-2
     - To capture, the tester lowers ``scan_en``, and ``pwr_req`` and the
       clamp enable then follow pattern bits, which can turn VDD_FT off or
       isolate a partition in the middle of a test.
     - A static ``scan_mode`` input, high through shift and capture, holds
       ``pwr_req`` high and the clamps open.
     - Scan shift simulation, with a capture cycle.
   * - R2-3
     - An acknowledgment carried on a data segment is hashed to the data
       sender's flow, so the reverse flow never sees it and a later
       retransmission is classed as a timeout instead of spurious.
     - The parser sends a separate direction-1 descriptor for every segment
       that carries an acknowledgment.
     - Interface contract. The testbench's traffic sends both descriptors.
   * - R2-4
     - A D-SACK block below ``ack`` becomes an interval 16 MB ahead in 24
       bits, and a later real loss there is classed as spurious.
     - Four reserved bits mark blocks below ``ack`` or beyond 24 bits, and
       marked blocks are not merged.
     - ``random`` runs with marked D-SACK blocks.
   * - R2-5
     - The "most recent" rule made the evicted flow depend on the spacing of
       descriptors, so a model in descriptor order could not predict it.
     - The victim depends only on valid bits and last-ACK times as the older
       descriptors left them, with a tie giving way 0.
     - ``random`` runs: one sequence with and without gaps gives the same
       events. The pipeline model.
   * - R2-6
     - Nothing initialized the counter macros, so counts started at random
       values after power-on and kept old values after ``rst_n``.
     - Both macros are cleared after every ``rst_n``. Counter reads and
       POWER_UP wait for the clear.
     - ``apb`` and ``resets`` runs: counters read 0 after ``rst_n``.

   * - M-1
     - A flow created by a data segment takes ``cum_ack = seq``, so a later
       retransmission of earlier data is classed as spurious and ACKs below
       it are ignored. It hits every flow after the power-up clear and after
       an eviction.
     - A flow entry bit ``acked``. Until an acknowledgment has been seen, the
       "end not after cum_ack" rule does not apply, and the first ACK counts
       as progress. ``rto_est`` gives up its top bit.
     - ``random`` runs: the directed cases of :doc:`models`.
   * - M-2
     - A flow created by an acknowledgment with SACK blocks takes
       ``high_seq = ack``, so a resent segment that the receiver holds is
       taken for new data and makes no event.
     - An acknowledgment raises ``high_seq`` to ``ack`` plus the highest right
       edge of its blocks.
     - ``random`` runs: the directed case of :doc:`models`.
   * - M-3
     - Written without a set compare, the lookup bypass let a descriptor in
       one set take the chosen way and tag of an older descriptor in another
       set with the same tag.
     - The lookup bypass applies only when the sets are equal.
     - Pipeline model, and the directed case in the ``random`` runs.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - A counter read had no macro slot at one event per cycle.
     - A software read holds the merge for two cycles.
     - ``apb`` run: counter reads under full event load.
   * - DR-12
     - Partition-level func_off described a state with the clock stopped.
     - It is the reset phase after ``pwr_good``, with the clock running.
     - The partition's func_off constraints and their timing run.
   * - DR-13
     - The shift budget covers every port, and the regulator pins had none.
     - ``pwr_req`` and ``pwr_good`` carry a maximum delay in every mode.
     - Early sign-off of the top in shift.
   * - DR-14
     - The die came to 326 by 328 um.
     - Margins of 6 um east and west.
     - Floorplan check of the outline.
