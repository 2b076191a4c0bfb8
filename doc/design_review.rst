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
       ``pwr_req`` high and the clamps open. Release 1.1 opens the clamps in
       test mode only while the rail is up (ECO-1).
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

Release 1.1
-----------

Release 1.0 opened every partition clamp on ``scan_mode`` alone. Raised in
OFF, it opened all 268 clamps in the cycle in which ``pwr_req`` rose, so
unpowered partition outputs reached the always-on logic while VDD_FT ramped.
Release 1.1 changes the clamp enables at the top by a functional ECO
(:doc:`spec`, Power). The review of that change found the cases ECO-1 to
ECO-9 below. The cases of the release 1.1 testbench run after the idle run
(``+test=idle +then=isolation``), and each can be run alone by its name
(``+test=scan_entry``, for example). In two-state simulation an unpowered
partition's output is shown by a nonzero one, an event held in a partition
that ``rst_n`` has stopped, which must not reach ``evt_valid``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 27 28

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - Serious
     - With ``scan_mode`` high and ``pwr_good`` low, shift or capture can
       load the controller's open phase, and ``u_open_or`` then opens all 268
       clamps onto unpowered outputs, whatever the rail term is.
     - In test mode the clamps follow the rail term alone. The open phase
       reaches ``clamp_open`` only with ``scan_mode`` low (``u_test_inv`` and
       ``u_open_and``).
     - Bench case ``scan_rail_off``, which lets the rail fall in test mode
       entered from SERVING and holds ``pwr_good`` low while random patterns
       are shifted. The test-mode entry of the own off-on four-state run on
       the ECO's final netlist, with the partition outputs forced unknown.
   * - ECO-2
     - Serious
     - A plain two-flop synchronizer sees ``pwr_good`` only at ``clk``
       edges. If it falls while ``clk`` is stopped, the clamps stay open on a
       falling rail, and a high glitch one cycle long opens them for a cycle.
     - The rail term comes from a ``reset_sync`` with ``pwr_good`` as its
       asynchronous clear. It falls at once, with or without ``clk``, and
       rises only after ``pwr_good`` has been high across two ``clk`` edges.
     - Bench cases ``rail_stop`` (``pwr_good`` falls with ``clk`` stopped)
       and ``rail_glitch`` (pulses of ``pwr_good`` one cycle long). Both also
       fail with a plain two-flop synchronizer as the rail term.
   * - ECO-3
     - Serious, also in release 1.0
     - Shift can leave the open phase at 1 and the ``pwr_req`` flop at 0.
       When ``scan_mode`` falls, ``pwr_req`` drops and the clamps stay open
       while the rail falls.
     - The exit protocol (:doc:`integration`, Test). ``rst_n`` is asserted
       with ``clk`` running and ``scan_mode`` still high, which clears the
       open phase and the ``pwr_req`` flop. When ``scan_mode`` then falls,
       the clamps close as ``pwr_req`` falls.
     - Bench case ``scan_exit``, which loads the open phase by a power-up
       in test mode, shifts random patterns, runs the exit sequence and
       checks that ``pwr_req`` falls and no event passes while the rail falls
       to OFF. The state with the ``pwr_req`` flop at 0 can be loaded only
       through the chains, which exist in the final netlist alone. The own
       off-on run on the ECO's final netlist loads it there, leaves by the
       protocol and checks every clamp at the fall of ``pwr_req``, and its
       bad input with ``scan_mode`` lowered first fails.
   * - ECO-4
     - Minor
     - Test mode entered during a power sequence, such as DOWN_WAIT after
       ``pwr_req`` has fallen, raises ``pwr_req`` again while the regulator
       may be cutting the rail. The rail term stays high until ``pwr_good``
       falls, so the clamps can open on a falling rail.
     - No change to the design. The test protocol allows entry only from
       OFF or SERVING.
     - The test protocol in :doc:`integration` (Test), and bench case
       ``scan_entry``, which enters from OFF.
   * - ECO-5
     - Minor
     - Had ``rst_n`` cleared the rail term, the wait before the first shift
       would also depend on the release of ``rst_n``, and a wait counted from
       ``pwr_good`` could start shifting with the clamps shut.
     - ``rst_n`` does not clear the rail term, and the wait of 3 rising
       ``clk`` edges counts from ``pwr_good`` alone.
     - The own scan shift run on the ECO's final views with exactly the
       protocol's wait, and its bad input with a shorter wait, which fails.
   * - ECO-6
     - Minor
     - The two new flops were to join the nearest clock leaf. A gated leaf
       or a ``pclk`` leaf there would not let the rail term rise.
     - They join the ungated ``clk`` leaf of the controller's ``pwr_good``
       synchronizer, found by a query on the database.
     - The ECO's sign-off frozen check of the clock tree, which lists the two
       new sinks, and the own scan shift run.
   * - ECO-7
     - Minor
     - Equivalence in the functional mode holds ``scan_mode`` low, so it
       cannot see the new logic.
     - No change to the design. Sign-off proves the ECO's final netlist
       against the synthesis of the patched RTL, which holds the new logic.
       The run against release 1.0 shows only that functional mode is
       unchanged.
     - Sign-off's equivalence of the ECO's final netlist with the patched
       RTL's synthesis. An equivalence run of the ECO's netlist against
       release 1.0's with ``scan_mode`` tied low.
   * - ECO-8
     - Minor
     - The free sites of the routed top hold fillers, and the new AND alone
       cannot drive the eight chain clamps along the spine.
     - The fillers are removed in a window beside the controller and placed
       again around the new cells. The new AND drives the existing
       ``scan_mode`` buffer branch, which in release 1.0 fed only the chain
       clamps and ``u_open_or/B``, so no buffer is added and none is left
       without loads (runs/015).
     - The ECO's frozen and electrical checks.
   * - ECO-9
     - Minor
     - The plan named only ``scan_en`` for the clamps and ``pwr_req``, while
       the design uses ``scan_mode``.
     - The port table lists ``scan_mode`` with its case value in every mode.
     - The port table of :doc:`interface` (Ports).

