Release 1.2
===========

Release 1.2 is commit 814b909. A clone of it, with the locked limits copied
in and an empty build folder, ran::

  make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release
  make handoff THREADS=4

``make signoff`` built both levels of release 1.0, the 1.1 ECO and both
spare stages to GDS, judged the partitions of 1.0 and 1.2 side by side,
then the tops of 1.0, 1.1 and 1.2 side by side, and ran the own checks on
the final views of each release. With ``--release`` nothing may be open,
and ``record`` compares each run's figures with ``runs/signoff.csv``, whose
1.2 rows come from :doc:`018_spares_partition` and :doc:`019_spares_top`.

::

  SIGNOFF PASS flow_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS flow_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS carbon_lrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS carbon_lrc_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS carbon_lrc_spares: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration passes in func, func_off and shift at SS, TT and FF,
with ``record`` included. The 1.2 runs also pass ``frozen`` against their
starts, ``goals`` (432 and 222 cells added, none removed or moved, 216 and
112 nets rerouted), and at the top ``levels`` against the 1.2 partition's
run. The five routed DEFs are byte for byte those of the working build.

The own checks pass on the final views of releases 1.0
(``build/checks/final``), 1.1 (``build/checks/eco_final``) and 1.2
(``build/checks/spares_final``). From release 1.2's::

  2307.3 ns: test mode from OFF, 156 shifts, 268 clamp outputs held at 0 until all opened 2 edges after pwr_good
  4526.2 ns: scan exit by reset_first, clamps shut at 4525.248 ns, pwr_req fell at 4525.248 ns
  off-on: 4 isolations, 4 releases, 151 events, 268 clamp cells watched
  capture: one edge with scan_en low, then 2163 shifts out
  idle standard-cell power: 1.010 mW, 3.0% of the workload's 33.121 mW (limit 15%)
  whole design       98735 cells: SLVT   3863 (3.9%), limit 35%
  flat timing func SS: setup 38.9 ps, hold 19.6 ps, 4 partition copies, propagated clocks
  flat timing func FF: setup 291.2 ps, hold 7.9 ps, 4 partition copies, propagated clocks
  clock slew func SS: clock clk, 20692 pins, worst 61.8 ps at u_part1/clkbuf_sram_branch/A, limit 70 ps
  spares: 216 cells and 216 ties in 18 groups, on VDD and VSS
  spares: 450 of 450 inputs on ties of their own, 0 of 216 outputs connected
  equivalence: build/signoff/flow_partition_spares/layout/final.v equals build/signoff/flow_partition/layout/final.v with none held
  equivalence: build/signoff/carbon_lrc_spares/layout/final.v equals build/signoff/carbon_lrc_eco/layout/final.v with none held

The SLVT check counts the spares and ties among the block's cells (98,735
against 96,785), and none of them is SLVT. The figures of releases 1.0 and
1.1 equal those of :doc:`014_release` and :doc:`016_release_1_1`.

``make signoff`` took 107 minutes (6,416 s), with the two partitions on
five cores each and then the three tops on five cores each.

Hand-off
--------

``make handoff`` took 17 s after the sign-off and wrote 46 files (825 MB)
into ``build/handoff``, as counted by the target: the databases, DEFs,
GDS, abstracts, netlists with and without physical cells, and the timing
views and parasitics of SS, TT and FF of both 1.2 levels; the two spare
maps; the 1.1 constraints (11 files) and UPF; the chain list and both order
files; the off-on and idle-power results of the 1.2 views; and
``SHA256SUMS``. It first checks that the sign-off command's final DEFs are
the routed 1.2 layouts.

Not checked
-----------

The CI command was not run beside this release run. Its timing on the
machine alone is in the README.
