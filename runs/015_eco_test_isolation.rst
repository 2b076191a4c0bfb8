Release 1.1 ECO: test-mode isolation follows the rail
=====================================================

Release 1.0 opened every partition clamp on ``scan_mode`` alone. With the
controller in OFF, ``scan_mode`` raised ``pwr_req`` and opened all 268 clamps
in the same cycle, so the outputs of unpowered partitions reached the
always-on logic while VDD_FT ramped, and a fall of ``pwr_good`` in test mode
left them open. Release 1.1 changes this by a functional ECO on the routed
1.0 top database. The partition, its views and its sign-off are those of
release 1.0, and ``make`` still builds 1.0 from the unchanged RTL and
scripts.

The change
----------

The RTL and test changes are patches in ``eco/``, which ``make eco-sources``
applies to a copy of ``rtl/``, ``tb/``, ``tests/`` and ``upf/``:

- ``rtl.patch``: a ``reset_sync`` (``u_power.u_rail_sync``) on ``clk`` with
  ``pwr_good`` as its asynchronous clear gives the rail term. ``clamp_open``
  becomes (open phase AND NOT ``scan_mode``) OR (``scan_mode`` AND rail
  term), and the chain-output clamps take ``scan_open`` (``scan_mode`` AND
  rail term). The three gates are kept kit cells (``clamp_inv``,
  ``clamp_and``), and ``u_open_or`` keeps its name.
- ``upf.patch``: the chain clamps' isolation signal becomes
  ``u_power/scan_open``.
- ``bench.patch`` and ``bench_held_event.patch``: the isolation cases of
  test mode, and the idle run's held-event phase waiting for ``pwr_good``
  (below).
- ``checks.patch``: the off-on four-state run's test-mode entry from OFF,
  and the scan shift run's protocol wait.

The patched RTL is synthesized with the 1.0 top's settings (``make
synth-eco``, 5,467 cells against 5,438). That netlist is the ECO's
``files.synth`` and the source of its new cells.

The layout stage
----------------

``flow/eco/functional_eco.tcl`` (``make eco-layout``) reads the routed 1.0
database ``build/carbon_lrc/12_eco.odb`` and takes from the patched netlist
every cell that the database lacks, with its register or instance name.
Each connection to the 1.0 design is found by a query:

- The two new flops join ``clknet_leaf_12_clk``, the leaf on the clock pin
  of the controller's ``pwr_good`` synchronizer.
- Their asynchronous clear takes ``net2632``, the output of the only buffer
  on the ``pwr_good`` port, so the port keeps its 1.0 load.
- ``u_open_and`` takes the open phase from the net that fed
  ``u_open_or/A`` (``_03819_``), and ``u_open_or/A`` moves to its output.
- In 1.0 one buffer subtree of ``scan_mode`` (root ``load_slew3842``) fed
  exactly the eight chain clamps and ``u_open_or/B``. It branches off
  ``net560``, which also feeds ``u_req_or/B``. ``u_rail_and`` and
  ``u_test_inv`` take ``net560``, and the subtree's root moves to
  ``u_rail_and``'s output, so the sized 1.0 buffers carry the new enable
  along the spine. No repair buffer is needed and none is left without
  loads.

The new cells are placed in free sites beside the power controller with
every 1.0 cell locked. The fillers of small windows around them are taken
out and placed again (1,775 out, 1,738 back). The touched nets are
destroyed and routed incrementally, and the router leaves 0 markers. The
stage takes 25 s.

=============================================== ======================= ====================
Cell                                            Master                  Location (um)
=============================================== ======================= ====================
``u_power.u_rail_sync.first$_DFF_PN0_``         DFFASRHQNx1_ASAP7_75t_R (168.102, 123.120)
``u_power.u_rail_sync.reset_out_n$_DFF_PN0_``   DFFASRHQNx1_ASAP7_75t_R (168.156, 122.850)
``eco_rail_sync_first_inv``                     INVx1_ASAP7_75t_R       (168.750, 123.390)
``eco_rail_sync_reset_out_n_inv``               INVx1_ASAP7_75t_R       (169.668, 108.000)
``eco_rail_sync_tiehi``                         TIEHIx1_ASAP7_75t_L     (168.912, 123.390)
``u_power.u_test_inv.u_cell``                   INVx2_ASAP7_75t_R       (170.532, 96.660)
``u_power.u_open_and.u_cell``                   AND2x2_ASAP7_75t_R      (170.424, 132.570)
``u_power.u_rail_and.u_cell``                   AND2x2_ASAP7_75t_R      (170.370, 93.150)
=============================================== ======================= ====================

The nets routed again are the four changed 1.0 nets (``_03819_``,
``net560``, ``net2632``, ``clknet_leaf_12_clk``) and the eight new ones
(``eco_rail_and_Y``, ``eco_open_and_Y``, ``eco_test_inv_Y``,
``eco_rail_sync_first_QN``, ``eco_rail_sync_first_inv_Y``,
``eco_rail_sync_reset_out_n_QN``, ``eco_rail_sync_reset_out_n_inv_Y``,
``eco_rail_sync_tiehi_H``).