Release 1.2 review
------------------

Release 1.2 places groups of spare cells into the free sites of both routed
levels, so that later fixes can be made in metal alone (:doc:`spec`, Spare
cells). The review of the release 1.2 plan found the cases SP-1 to SP-4
below. The stage's figures are those of the spare stages' reports
(:doc:`floorplan`, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 27 28

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - Serious
     - A window chosen by free sites alone can lie under signal wires,
       since fillers have no pins. A spare's M1 pins there have no access,
       and its tie net either rips up the neighbouring net, which adds
       rerouted nets and changes the parasitics of a timed path, or is left
       open or shorted.
     - A window is taken only where free sites hold the whole group and no
       other net's wire or via touches any unit's box on M1 to M3, found
       from the routed shapes. A grid point or anchor without such a window
       moves to the nearest one. The sign-off goal on nets rerouted is the
       tie-net count.
     - The stage's check, which stops on any existing net routed again (0
       at both levels, with 0 router markers). The sign-off goals of each
       level, nets rerouted equal to the 216 and 112 tie nets, and the
       frozen and lvs checks at each level.
   * - SP-2
     - Serious as written, not a fault of the tool
     - The fillers taken out and put back were expected to count as cells
       removed and added, and to fail the frozen placement check. The 1.1
       sign-off showed that none of these counts them (1,775 fillers out
       and 1,738 back, 8 cells added, runs/015).
     - Fillers are physical-only and in no goal. The goals count the spares
       and ties (432 cells added in the partition, 222 at the top), with no
       cell removed or moved.
     - The sign-off goals and the frozen placement check at each level. The
       stage's filler counts, 1,213 out and 169 back in the partition and
       639 out and 81 back at the top, with no start cell moved.
   * - SP-3
     - Minor
     - The plan put the service counters' spares on the south side, while
       the floorplan places the counters at the east end of the spine,
       about 300 um away. No group sat by the partition pin fields, where
       the clamps and clock gates are.
     - The counters share the east-end group (g03) with the merge, event
       buffer and export, and one group sits beside each partition's pin
       field (g06 to g09). Every top anchor is found by a query on cell
       names or on the partition instance's pins.
     - The anchors and group places of the stage's report against the
       floorplan (:doc:`floorplan`, Spare cells), and the stage's check that
       every top spare is in the top's own rows, clear of the partitions.
       The spare map of the top (:doc:`integration`, Release 1.2).
   * - SP-4
     - Minor
     - A DFFASRHQNx1 is no scan flop, so a metal fix that needs a register
       in the partition would add a flop on no chain, which the test rules
       forbid.
     - Every group holds an SDFHx1, the registers' scan flop, with CLK, D,
       SI and SE tied low, so a fix can stitch it into a chain in metal. The
       top's groups by the power controller (g04) and the APB port (g05)
       also hold a DFFASRHQNx1 for fixes to the synchronizers.
     - The stage's report, which lists an SDFHx1 in each of the 27 groups
       and a DFFASRHQNx1 in g04 and g05 of the top alone, and its check that
       every spare input is on a tie net and every output open. The spare
       maps, and the test section of :doc:`spec` (Test).

