Release 1.3: the clamps follow the rail request and the rail term
==================================================================

Release 1.3 changes the routed 1.2 top in metal alone, so that every
functional clamp enable is the rail term AND ((open phase AND ``pwr_req``
flop) OR ``scan_mode``). It closes the scan-exit hazard of runs/017 and the
two openings that the review of the plan added (:doc:`../doc/design_review`,
EX-3): the exit with ``clk`` stopped until the rail is off, and a fall of
``pwr_good`` in CLEAR, SERVING or DRAIN. The partition is that of release
1.2 (runs/018).

Order of the work
-----------------

The RTL patch (``eco/scan_exit/rtl.patch``) came first, with its synthesis,
and then the layout stage's trial runs on the 1.2 top. Commit f2688b7 then
held, together, the stage, the constraints, the configuration
``signoff/carbon_lrc_scan_exit.toml`` with its goals (no cell added,
removed, moved or resized, 8 nets rerouted) and the specification's table
of the two spares, the 8 nets and the layers. The first sign-off run, of the
logic, layout, timing and deck checks alone, started a minute after that
commit. Commit 643444f later corrected the specification's layer list from
"M1 to M7" to "M2 to M7 with V1 to V6", since the change draws nothing on
M1; the goals and the [frozen] layers did not change, and the routed DEF is
byte-identical.

The stage
---------

``flow/scan_exit/metal_eco.tcl`` (``make scan-exit-layout``) reads
``build/carbon_lrc_spares/1_spares.odb`` and finds everything by query:

- the group beside the power controller, as the group of the 1.2 spare map
  whose spares centre nearest the mean place of the ``u_power.*`` cells
  (g04, 6.36 um away), its AND2x2 and the INVx2 nearest to it;
- the open phase as ``u_open_and``'s first input, traced back through one
  inverter to the QN of ``u_power.open_q``, the request flop's QN, and the
  rail term as ``u_rail_and``'s first input, traced back to the QN of the
  rail synchronizer's output flop;
- ``u_test_inv``'s output on ``u_open_and``'s second input with no other
  load, and each spare's tie net holding its own tie alone.

It stops if any name differs from the specification's table. It lifts the
dont_touch of the two spares, ``u_open_and`` and the nets for the edit
alone, rewires, removes the wires of the touched nets, and routes them with
every other wire loaded. It then stops on a cell added, removed, moved or
resized (fillers included), on any net other than the 8 whose pins or wire
changed, on a router marker, on a wire outside M2 to M7 or a via outside V1
to V6, and on a loaded net left without a wire.

The first trial took the AND2 alone, as the plan has it, with its second
input on the request flop's true output. That output exists only at an
INVxp33 beside the ``pwr_req`` port, 37 um south of the controller, and the
branch to the AND2 put 6 fF on it::

    2  6.01  272.93  139.80  732.54 ^ _05930_/Y (INVxp33_ASAP7_75t_R)
    1  1.77   29.19   79.55  812.09 ^ spare_g04_and2_1/Y (AND2x2_ASAP7_75t_R)
    ...
    -158.59   slack (VIOLATED)

The path ends at the clock-gate enable of partition 2 through a clamp and
the gate's enable logic. No cell may be resized in a metal change, so the
second trial takes the group's INVx2 on the request flop's QN, next to the
flop, and feeds its output to the AND2. That path then has +44.6 ps.

The router follows the guides of global routing only in part. The guides of
the changed nets lie on M2 to M4, but around the controller those layers
are full, and the router took M5 to M7 for parts of three nets. Giving the
router M2 to M4 alone made it route every net of the top again (3,249
markers left), so it keeps the top's full range, and the stage's own layer
check holds the result to M2 to M7. The specification states these layers.

The stage takes 2 min 30 s on 4 threads::

    nets changed: 8, wire 103.66 um, router markers 0
      _03819_                          21.10 um (M2 0.04, M3 0.32, M4 1.13, M5 12.55, M6 7.06, ...)
      _02442_                          28.06 um (M2 1.21, ..., M6 5.52, M7 18.43, ...)
      eco_req_inv_Y                     2.32 um (M2 2.16, M3 0.16, 2 V1, 2 V2)
      eco_req_and_Y                    11.58 um (M2 0.94, M3 4.16, M4 3.14, M5 0.07, M6 3.26, ...)
      eco_rail_sync_reset_out_n_inv_Y  40.61 um (M2 1.15, M3 39.31, M4 0.14, ...)
      eco_test_inv_Y                    0.00 um (no wire); pins u_power.u_test_inv.u_cell/Y
      spare_g04_and2_1_lo               0.00 um (no wire); pins spare_g04_and2_1_tielo/L
      spare_g04_inv_1_lo                0.00 um (no wire); pins spare_g04_inv_1_tielo/L
    cells added 0, removed 0, moved or resized 0 of 661886, fillers included