Goals and the frozen table
--------------------------

The ECO's configuration (``signoff/carbon_lrc_eco.toml``) includes the
top's locked limits and holds the routed 1.0 DEF as its frozen start, with
ports, pins, pin order, outline, placement and clock tree kept. Only the
rail synchronizer's two flops are excepted, as the two new clock sinks. The
fillers need no entry, since the placement check does not count them.

The goals follow from the patch. It adds eight cells (two flops, an
inverter on each QN, a tie cell, the three kept gates). No cell is removed
or moved, because the chain-clamp enable takes over the existing branch.
Eight new nets and four changed ones are routed again. They were not written
before the layout was judged, though. The layout stage's first run (commit
817b87f) printed 8 cells added, 0 moved and 12 nets rerouted, a sign-off run
of the frozen check on that layout followed (916fd5e), and the goals were
committed after both (99d04b7), before the first whole sign-off run. The
whole run measured exactly those counts::

  goals cells_added pass 8 (at most 8)
  goals cells_removed pass 0 (at most 0)
  goals cells_moved pass 0 (at most 0)
  goals nets_rerouted pass 12 (at most 12)
  frozen clock_tree pass 0 changes
  frozen placement pass 0 changes

Sign-off of the ECO
-------------------

A whole run of the ECO's configuration with ``--record``
(``build/eco_so/full1``) passed every check but two, ``coverage`` and
``macros``, which found no file ``clamp_inv.sv``. The patched copy of the
sources was being rebuilt by ``make eco-sources`` in another build while
the run read it. A second run of the function group and ``macros``
(``build/eco_so/fn1``) passed::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  crossings    10 of 10 items passed
  PASS  slack        63 of 63 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  macros       15 of 15 items passed

``equiv`` proves 2,448 registers of the final netlist against the patched
synthesis. ``crossings`` adds one entry, ``pwr_good`` as the asynchronous
clear of the rail synchronizer (2 crossings).

====================================== ==================== ====================
Figure                                 Release 1.0 top      Release 1.1 top
====================================== ==================== ====================
Setup at SS, func                      +85.9 ps             +85.9 ps
Setup at SS, func_off                  +94.0 ps             +93.5 ps
Setup at SS, shift                     +561.9 ps            +536.0 ps
Hold at FF, every mode                 +12.8 ps             +12.8 ps
Hold at SS, every mode                 +33.9 ps             +33.9 ps
Flat setup at SS, func                 +38.9 ps             +38.9 ps
Flat hold at FF, func and shift        +8.1 ps              +7.9 ps
Worst clock-tree pin at SS (own check) 61.8 ps              61.8 ps
Clock pins at TT (sign-off)            36.8 ps              36.8 ps
IR drop VDD_AON, VDD_FT, VSS           0.50, 0.78, 0.94%    0.50, 0.78, 0.94%
Power at SS, workload                  74.44 mW             74.45 mW
Idle power share                       3.0% (1.006 mW)      3.0% (1.009 mW)
Cells at synthesis                     5,438                5,467
Placed cells (no fillers)              11,329               11,337
SLVT share, whole design               4.0%                 4.0%
====================================== ==================== ====================

The shift setup fell because ``net2632`` now also reaches the two new
clears, and its worst path is the ``pwr_good`` bound into
``u_power.u_good_sync.first`` (577.5 to 536.0 ps at SS). The new flops have
21.5 ps of hold at FF and over 713 ps of setup in every mode in the layout
stage's own timing. The flat hold reading of ``u_ingress.write_ptr`` fell to
+7.9 ps at FF, which is the new worst flat endpoint. The partition figures
are unchanged, since the partition is the same layout.

Constraints
-----------

``constraints/eco/`` holds the ECO's three mode files, which source 1.0's.
func is 1.0's, since ``scan_mode`` low gives 1.0's clamp enables. func_off
adds a case 0 on ``u_power.u_rail_and.u_cell/Y``, the second isolation
signal. shift adds a case 1 there, because the test protocol shifts only
after the rail term has risen, and that opens every clamp as ``scan_mode``
did in 1.0. Sign-off's ``sdc``, ``constrained`` and ``exceptions`` pass on
them (24 exceptions, 544 excepted endpoints, against 22 and 532).

Testbench
---------

The design description allows twelve bench runs and 1.0 has twelve, so the
isolation cases run after the idle run (``+test=idle +then=isolation``).
Each can be run alone by its name. The bench may reach only ports, so an
unpowered partition's output is shown by a nonzero one, an event held in a
partition that ``rst_n`` has stopped, which must not reach ``evt_valid``.
Each case was run alone on the 1.0 RTL and on the patched RTL (seed 1):

============== ===================================================================== =========================================
Case           1.0 RTL                                                               Patched RTL
============== ===================================================================== =========================================
scan_entry     BENCH FAIL at 5430.180 ns: an event passed the partition clamps with  every clamp held, the held event out once
               pwr_good high for 0 clk edges