Every case is covered by the spare stages' checks and by the sign-off of
both 1.2 configurations, which say SIGNOFF PASS with frozen, goals, lvs and,
at the top, levels passing (runs/018 and runs/019). The goals measured 432
and 222 cells added, none removed or moved, and 216 and 112 nets rerouted,
which are the tie nets. The own floorplan check's spare rules and the spare
maps pass on the final views, and each rule fails on its bad input.

Release 1.3 review
------------------

Release 1.3 makes every clamp enable follow the rail request and the rail
term, as a metal-only change of the routed 1.2 top on its spares
(:doc:`spec`, Power and Metal change of release 1.3). The review of the
release 1.3 plan worked through the controller's RTL, the 1.1 patch, the
power and test sections and the runs of releases 1.1 and 1.2, and found the
cases EX-1 to EX-6 below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 27 28

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EX-1
     - Serious
     - The plan listed in the [frozen] table's ``layers`` the layers that
       the change uses. The sign-off command keeps unchanged what [frozen]
       names, so the change's own wires would fail the check.
     - ``layers`` names the layers that must stay unchanged, those above
       the change's highest routing layer with their vias (V7, M8, V8, M9,
       V9, Pad). ``base_layers`` keeps the metal-only rule. The layers that
       the change may use, M2 to M7 with V1 to V6, are stated in the
       specification.
     - The frozen check of ``carbon_lrc_scan_exit`` (runs/021).
   * - EX-2
     - Serious
     - A goal on rerouted nets derived from the RTL patch misses the spares'
       tie nets, whose loads are removed, and the net that loses
       ``u_open_and``'s second input; release 1.2 counted every tie net as
       rerouted.
     - The specification names every net whose connections change in the
       layout, 8 with the second spare, the two tie nets and the output of
       ``u_test_inv`` included, and the goal is that count.
     - The goals of ``carbon_lrc_scan_exit``, and the layout stage's own
       check that exactly these 8 nets changed (runs/021).
   * - EX-3
     - Serious
     - Gating by the request alone leaves an exit with ``clk`` stopped open:
       with SERVING loaded, ``open_q`` at 1 and ``pwr_req_q`` at 0,
       ``scan_mode`` lowered with ``clk`` stopped, the first edge after the
       rail is off sets both flops again and opens 260 clamps onto a rail at
       0 V.
     - The functional enable also takes the rail term:
       ``clamp_open`` = rail term AND ((``open_q`` AND ``pwr_req_q``) OR
       ``scan_mode``). The same term closes the clamps when ``pwr_good``
       falls in SERVING, which the specification now defines.
     - The four-state exit cases on the 1.3 and 1.2 netlists, variants b and
       c, and the ``pwr_good`` fall and pulse cases (runs/021).
   * - EX-4
     - Minor
     - "The clamps close in the same gate delays as ``pwr_req`` falls" holds
       only at zero delay, since the enable passes more gates and the spine's
       buffers than ``pwr_req`` does.
     - The property is stated as a logic implication, no clamp enable high
       while ``pwr_req`` or the rail term is low, and the runs judge unknowns
       at the clamp outputs while the rail model is off or ramping.
     - Proof (1) and the four-state exit cases (runs/021).
   * - EX-5
     - Minor
     - The invariant "``open_q`` implies ``pwr_req_q`` after a functional
       edge" holds on releases 1.1, 1.2 and 1.3 alike, so a proof of it
       cannot be seen to fail.
     - It is replaced by the proof that the 1.3 enable equals the 1.2 one
       under the regulator's contract, which fails with the contract
       dropped.
     - Proof (2) and its run without the contract (runs/021).
   * - EX-6
     - Minor
     - "Before the first sign-off run" is weaker than the 1.2 rule.
     - The nets, their count and the layers are written in the
       specification, and the goals committed, before the layout is judged.
     - The order of the commits in runs/021.