The new wire is 103.66 um, and the top's wire grows by 11.3 um in all, since
the touched nets lose their old wires.

Timing of the stage against sign-off
------------------------------------

The stage's reading of the 1.2 top was 83.74 ps in func at first, as in the
1.2 stage (runs/019), against 86.7 ps in the 1.1 stage. Both databases read
alike under one procedure, so the spares were not the cause. The 1.2 stage
read its mode constraints before extraction and the 1.1 stage again after
it. The port budgets take their reference arrival at the clock pins when
the constraints are read, so every input-port path moved by 4.35 ps with the
order. Read after extraction, both databases give 86.65 ps in func and
345.68 ps on the worst descriptor input; read before, both give 83.74 and
341.33 ps. The stage now reads the modes again after each extraction, and
its reading of 1.2 is 86.65 ps (sign-off: 85.87 ps).

Proofs
------

``make proofs`` (formal/):

- Proof (1), every one of the 268 clamp enables low whenever ``pwr_req`` or
  the rail term is low, with every flop cut, so in any state and input:
  proved on the 1.3 RTL and on the 1.3 top netlist. It fails on the 1.1 RTL
  and on the 1.2 netlist with open phase 1, request flop 0, ``scan_mode`` 0
  and the rail term 0.
- Proof (2), the 1.3 clamp enable equal to the 1.2 one on the controller
  with ``scan_mode`` low under the regulator's contract (``pwr_good`` rises
  only while ``pwr_req`` is high, falls only after it is low): proved by
  property-directed reachability, which finds an inductive invariant. A
  plain k-induction to depth 20 did not close (a counterexample from an
  unreachable state), and it is not the proof of record. A reachability
  run shows that the clamps do open under the same assumptions.
- Proof (2) fails with the contract dropped, and with either of its rules
  dropped. The first difference is in CLEAR, not SERVING, because SERVING
  comes only after the 256-cycle clear: with the contract dropped,
  ``pwr_good`` pulses in OFF with ``pwr_req`` low and the controller climbs
  to CLEAR on a rail that is down, where 1.2 opens the clamps and 1.3 does
  not.

Four-state exit cases
---------------------

``make exit-cases`` runs 29 cases on the final netlists with the partition
outputs unknown while the rail model is off or ramping, and judges each by
no unknown through a clamp and no clamp output nonzero while ``pwr_req`` or
the rail term is low. The controller's 14 flops are loaded through chain 8
after a normal power-up and a test-mode entry from SERVING.

============================================== ================= =========
Cases                                          Release 1.2       1.3
============================================== ================= =========
exit-serving-10 and exit-down-wait-10, a b c   fail at the fall  pass
                                               of ``scan_mode``
exit-serving-00-b                              fail at the first pass
                                               edge after clk
                                               restarts
the other 17 exit cases                        pass              pass
good-fall, clk running and stopped             fail, rail down   pass
good-pulse, half, one and two periods          fail, rail dipped pass
============================================== ================= =========

(load OF: open phase O, request flop F; a: clk running; b: clk stopped until
the rail is off, restarted before ``rst_n``; c: restarted after it.) The 12
failures on 1.2 are the ones listed from the logic before the run, and
every one is the same clamp of 260, ``u_clamp0.gen_bit[0]``, passing an
unknown. ``own-test-eco-scan-exit``, the wrong-order exit of the off-on run,
fails on 1.1 and 1.2 and passes on 1.3 as ``own-scan-exit-exit-order``.

Testbench
---------

The bench's power run checked that a fall of ``pwr_good`` in SERVING is
shown in STATUS and changes nothing else, which release 1.3 changes on
purpose. The phase now checks the interface's rail loss: no event or credit
crosses the clamps while ``pwr_good`` is low, STATUS shows it, and after
``rst_n`` and a new POWER_UP the design serves checked traffic. A
``rail_fall`` case holds an event at every clamp while the rail falls with
``clk`` stopped. Both fail on the 1.1 RTL and pass on the 1.3 RTL; the
sign-off bench check passes all 16 items. A bench case of the wrong-order
exit from open phase 1 and request flop 0 was written and dropped: that
state is reached only through the chains, and the bench may not reach
inside the design, so only the netlist cases and proof (1) cover it.

Sign-off
--------

