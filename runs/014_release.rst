Release 1.0
===========

Release 1.0 is commit 023dc14. A clone of it, with the locked limits copied
in and an empty build folder, ran::

  make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release
  make handoff THREADS=4

With ``--release`` nothing may be open, and ``record`` compares the run's
figures with ``runs/signoff.csv`` from :doc:`013_clean_record`.

::

  SIGNOFF PASS flow_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS carbon_lrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass in func, func_off and shift at SS, TT and FF, ``record``
and ``goals`` included. The own checks on the final views pass: scan shift
of all 12 chains, the off-on and reset four-state runs, idle power, SLVT
share, floorplan targets, flat timing in three modes at SS and FF, and the
clock slew in three modes at three corners. ``signoff/pending`` is empty.

The routed DEFs of both levels are byte for byte those of run 013 and of
the working build of run 012, and every sign-off figure equals run 013's
but the RTL simulation time. The README's figures were checked against
this run's ``report.json`` files and own-check logs, and stand as they are.

``make signoff`` took 4,025 s, with 7.9 GB at most in one process;
``make handoff`` took 15 s.

Hand-off
--------

``make handoff`` wrote 43 files (835 MB) into ``build/handoff``, which
``doc/integration.rst`` describes one by one:

- ``carbon_lrc.odb``, ``.def``, ``.gds``, ``.lef``, ``.v``, ``_pg.v`` and
  ``flow_partition.odb``, ``.def``, ``.gds``, ``.lef``, ``.v``, ``_pg.v``;
- ``carbon_lrc_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``_SS.spef``,
  ``_TT.spef``, ``_FF.spef``, and the same six for ``flow_partition``;
- ``constraints/`` with ``carbon_lrc_func.sdc``, ``_func_off.sdc``,
  ``_shift.sdc``, ``_common.sdc`` and ``flow_partition_func.sdc``,
  ``_func_off.sdc``, ``_shift.sdc``, ``_ports.sdc``;
- ``carbon_lrc.upf``;
- ``scan_chains.txt``, ``carbon_lrc_scan_order.txt``,
  ``flow_partition_scan_order.txt``;
- ``results/off_on.log``, ``results/idle_power.log``,
  ``results/idle_power_idle.tsv``, ``results/idle_power_workload.tsv``;
- ``SHA256SUMS``.

From ``results/``::

  off-on: 2 isolations, 2 releases, 8 events, 268 clamp cells watched
  idle standard-cell power: 1.006 mW, 3.0% of the workload's 33.118 mW (limit 15%)

Open at the release
-------------------

Nothing that the sign-off command or the own checks judge. The known
limits of the figures stay as the README lists them: typical-only SRAM
views, DRC on sampled windows, no LVS deck in the kit, zero-delay power,
three mutants argued equivalent with no tool's proof, and the top's hold
buffers on the descriptor inputs (:doc:`012_clock_slew_hold`).
