Release 2.0: release run from a fresh clone without build/
==========================================================

A clone of commit add9431, with no build folder and the locked
specification files beside it, as CI has them, ran::

    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release \
      SIGNOFF_RECORD="flow_partition_950 carbon_lrc_950"
    make handoff THREADS=4

in /var/cache, while CI (a second clone) shared the machine for its first
12 minutes. ``make signoff`` built every release of both grades from the
RTL in 14 minutes and ended after 5,650 s (94 min) with exit 2. All ten
routed DEFs (the 1.0 partition and its spares, the 1.0, 1.1, 1.2 and 1.3
tops, and both levels of the 950 MHz grade before and after their spare
stages) are byte-identical to those of the working build, so the working
build's runs 023 and 024 judged the same layouts.

850 MHz grade
-------------

::

    SIGNOFF PASS flow_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS carbon_lrc_scan_exit: 31 passed; not applicable: antenna, rebuilt, faults

with ``record`` passing against the rows of release 1.2 and 1.3. The own
checks of release 1.3 passed, among them both proofs and the 29 exit cases.

950 MHz grade
-------------

The sign-off command refused ``--release`` with ``--record`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the grade's runs followed in the same clone, at 8 cores each:

======================================= ======================== ===========================================
Run                                     Verdict                  Note
======================================= ======================== ===========================================
``flow_partition_950`` ``--record``     OPEN, 28 passed          gatesim's ECO-3 probe pending; rows
                                                                 committed (4ae2b8b), the clone pulled them
``carbon_lrc_950`` ``--record``         OPEN, 29 passed          levels open on the partition; rows
                                                                 committed (01bc6ac)
``flow_partition_950`` ``--release``    FAIL, 29 passed          the pending case fails under the release
                                                                 bars; record passes
``carbon_lrc_950`` ``--release``        FAIL, 30 passed          levels only, on the partition's verdict;
                                                                 record passes
======================================= ======================== ===========================================

The pulls between runs brought only these records and documents, so no
stage ran again. The grade's figures equal those of runs/024: partition
setup +52.0 ps, hold +7.3 ps, IR drop 0.16% (VDD); top setup +22.6 ps in
func and +22.2 ps in func_off, +461.7 ps in shift, hold +15.0 ps, power
83.0 mW, IR drop 1.05% (VSS); both at one descriptor a cycle with 13 cycles
of latency, on the 850 MHz grade's dies.

Own checks and hand-off
-----------------------

Inside ``make signoff`` the grade's own checks ran while the top's record
run was writing its folder, so they were run again on the finished views.
``make own-checks-950`` took 207 s and passed every check, with the figures
of runs/024 (idle power 3.7%, SLVT 5.9%, flat setup +21.2 ps and hold
+2.5 ps, clock slew 60.3 ps, reset to ready 414.7, 323.9 and 521.5 ps, the
equivalence of both levels, the clamp-enable proof and 29 of 29 exit
cases). ``make own-checks-950-test`` took 341 s, and all 29 bad inputs
failed as expected.

``make handoff`` then wrote 92 files (1.7 GB) in ``build/handoff``: the 49
of release 1.3, as in runs/022, and 43 of the 950 MHz grade in
``build/handoff/grade_950`` (both levels' databases, DEF, GDS, abstracts,
netlists with and without supplies, Liberty and SPEF at SS, TT and FF,
spare maps, constraints, UPF, chain files, and the off-on and idle
results), with one SHA256SUMS over all of them.

CI
--

``.ci/run`` on another clone of add9431, with an empty HOME, passed in
694 s while the release run's layouts and first sign-off runs shared the
machine. The grade's part alone (``make ci-950``) took 3 min 13 s on a
clean clone.

Not done
--------

- ``make signoff`` cannot give ``--release`` and ``--record`` to the same
  run, so the grade's record runs and release runs are separate and do not
  start from ``make signoff``; the record is now committed, so a later
  ``make signoff SIGNOFF_ARGS=--release`` runs both grades' release runs in
  one go, without ``SIGNOFF_RECORD``.
- ``make signoff-earlier`` was not run in this release.
