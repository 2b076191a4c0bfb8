Both levels from a fresh clone with an empty build folder, figures recorded
===========================================================================

A clone of commit 5c69773, with the locked limits copied in and an empty
build folder, ran::

  make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

The sign-off command refuses ``--record`` together with ``--release``, so
the figures are recorded here and the release run of :doc:`014_release`
compares against them. The layouts are byte for byte those of
:doc:`012_clock_slew_hold`.

::

  SIGNOFF PASS flow_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS carbon_lrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``goals`` now applies at both levels: the partition's die is 20,458 um2
(at most 20,500) and the top's 110,649 um2 (at most 110,700).
``runs/signoff.csv`` is this run's.

Sign-off figures
----------------

============================== ===================== =====================
Figure                         Partition             Top
============================== ===================== =====================
Setup, SS: func                +39.1 ps              +85.9 ps
Setup, SS: func_off            +39.1 ps              +94.0 ps
Setup, SS: shift               +5,386 ps             +561.9 ps
Hold, FF, every mode           +8.1 ps               +12.8 ps
Clock-pin slew, TT             41.1 ps (limit 60)    36.8 ps (limit 60)
Static drop, worst net         VDD 0.149%            VSS 0.940%
Power, workload, SS            16.87 mW              74.44 mW in all
Cells, synthesis               18,801                5,438
Logic cells routed             21,362                11,329
Mutants, all and control       30/30, 19/20          29/30, 19/20
Lines and branches             100%, 100%            100%, 99.6%
============================== ===================== =====================

The top's other nets drop 0.498% (VDD_AON) and 0.779% (VDD_FT), and the
partition's VSS 0.115%.

Own checks on the final views
-----------------------------

===================== ========================================================= =========
Check                 Figure                                                    Verdict
===================== ========================================================= =========
Flat timing func      setup +38.9 ps (SS), hold +8.1 ps (FF), +19.6 ps (SS)     pass
Flat timing func_off  setup +93.0 ps (SS), hold +12.8 ps (FF)                   pass
Flat timing shift     setup +597.9 ps (SS), hold +8.1 ps (FF)                   pass
Clock slew            61.8 ps at SS, 52.4 ps at TT, 50.2 ps at FF (limit 70)    pass
Off-on cycle          2 isolations, 2 releases, 8 events, 268 clamps watched    pass
Reset unknowns        5 control outputs known after reset, RTL and netlist      pass
Scan shift            12 chains, capture with scan_en low, pwr_req held high    pass
Idle power            1.006 of 33.118 mW, 3.0% (limit 15%)                      pass
SLVT share            partition 3.5%, top 7.5%, all 4.0% (limit 35%)            pass
Floorplan targets     partition 52.9%, channel 11.448 um, 332.64 um square      pass
===================== ========================================================= =========

The clock-slew check read 20,690 pins of ``clk`` and 64 of ``pclk`` in func
and shift at each corner, and 1,578 of ``clk`` in func_off, where the
partition gates are shut. Its worst pins are the partitions' SRAM branch
buffer at SS and the ``pclk`` tree's first buffer at TT and FF.

The whole target took 3,533 s after a first attempt had built the layouts
(321 s), 7.7 GB at most in one process.
