Both levels from a fresh clone with an empty build folder
=========================================================

A clone of commit 6c06630 with an empty build folder ran::

  make signoff THREADS=4 SIGNOFF_JOBS=12

It rebuilt both levels from synthesis to GDS, ran the sign-off command whole
on the partition and then on the top, and ran the own checks on the
sign-off command's final views (``CHECK_DATA=final``). The routed DEFs of
both levels are byte for byte those of the working build that
:doc:`009_partition_signoff` and :doc:`010_top_signoff` judged.

::

  SIGNOFF PASS flow_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS carbon_lrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels (18 and 19 figures within 2% of
``runs/signoff.csv``), and every figure equals the earlier runs'. The runs
include the bench of commits ec98a78 and dfcf81b, which the earlier runs did
not have.

Mutants
-------

============== ===================== ===================== ======================
Level          All                   Control               Survivors
============== ===================== ===================== ======================
Partition      30 of 30              19 of 20              1
Top            26 of 30              19 of 20              5
============== ===================== ===================== ======================

The partition's survivor is the ``el_data`` load enable of
``rtl/part_egress.sv:22`` (see :doc:`009_partition_signoff`).

The top's survivors, which by reasoning over the RTL no run of the bench can
show (no tool has proved them equivalent):

- ``rtl/clamp_and.sv:8``, a chain clamp's enable held at 1. The RTL ties the
  partitions' chain outputs low; the chains exist only in the netlist, where
  the own off-on and scan-shift runs watch these clamps.
- ``rtl/clamp_or.sv:8``, the ``scan_mode`` input of the kept OR held at 0.
  ``scan_mode`` is 0 in every functional run; the own scan-shift run on the
  netlist checks that ``pwr_req`` stays high in test mode.
- ``rtl/clock_gate.sv:9``, the clock of a partition's clock gate inverted.
  The partition's registers then sample on the falling edge, half a cycle
  early, on data that changed at the rising edge before, which a zero-delay
  simulation cannot tell from sampling on the next rising edge.
- ``rtl/carbon_lrc.sv:124``, the gating phase held on, which only keeps the
  partitions' clocks running (power).
- ``rtl/apb_regs.sv:134``, control. In the state where an APB request waits
  for the clk side, the value that ``pslverr_q`` keeps when the core is not
  in reset is replaced by 0. ``pslverr_q`` is already 0 in that state, since
  every path into it passes through the idle state after the error flag was
  cleared. Two directed cases of the ``resets`` run (commit ec98a78) catch
  the other readings of this fault in the simulator: the access left hanging,
  or ended without ``pslverr`` when ``rst_n`` meets it.

Own checks on the final views
-----------------------------

The own checks read each level's netlist and parasitics as the sign-off
command wrote them:

===================== ======================================================= =========
Check                 Figure                                                  Verdict
===================== ======================================================= =========
Flat timing func      setup +50.5 ps (SS), hold +8.3 ps (FF), +21.1 ps (SS)   pass
Flat timing func_off  setup +83.9 ps (SS), hold +8.3 ps (FF)                  pass
Flat timing shift     setup +465.7 ps (SS), hold +8.3 ps (FF)                 pass
Off-on cycle          2 isolations, 2 releases, 8 events, 268 clamps watched  pass
Reset unknowns        5 control outputs known after reset, RTL and netlist    pass
Scan shift            12 chains, capture with scan_en low, pwr_req held high  pass
Idle power            1.063 of 33.403 mW, 3.2% (limit 15%)                    pass
SLVT share            partition 4.7%, top 6.9%, all 5.0% (limit 35%)          pass
Floorplan targets     partition 53.1%, channel 11.448 um, 332.64 um square    pass
Clock slew            not measured: no constraint sets a clock-path limit     --
===================== ======================================================= =========

The whole target took 3,963 s, 7.6 GB at most in one process.
