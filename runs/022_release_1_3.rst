Release 1.3
===========

Release 1.3 is commit bb67aaa. A clone of it, with the locked limits copied
in and an empty build folder, ran::

  make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release
  make handoff THREADS=4

``make signoff`` built both levels of release 1.0, the 1.1 ECO, both spare
stages and the 1.3 metal change to GDS, judged the 1.2 partition, then the
1.3 top, and ran the own checks of release 1.3 on their final views. With
``--release`` nothing may be open, and ``record`` compares each run's
figures with ``runs/signoff.csv``, whose 1.3 rows come from
:doc:`021_scan_exit_metal`::

  SIGNOFF PASS flow_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS carbon_lrc_scan_exit: 31 passed; not applicable: antenna, rebuilt, faults

Both pass in func, func_off and shift at SS, TT and FF, with ``record``
included. The 1.3 top also passes ``frozen`` against the 1.2 top (13 of 13:
ports, pins, pin order, outline, placement, clock tree, base layers, and V7,
M8, V8, M9, V9 and Pad), ``goals`` (0 cells added, removed, moved and
resized, 8 nets rerouted) and ``levels`` against the 1.2 partition's run of
this release. The six routed DEFs (the 1.0 partition and top, the 1.1 ECO,
both spare stages and the metal change) are byte for byte those of the
working build.

The earlier configurations are judged by ``make signoff-earlier``, which
this run did not call: the partition of release 1.0 and the tops of
releases 1.0 and 1.1 passed in :doc:`016_release_1_1` and the top of 1.2 in
:doc:`020_release_1_2`, on the same routed DEFs.

The own checks of release 1.3 pass on the final views
(``build/checks/scan_exit_final``, with the exit cases in
``build/checks/exit_cases``)::

  2307.3 ns: test mode from OFF, 156 shifts, 268 clamp outputs held at 0 until all opened 2 edges after pwr_good
  4526.2 ns: scan exit by reset_first, clamps shut at 4525.248 ns, pwr_req fell at 4525.248 ns
  4526.2 ns: scan exit by mode_first, clamps shut at 4471.152 ns, pwr_req fell at 4471.152 ns
  idle standard-cell power: 1.010 mW, 3.0% of the workload's 33.121 mW (limit 15%)
  whole design       98735 cells: SLVT   3863 (3.9%), limit 35%
  flat timing func SS: setup 38.9 ps, hold 19.6 ps, 4 partition copies, propagated clocks
  flat timing func FF: setup 291.2 ps, hold 7.9 ps, 4 partition copies, propagated clocks
  clock slew func SS: clock clk, 20692 pins, worst 61.8 ps at u_part1/clkbuf_sram_branch/A, limit 70 ps
  spares: 2 used (spare_g04_and2_1, spare_g04_inv_1), 3 of 3 inputs on live nets, 2 loaded outputs, 2 of 2 ties open
  spare map: 110 spares (2 used) and 112 ties in 9 groups
  bench power passed: build/checks/scan_exit_final/bench/power.log
  bench power passed: build/checks/scan_exit_final/bench/power-seed2.log
  SCAN EXIT EQUIVALENCE passed: build/checks/scan_exit_final/equiv/top.log
  CLAMP ENABLE PROVED: all 268 clamp enables are low whenever pwr_req or the rail term is low
  CLAMP CONTRACT PROVED: clamp_open of release 1.3 equals that of release 1.2 under the regulator's contract (abc pdr)
  EXIT CASES PASSED: all 29 cases pass

The scan exit in the wrong order (``mode_first``), an expected failure on
releases 1.1 and 1.2, now shuts the clamps at the same instant as
``pwr_req`` falls.

``make signoff`` took 96 minutes (5,748 s): the 1.2 partition on eight
cores, then the 1.3 top on eight cores, then the own checks.

Hand-off
--------

``make handoff`` wrote 49 files (825 MB) into ``build/handoff``, as counted
by the target: the databases, DEFs, GDS, abstracts, netlists with and
without physical cells, and the timing views and parasitics of SS, TT and
FF of the 1.2 partition and the 1.3 top; the two spare maps, the top's with
its two spares marked ``used``; the constraints of releases 1.0, 1.1 and
1.3 (14 files) and the 1.3 UPF; the chain list and both order files; the
off-on and idle-power results of the 1.3 views; and ``SHA256SUMS``. It
first checks that the sign-off command's final DEFs are the routed 1.2
partition and 1.3 top.

Not checked
-----------

The CI command was not run beside this release run. The testbench's power
runs of the 1.3 bench fail on the 1.2 netlists, as the bench now expects
the rail-loss behaviour (``make bench-power-release-1-2``, informational);
with the 1.1 bench they pass there.
