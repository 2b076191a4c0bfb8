Releases 1.4 and 2.1: sign-off and own checks in the working build
==================================================================

Whole runs of the sign-off command on the layouts of runs/026, in the
working build at commit 5603e0a (the layouts' inputs are those of commit
f1c3d90, and later commits change documents, records and the design
descriptions' run list): the 1.2 partition and the 950 MHz partition at 6
cores each, side by side, then the 1.4 top at 8 cores and the 2.1 top at 7,
both with ``--record``. A first start of the 1.2 partition's run stopped
at once on missing SRAM views without power groups (``make macro-views``,
which ``make signoff`` makes first, had not run), and was started again
after it. Then ``make own-checks-1-4``, ``make
own-checks-1-4-test`` and ``make own-checks-950``. The build folder was
empty at the start of the session, so every layout was built again first
(``make grade-950-layouts``, ``gds-spares-partition``, ``gds-spares-top``
and ``gds-scan-exit``, 18 minutes at 4 threads).

Verdicts
--------

=========================== ============== ======= =========================================
Configuration               Verdict        Time    Open or failed
=========================== ============== ======= =========================================
``flow_partition_spares``   SIGNOFF PASS   75 min  --
``flow_partition_950``      SIGNOFF OPEN   89 min  gatesim, the pending bench case
``carbon_lrc_1_4``          SIGNOFF PASS   105 min --
``carbon_lrc_950``          SIGNOFF OPEN   114 min levels, through the partition's OPEN
=========================== ============== ======= =========================================

The 1.2 partition's run reads the same figures as its record (record 18 of
18), and the 950 MHz partition's as well. The 950 MHz partition fails only
``final/test=idle,then=isolation,rail_fall`` of gatesim, the case of
``signoff/pending``::

    OPEN  gatesim      23 of 24 items passed, 5182 s
            fail final/test=idle,then=isolation,rail_fall: fails from seed1, seed2, seed3, ones:
            BENCH FAIL at 55522.982 ns (cycle 52713): unexpected event: class 2 dupack 2 service 215

The 1.4 top::

    PASS  frozen       8 of 8 items passed, 186 s
    PASS  slack        63 of 63 items passed, 261 s
    PASS  bench        16 of 16 items passed, 3237 s
    PASS  gatesim      24 of 24 items passed, 4919 s
    PASS  mutants      2 of 2 items passed, 5543 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS carbon_lrc_1_4: 30 passed; not applicable: antenna, rebuilt, faults, record

The 2.1 top::

    PASS  gatesim      24 of 24 items passed, 4764 s
    PASS  mutants      2 of 2 items passed, 6363 s
    PASS  drc          3 of 3 items passed, 6805 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail flow_partition: build/signoff/flow_partition_950/report.json says OPEN [open: listed at the block's level]
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN carbon_lrc_950 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Figures
-------

================================ ============= ============= ============= =============
Figure                           1.3 top       1.4 top       2.0 top       2.1 top
================================ ============= ============= ============= =============
Setup, func at SS                +39.0 ps      +54.9 ps      +22.6 ps      +35.2 ps
Setup, func_off at SS            +93.6 ps      +54.9 ps      +22.2 ps      +34.5 ps
Setup, shift at SS               +538.3 ps     +385.6 ps     +461.7 ps     +490.1 ps
Hold, FF                         +12.8 ps      +14.0 ps      +15.0 ps      +15.1 ps
IR drop, worst net               0.94% (VSS)   1.01% (VSS)   1.05% (VSS)   1.05% (VSS)
Power, workload at SS            74.4 mW       74.4 mW       83.0 mW       82.8 mW
Mutants, all and control         29/30, 19/20  29/30, 19/20  30/30, 19/20  30/30, 19/20
Flat setup / hold                +38.9 / +7.9  +38.9 / +8.1  +21.2 / +2.5  +33.4 / +7.7
Reset to ready, ``evt_valid``    633.1 ps      671.9 ps      323.9 ps      300.9 ps
================================ ============= ============= ============= =============

The 1.3 and 2.0 columns are those of runs/022 and runs/025. The 1.4 top's
worst setup path runs from a counter SRAM's read data into the counters'
sum (``u_counters.sum_q[19]``), and its worst hold is on a scan path
through the DISCARDS counter. Both tops meet the spare goals exactly: 222
cells added, 0 removed, moved or resized, 112 nets rerouted.

Own checks
----------

Release 1.4 (``make own-checks-1-4``): scan shift, off-on, reset, idle
power (3.0%), SLVT share (3.8%), floorplan targets, flat timing in every
mode and corner, clock slew (61.8 ps), the wrong-order exit, the bench's
power runs on the netlists, both spare maps (216 and 110 spares, none
used), equivalence of both levels with no input held, the clamp proof on
the 1.4 RTL and final netlist, and the 29 exit cases all pass. The
reset-to-ready check fails::

    reset to ready: rst_n to desc_ready 684.7 ps, limit 706.0 ps (clk period 1176 less 470), met
    reset to ready: rst_n to evt_valid 671.9 ps, limit 586.0 ps (clk period 1176 less 590), missed
    reset to ready: presetn to apb_pready 438.2 ps, limit 6000.0 ps (pclk period 10000 less 4000), met
    RESET TO READY FAILED: func at SS

The 1.4 layout keeps the 1.3 constraints, whose stages do not follow the
synchronizers' clear arcs, so this path was not timed in the flow. It stays
open.

``make own-checks-1-4-test``: 24 bad inputs fail as they must. The three
that cut ``u_power.u_open_and`` (the wrong-order exit, the equivalence and
the clamp proof) cannot be built::

    bad input: no instance u_power.u_open_and.u_cell

The timing repair of the clock-tree stage rebuilt 78 cones of logic
(``RSZ-9903``), and one of them was the clamp enable: ``u_req_and`` and
``u_open_and`` became a NOR2 of the open phase's and request flop's
inverted outputs, an INVx2 and a NOR2 with the rail term's inverted output,
ahead of ``u_open_or``. The function is proved the same, but the two kept
gates of the specification do not stand in the 1.4 top. The top flow sets
no dont_touch on the kept wrapper cells. The 2.1 top's repair rebuilt no
cone there, and both gates stand.

Release 2.1 (``make own-checks-950``): every own check passes: scan shift, off-on,
reset, idle power (3.4%), SLVT share (5.7%), floorplan targets, flat timing
(setup +33.4 ps, hold +7.7 ps), clock slew (57.5 ps), reset to ready
(394.3, 300.9 and 413.6 ps against 582, 462 and 6,000 ps), the wrong-order
exit, the bench's power runs at 1.052 ns, both spare maps, equivalence of
the partition with the 1.0 synthesis and of the top with the 1.4 synthesis
with no input held, the clamp proof and the 29 exit cases. The grade's flat
hold rose from +2.5 ps in release 2.0 to +7.7 ps, above the stages' 6 ps
margin.

Not run
-------

- No release run from a fresh clone. ``make handoff`` ran after the own
  checks and wrote 92 files, 43 of them in ``build/handoff/grade_950``.
- ``make signoff-earlier``: the 1.0 partition and 1.0 to 1.3 tops were
  last judged in runs/025 on the same routed DEFs.
- ``make own-checks-950-test``: the grade's bad inputs were last run in
  runs/024; only the top's reference synthesis changed.