``signoff run --record signoff/carbon_lrc_scan_exit.toml``, after a whole
run of the 1.2 partition on the same GDS (SIGNOFF PASS, 30 checks), with
the machine otherwise idle::

    PASS  rtl          6 of 6 items passed, 84 s
    PASS  frozen       13 of 13 items passed, 111 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  slack        63 of 63 items passed, 1295 s
    PASS  gatesim      24 of 24 items passed, 2049 s
    PASS  ir           3 of 3 items passed, 2074 s
    PASS  mutants      2 of 2 items passed, 2426 s
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS carbon_lrc_scan_exit: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check kept ports, pins, pin order, outline, placement, clock tree
and base layers, and the layers V7, M8, V8, M9, V9 and Pad, with no change
and no exception. The goals measured 0 cells added, removed, moved and
resized and 8 nets rerouted, the specification's count. The equivalence
check compared the final netlist with the 1.3 synthesis, and the rtl check
with the patched RTL. An earlier run of the logic, layout, timing and deck
checks alone, on the same layout, passed all of them but levels, which
found no run of the partition on its rebuilt GDS, and goals, which found no
bench figures in a run without the bench.

========================================== ================= =================
Figure (sign-off)                          Release 1.2       Release 1.3
========================================== ================= =================
Setup at SS, func                          +85.87 ps         +39.01 ps
Setup at SS, func_off                      +93.02 ps         +93.58 ps
Setup at SS, shift                         +536.0 ps         +538.3 ps
Hold at FF, every mode                     +12.84 ps         +12.84 ps
IR drop VDD_AON, VDD_FT, VSS               0.50, 0.78, 0.94% 0.50, 0.78, 0.94%
Power at SS, workload, block               74.448 mW         74.448 mW
Wire length, top                           204,241 um        204,252 um
Cells placed at the top, logic cells       11,559, 5,461     11,559, 5,462
Mutants, all and control                   29/30, 19/20      29/30, 19/20
Coverage, lines and branches               100%, 99.6%       100%, 99.6%
========================================== ================= =================

The worst path of func is now the rail term's, from
``u_power.u_rail_sync.reset_out_n`` through ``u_open_and``, ``u_open_or``,
the clamp of ``busy`` and the clock-gate enable logic to ``u_pcg2/ENA``, at
+39.0 ps. Its 40.6 um of M3 on an INVx1 are the rail term's wire of release
1.1, now with a second load. The stage timed the new paths on its own
extraction:

================================================ ============== ==============
Path (func, stage's extraction)                  Setup, SS      Hold, FF
================================================ ============== ==============
Open phase through ``spare_g04_and2_1``          +94.1 ps       +141.2 ps
Request flop through ``spare_g04_inv_1``         +44.6 ps       +159.2 ps
Rail term through ``u_open_and/B``               +37.6 ps       +156.8 ps
Open phase through ``u_open_and/A``, release 1.2 +132.5 ps      +124.3 ps
================================================ ============== ==============

In func_off and shift these paths are not timed, since the case values on
``u_open_or/Y`` (0 in func_off) and ``u_rail_and/Y`` (1 in shift) hold the
enable, each rechecked against the new term in ``constraints/scan_exit/``.

Own checks
----------

``make own-checks-scan-exit`` on the final views (3 min 55 s): scan shift of
all 12 chains, off-on with the test-mode entry and the protocol's exit,
reset-X, idle power 3.0% (1.010 of 33.121 mW), SLVT 3.9%, floorplan with the
two spares in use, flat timing (setup +38.9 ps in func at SS, hold +7.9 ps
at FF), clock slew (61.8 ps at SS), the wrong-order exit (clamps shut at
the instant ``pwr_req`` falls), the testbench's two power runs on the
netlists in four states, the top's spare map (110 spares, 2 used, 112
ties, 9 groups), equivalence of the final top with the 1.3 synthesis and the
1.0 chains with no input held, both proofs on the final netlists and the 29
exit cases: all pass. Every bad input of ``make own-checks-scan-exit-test``
fails with its own message.

Not run or weak
---------------

- The equivalence of the final top with nothing held needs the chains in
  its reference, since synthesis has none. The reference is the 1.3
  synthesis with the chains of the 1.0 chain report added by
  ``scripts/scan_reference.py``, so a fault shared by that report and the
  layout would pass it. The scan-shift run checks the same order.
- The exit cases keep the partitions' flops and memories through an off or
  a dip and make only their outputs unknown, so the reopening of the clamps
  two edges after a dip passes pre-dip values and is not judged. They load
  no CLEAR or DRAIN state and have no fall of ``pwr_good`` in CLEAR or DRAIN,
  and they run at zero delay.
- In the testbench the functional clamps are seen only through events and
  credits at the ports. Nothing tests the reopening after ``pwr_good``
  rises again without ``rst_n``.
- The router left the guides on M2 to M4 for M5 to M7 around the
  controller, so the change takes six metal and six via layers, not the four
  and three that the plan expected.
