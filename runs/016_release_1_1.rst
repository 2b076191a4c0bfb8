Release 1.1
===========

Release 1.1 is commit 1691e1d. A clone of it, with the locked limits copied
in and an empty build folder, ran::

  make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release
  make handoff THREADS=4

``make signoff`` built the partition, the 1.0 top and the ECO to GDS, judged
the partition, then the 1.0 top and the ECO's top side by side, and ran the
own checks on the final views of 1.0 and of the ECO. With ``--release``
nothing may be open, and ``record`` compares each run's figures with
``runs/signoff.csv``, whose ECO rows come from :doc:`015_eco_test_isolation`.

::

  SIGNOFF PASS flow_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS carbon_lrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS carbon_lrc_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every level passes in func, func_off and shift at SS, TT and FF, with
``record`` and ``goals`` included. The ECO's run also passes ``frozen``
against the 1.0 DEF and ``levels`` against the partition's run, and its
goals read 8 cells added, 0 removed, 0 moved and 12 nets routed again.

The routed DEFs are byte for byte those of the working build: the
partition's and the 1.0 top's equal release 1.0's (:doc:`014_release`), and
the ECO's equals that of :doc:`015_eco_test_isolation`.

The own checks pass on the final views of release 1.0 (``build/checks/final``)
and of the ECO (``build/checks/eco_final``). From the ECO's::

  2307.3 ns: test mode from OFF, 156 shifts, 268 clamp outputs held at 0 until all opened 2 edges after pwr_good
  off-on: 3 isolations, 3 releases, 68 events, 268 clamp cells watched
  capture: one edge with scan_en low, then 2163 shifts out
  idle standard-cell power: 1.009 mW, 3.0% of the workload's 33.120 mW (limit 15%)
  whole design       96785 cells: SLVT   3863 (4.0%), limit 35%
  flat timing func SS: setup 38.9 ps, hold 19.6 ps, 4 partition copies, propagated clocks
  flat timing func FF: setup 291.2 ps, hold 7.9 ps, 4 partition copies, propagated clocks
  clock slew func SS: clock clk, 20692 pins, worst 61.8 ps at u_part1/clkbuf_sram_branch/A, limit 70 ps
  equivalence: build/signoff/carbon_lrc_eco/layout/final.v equals build/signoff/carbon_lrc/layout/final.v with scan_mode=0 scan_en=0 held

The figures equal those of :doc:`015_eco_test_isolation` and, for the
partition and the 1.0 top, those of :doc:`014_release`.

``make signoff`` took 80 minutes (4,804 s), with the two tops judged side
by side on seven cores each. A clean clone of the same commit ran the
CI command (``.ci/run``, with an empty HOME) beside it and passed in 21.9
minutes, above the 20-minute aim because the two shared the machine. The
ECO's testbench on the patched RTL adds about eight minutes to CI, most of
it the simulator's compile.

Hand-off
--------

``make handoff`` took 15 s and wrote 44 files (824 MB) into
``build/handoff``, which ``doc/integration.rst`` describes. The top's
database, DEF, GDS, abstract, netlists, timing views and parasitics are the
ECO's, written by the 1.0 view scripts from its routed database. The
partition's files and the scan chain lists are release 1.0's.
``constraints/eco/`` holds the 1.1 mode files beside the 1.0 files that
they source, and ``carbon_lrc.upf`` is the patched copy, whose isolation
signals are ``u_power/clamp_open`` and ``u_power/scan_open``. The results
are those of the ECO's own checks::

  2307.3 ns: test mode from OFF, 156 shifts, 268 clamp outputs held at 0 until all opened 2 edges after pwr_good
  idle standard-cell power: 1.009 mW, 3.0% of the workload's 33.120 mW (limit 15%)

Open at the release
-------------------

Nothing that the sign-off command or the own checks judge. The limits of
the figures stay as the README lists them: typical-only SRAM views, DRC on
sampled windows, no LVS deck in the kit, zero-delay power, three mutants
argued equivalent with no tool's proof, the top's hold buffers on the
descriptor inputs (:doc:`012_clock_slew_hold`), a UPF that no tool here
reads, and isolation cases in a two-state bench
(:doc:`015_eco_test_isolation`).