scan_rail_off  BENCH FAIL at 1565.844 ns: ECO-1 rail falls in test mode entered from every clamp held, 4 scan patterns
               SERVING: an event passed the partition clamps
rail_stop      BENCH FAIL at 5250.122 ns: the held event came out 3 times over the   every clamp held, the held event out once
               freeze edges
rail_glitch    BENCH FAIL at 5540.724 ns: an event passed the partition clamps with  every clamp held, the held event out once
               pwr_good high for 0 clk edges
scan_exit      BENCH FAIL at 7459.956 ns: an event passed the partition clamps with  every clamp held, 6 scan patterns
               pwr_good high for 0 clk edges
============== ===================================================================== =========================================

With a plain two-flop synchronizer as the rail term, ``rail_stop`` and
``rail_glitch`` fail too, so they catch that fault and not only 1.0.

The 1.0 idle run's held-event phase raised ``scan_mode`` in OFF and expected
the event within 40 cycles, which is the behaviour that 1.1 removes. It
failed on the patched RTL ("came out 0 times with scan_mode high"). The
ECO's bench waits for ``pwr_good`` before that window, and the run passes.
This is the one change to a 1.0 run, and 1.0's bench in ``tb/`` is
unchanged.

Coverage on the patched RTL is 100% of lines and 99.6% of branches (the
``else`` at ``apb_regs.sv:147``, as in 1.0). Mutants: 29 of 30 and 19 of 20
in control logic. The survivors are the chain-output clamp of partition 1
forced open (``clamp_and.sv:8``), whose input the partition's RTL ties to 0
since its chains are stitched in layout, and ``apb_regs.sv:134``, as in
1.0. The chain clamps are covered instead by the own off-on and scan runs
on the netlist.

The ECO-3 case fails on 1.0 only at its entry. The state it aims at (the
open phase loaded with the ``pwr_req`` flop at 0) can be loaded only through
the chains, which exist in the final netlist alone, so the RTL case covers
the exit sequence and not that loaded state. The own off-on run on the
netlist loads it since :doc:`017_eco_scan_exit`.

Own checks on the ECO's views
-----------------------------

``make own-checks-eco`` runs every own check on the sign-off command's views
of the ECO's top with the unchanged partition, the ECO's constraints and
the patched benches (``build/checks/eco_final``)::

  2307.3 ns: test mode from OFF, 156 shifts, 268 clamp outputs held at 0 until all opened 2 edges after pwr_good
  off-on: 3 isolations, 3 releases, 68 events, 268 clamp cells watched
  capture: one edge with scan_en low, then 2163 shifts out
  reset-x: 5 control outputs known in every cycle after reset
  idle standard-cell power: 1.009 mW, 3.0% of the workload's 33.120 mW (limit 15%)
  whole design       96785 cells: SLVT   3863 (4.0%), limit 35%
  partitions: 2x2, channel 11.448 um (at most 12), spine 56.700 um
  flat timing func SS: setup 38.9 ps, hold 19.6 ps, 4 partition copies, propagated clocks
  flat timing func FF: setup 291.2 ps, hold 7.9 ps, 4 partition copies, propagated clocks
  clock slew func SS: clock clk, 20692 pins, worst 61.8 ps at u_part1/clkbuf_sram_branch/A, limit 70 ps

The scan shift run raises ``scan_mode`` in OFF and shifts exactly 3
``clk`` edges after ``pwr_good``, through all 12 chains. Its bad input, a
shift one edge after ``pwr_good``, fails ("a clamp is shut or its enable
unknown"), and so does the ECO's off-on run on the 1.0 top netlist ("268 of
268 clamps opened before pwr_good was high across 2 edges").

The testbench's two power runs (``+test=power``, and the one with seed 2 and
other regulator delays) were also run outside sign-off in the simulator's
four-state mode on the ECO's final netlists. On the 1.0 netlists they report
an unknown control output after their ``scan_mode`` pulse
(:doc:`012_clock_slew_hold`). On the ECO's, both end with BENCH PASS,
because the pulse no longer opens the clamps onto partitions that were
never reset while the rail is down.

Equivalence with 1.0 in functional mode
---------------------------------------

The ECO's final top netlist was compared with 1.0's, both with ``scan_mode``
and ``scan_en`` held at 0, both clocks and resets, and the partitions and
SRAMs as boxes compared at their pins (``make own-eco-equivalence``). The
result is equivalent. This shows only that functional mode is unchanged
(ECO-7). The new logic is proved by sign-off's ``equiv`` against the patched
synthesis and exercised by the bench cases above. The same comparison with
the open phase cut from ``u_open_or`` fails, as it must.

Not checked
-----------

- The UPF is not judged by the sign-off command, and no tool here reads its
  isolation strategy against the netlist.
- The bench is two-state, so the isolation cases show nonzero outputs, not
  unknown ones. Unknowns are covered only by the own four-state off-on run.
- The chain-output clamps cannot be seen by the bench, since the partition's
  RTL has no chains. The own off-on and scan runs watch them on the netlist.
- The new tie cell drives three pins, where the 1.0 flow gives each tie pin
  a cell of its own.
