Release 2.0: sign-off of the 950 MHz grade in the working build
===============================================================

Whole runs of ``signoff/flow_partition_950.toml`` (with ``--record``) and
``signoff/carbon_lrc_950.toml`` (without) on the layouts of runs/023, at
8 cores each, one after the other, in the working build at commit 17ab306
for the partition and 6bb5b6b for the top. The partition's figures went
into ``runs/signoff.csv`` and were taken out again, since the release run
(runs/025) records both levels from a fresh clone.

Partition
---------

::

    FAIL  gatesim      23 of 24 items passed, 1996 s
            fail final/test=idle,then=isolation,rail_fall: fails from seed1, seed2, seed3, ones:
            BENCH FAIL at 55522.982 ns (cycle 52713): unexpected event: class 2 dupack 2 service 215
            hash bcdefffb elapsed 257947, after: 51463.3 ns: ECO-3 exit sequence after a power-up in
            test mode
    PASS  mutants      2 of 2 items passed, 2027 s
    PASS  ir           2 of 2 items passed, 2038 s
    SIGNOFF FAIL flow_partition_950 (not signed off): 28 passed; failed: gatesim

Every other check passed: setup +52.0 ps (func and func_off at SS), hold
+7.3 ps (FF), shift +5.46 ns, IR drop 0.160% (VDD) and 0.122% (VSS) of the
0.6% budget, utilization 53.35%, 432 cells added and 216 nets rerouted by
the spare stage with nothing of the routed partition moved or removed,
coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20, and the
workload at one descriptor a cycle with 13 cycles of uncontended latency.

The failing case is the locked bench's ECO-3 exit probe, which the
partition's design description runs because the grade's function is that
of release 1.3 (the 850 MHz partition's description runs the 1.0 cases, in
which ``idle`` has no ``then`` phases). The probe powers up in test mode,
then shifts three random scan patterns with the clamps held open by
``scan_mode``. The bench decides whether the view has chains from the
top's chain outputs alone: where they stay 0, it takes every level for RTL
and, after the first pattern, counts events again. In the partition's
sign-off the top is RTL and partition 0 is the routed netlist, whose chains
load random state that leaves through the open clamps as events, and the
bench calls them unexpected. The same case passes on the partition's
synthesized netlist (no chains), and in the top's sign-off run below, whose
top netlist has its chains. The bench is locked for this release, so the
case stays in and stands as a pending row in ``signoff/pending``; the own
four-state runs of both routed levels together cover the partition's
netlist under test mode (``make own-checks-950``).

Top
---

::

    PASS  gatesim      24 of 24 items passed, 2009 s
    PASS  ir           3 of 3 items passed, 2116 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail flow_partition: build/signoff/flow_partition_950/report.json says FAIL
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for carbon_lrc_950: run once with --record, and commit it
    SIGNOFF FAIL carbon_lrc_950 (not signed off): 29 passed; failed: levels, record

Every check of the top's own layout passed: setup +22.6 ps in func and
+22.2 ps in func_off at SS (``evt_ready`` into the event buffer's read
enable), +461.7 ps in shift, hold +15.0 ps at FF, the port registers within
7.4 ps of their mean, clock slew 34.7 ps, IR drop 0.73% (VDD_AON), 0.87%
(VDD_FT) and 1.05% (VSS) of 1.8%, power 83.0 mW at the workload (each
partition at 18.78 mW), 222 cells added and 112 nets rerouted by the spare
stage, coverage 100% and 99.6%, mutants 30 of 30 and 19 of 20, and all 24
gate-level runs, the ECO-3 probe among them. ``levels`` fails because the
partition's run says FAIL, and ``record`` because no row for the top was
written yet. With the partition's case pending, the top can say no more
than OPEN.

Own checks
----------

``make own-checks-950`` on these final views passed every check in 230 s,
and ``make own-checks-950-test`` saw all 29 bad inputs fail with their own
messages in 371 s:

============================== ==========================================================
Check                          Result
============================== ==========================================================
Scan shift                     2 partition chains of 2,161 flops, 12 top chains, capture
Off-on, four states            4 isolations and 4 releases, 268 clamps watched
Unknowns after reset           RTL and netlist, every control output known
Reset to ready                 ``desc_ready`` 414.7 of 582 ps, ``evt_valid`` 323.9 of
                               462 ps, ``apb_pready`` 521.5 of 6,000 ps
Idle power                     3.7% (1.395 of 37.706 mW)
SLVT share                     5.9% (5,978 of 101,416 cells)
Floorplan and scan targets     partition 53.4%, die 332.64 um square, channel 11.448 um
Spare rules and maps           216 spares, 216 ties, 18 groups; 110 spares, 112 ties, 9
                               groups; none in use
Flat timing                    setup +51.7 ps (func, SS), +21.2 ps (func_off, SS); hold
                               +2.5 ps (func and shift, FF)
Clock slew                     60.3 ps at SS, limit 70 ps
Exit order, bench power runs   pass
Equivalence, nothing held      both levels, with the 1.0 partition and 1.3 top syntheses
                               plus the grade's chains
Clamp-enable proof             all 268 enables, on the grade's RTL and final top netlist
Exit cases                     29 of 29
============================== ==========================================================

The flat hold of +2.5 ps is less than the +7.9 ps of the 850 MHz grade and
than the hold margin of 6 ps that the stages keep for it; it is met.

The own reset-to-ready check also ran on the 1.3 top's final views: there
``evt_valid`` falls 633.1 ps after ``rst_n``, 47.1 ps later than the
586 ps that 1,176 ps less the event interface's 590 ps leave. The 850 MHz
grade does not change in this release, so this stays open there.