Release 2.0 review
------------------

Release 2.0 adds a 950 MHz grade, the function of release 1.3 built again
from synthesis at both levels with clk at 1,052 ps, in the outline, pins,
macro places, bumps, grids and layers of the 850 MHz grade (:doc:`spec`, Speed
grades). The review of the release 2.0 plan found the cases GR-1 to GR-4
below. The layout trials of both levels are recorded in runs/023 and the
grade's sign-off in runs/024.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 27 28

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - Serious
     - The plan closed the partition's SRAM writes by clocking the SRAMs
       later. A later SRAM clock moves slack from the reads to the writes
       one for one. At the tree stage of release 1.0 the reads had
       +222.7 ps and the writes +4.9 ps, and 1,052 ps takes 124 ps from
       each, so no lag closes both. The lag that closes the writes, about
       88 ps at SS, costs hold buffers on the 700 SRAM inputs that fill
       most of the partition's area room of 183 um2, and it leaves the
       worst register path, the bypass compare chain from
       ``u_lookup.lookup_bypass_score`` to ``u_classify.holds_q``, at
       about -85 ps.
     - The SRAM clock lag may grow by at most 20 ps over release 1.x, which
       the specification derives with its hold cost at FF. The writes and
       the compare chain close by threshold. The specification splits the
       area room between hold buffers, sizing and spares. The grade's
       partition measures a lag of 43.4 ps against 47.9 ps in release 1.x,
       and +65.0 ps on the writes and +55.3 ps on the compare chain.
     - The slack by class and the utilization of the partition of the grade
       after placement and after the tree, in runs/023. The floorplan
       check's utilization band (52% within 2 points) on the grade's final
       partition. The lag itself has no check. Its figures are those of
       the specification.
   * - GR-2
     - Serious
     - The plan took the insertion delay of the port registers' clock off
       the inside budgets, though the constraints count every budget from
       the mean clock arrival at the port registers, where it cancels.
       Every port path therefore loses exactly 124 ps at 1,052 ps, so
       release 1.3's worst ``desc_data`` input, +350.2 ps, still has
       +226.2 ps. A short clock branch for the port registers either fails
       sign-off's port-register spread limit (5% of the period, 52.6 ps)
       or gains nothing, and trial v2 of runs/012 showed that it moves 610
       hold buffers to the next stage.
     - The inside budgets are 582 ps for the descriptor inputs
       (1,052 - 470) and 462 ps for the event outputs (1,052 - 590), less
       the 35 ps of uncertainty and the port registers' distance from the
       mean. The port registers stay on the balanced tree. The
       specification moves each port path of release 1.3 to 1,052 ps.
     - Sign-off's port budgets and clocks check of ``carbon_lrc_950``,
       which reads at most 7.4 ps of spread on the 777 port registers of
       the final top, in any mode and corner.
   * - GR-3
     - Serious
     - Nothing in the plan acted on the partition clock-gate enables. The
       ``busy`` term into ``u_pcg2``'s ENA (+85.9 ps in release 1.2) and
       the rail term through ``clamp_open`` (+39.0 ps in release 1.3)
       would start at about -38 and -85 ps at 1,052 ps. Their launching
       registers are clocked 200 to 275 ps after the gate, behind the
       partition's tree or the top's delay chain, and the RVT gate needs
       49 to 73 ps of enable setup at SS against 32 to 42 ps for the SLVT
       one.
     - The grade's copy of the kit-cell wrappers (``clock_gate``,
       ``clamp_and``, ``clamp_or``) names the SLVT cells, with the same
       functions. The specification gives the enable class its own budget,
       the period less the uncertainty, the launch lag and the gate's
       setup. The final top of the grade measures +207.9 ps on the
       ``busy`` term and +337.8 ps on the rail term, in func at SS.
     - The slack of the enable class in every mode at SS, in runs/023, and
       sign-off's setup check of ``carbon_lrc_950``. The equivalence of the
       grade's final netlists with the synthesis of release 1.3, with no
       input held.
   * - GR-4
     - Minor
     - The constraints bounded ``pwr_good``, ``pwr_req``, ``rst_n`` and
       ``presetn`` by an ``async_bound`` of 1,176 ps, and the own off-on
       and reset benches set a clk of 1.176 ns. At 1,052 ps the assertion
       of ``rst_n`` could reach ``desc_ready`` later than the cycle in which
       DR-4 requires it to fall.
     - The bound is one period of the grade, 1,052 ps, in every mode of the
       grade's top, and the grade's copy of the benches runs clk at
       1.052 ns. The grade's layout stages follow the reset synchronizers'
       clear arcs and time ``rst_n`` and ``presetn`` from the pin to
       ``desc_ready``, ``evt_valid`` and ``apb_pready``, each within one
       period of its clock less the port's budget. The first layout of the
       grade, which did not time these paths, took 932 ps to ``desc_ready``
       against 582 ps. On the final views the own check reads 414.7 ps to
       ``desc_ready`` (limit 582 ps), 323.9 ps to ``evt_valid`` (limit
       462 ps) and 521.5 ps to ``apb_pready`` (limit 6,000 ps).
       :doc:`spec` (Speed grades) derives the limits.
     - The sign-off constraints of both levels of the grade. The
       reset-to-ready section of the grade's constraints, which every layout
       stage of the top reads. The own reset-to-ready check on the final
       views (``make own-950-reset-ready``), seen to fail on its bad input.
       The own four-state runs at 1.052 ns.

The same reset-to-ready check on the final views of release 1.3 finds
``evt_valid`` at 633.1 ps against 586 ps, 47.1 ps late, which stays an open
weakness of release 1.3 (:doc:`integration`, Release 1.3). The 1.4 top's
stages time the same paths, and the check reads 413.9 ps there (runs/028
and 029).

The lag limit of GR-1 has no check of its own. Its figures were measured on
the routed partition of the grade for the specification.

Sign-off of the grade stays open. The partition's run fails the locked
bench's case ``test=idle,then=isolation,rail_fall`` on its final netlist
under the RTL top. This is a limitation of the bench, which takes the
partitions for RTL without chains when the top has none, and the
partition's netlist without chains and the top's own run with the top
netlist pass the case (:doc:`integration`, Release 2.0). The top's levels
check needs the partition's run to say PASS, so the grade's top can say no
more than OPEN.
