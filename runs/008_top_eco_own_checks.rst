Top ECO for the flat hold reading, and the own checks on the routed layouts
==========================================================================

Flat hold
---------

The flat-timing check (``make own-flat-timing CHECK_DATA=routed``) links both
levels' routed netlists, reads each partition copy's parasitics, and times the
whole chip with the top's constraints. On the layouts of commit efc5394 it
read, at FF in func and in shift::

  flat timing func FF: setup 297.0 ps, hold -2.4 ps, 4 partition copies, propagated clocks
  u_ingress.entry0[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  251.73  249.29   -2.44 (VIOLATED)

  Startpoint: desc_data[212] (input port clocked by clk)
                        194.77  194.77   clock network delay (propagated)
                          0.00  194.77 v input external delay

Eight descriptor inputs missed, by 0.2 to 2.4 ps; the top alone read +11.1 ps
of hold on the same layout. The port budgets count from the mean clock
arrival at the registers (the budget helper of the constraints). The top
alone leaves the partitions' registers out of that mean, since they sit
inside the partition views; flat, the mean takes in the 17,288 partition
registers and falls 13.5 ps earlier at FF. Every input on clk then launches
13.5 ps earlier against the same capture at the descriptor registers.

The top's ECO stage (``flow/top/eco.tcl``) now repairs hold with the inputs on
clk 14 ps earlier than the constraints say, and reports on the constraints as
written. From its log and report, commit f6fc4cf::

  mode func: 347 inputs on clk, worst hold 13.2 ps as written, -1.5 ps for the repair
  mode func_off: 347 inputs on clk, worst hold 11.8 ps as written, -2.1 ps for the repair
  mode shift: 358 inputs on clk, worst hold 13.2 ps as written, -1.5 ps for the repair
  [INFO RSZ-0046] Found 228 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 731 hold buffers.
  router markers after the repair: 0
  mode func: setup WNS 76.0 ps, TNS 0.0 ps (slow); hold WNS 13.3 ps, TNS 0.0 ps (fast)
  mode func_off: setup WNS 76.0 ps, TNS 0.0 ps (slow); hold WNS 13.6 ps, TNS 0.0 ps (fast)
  mode shift: setup WNS 551.1 ps, TNS 0.0 ps (slow); hold WNS 13.3 ps, TNS 0.0 ps (fast)

These are the flow's own figures (its extraction, slow corner for setup and
fast for hold); sign-off's figures for the same layout are in the top's
sign-off record.

Own checks on the routed layouts
--------------------------------

``make own-checks CHECK_DATA=routed`` on the layouts of commit f6fc4cf, with
the off-on bench of commit ee594b8, each level's netlist and parasitics from
the project's extraction:

===================== ====================================================== =========
Check                 Figure                                                 Verdict
===================== ====================================================== =========
Flat timing func      setup +34.4 ps (SS), hold +9.7 ps (FF)                 pass
Flat timing func_off  setup +75.2 ps (SS), hold +13.1 ps (FF)                pass
Flat timing shift     setup +580.0 ps (SS), hold +9.7 ps (FF)                pass
Off-on cycle          2 isolations, 2 releases, 8 events, 268 clamps watched pass
Reset unknowns        5 control outputs known after reset, RTL and netlist   pass
Scan shift            12 chains with capture (8 x 2,161, 793, 794, 793, 50)  pass
Idle power            1.073 of 33.762 mW, 3.2% (limit 15%)                   pass
SLVT share            partition 4.7%, top 6.6%, all 4.9% (limit 35%)         pass
Floorplan targets     partition 53.1%, channel 11.448 um, 332.64 um square   pass
Clock slew            not measured: no constraint sets a clock-path limit    --
===================== ====================================================== =========

The off-on run first failed on this layout: after the first power-up the
power state never reached 4, and every clamp output read unknown from
710 ns. The chain clamps open only in test mode since commit 2121cc8, so they
stayed shut, and the bench took any shut clamp for VDD_FT off, kept the
partitions' outputs unknown, and the unknowns reached the power controller.
The bench now decides on the 252 data clamps and watches all 268. With one
data clamp's enable tied open (``make own-test-off-on``) it still fails::

  OFF-ON FAIL: clamp u_clamp0.gen_bit[1].u_and.u_cell unknown in 13410 of 13721 samples, from 208.2 to 16342.9 ns

Rebuilt from a fresh clone with an empty build folder
-----------------------------------------------------

A clone of commit f6fc4cf with an empty build folder ran
``make gds-partition views-partition macro-views gds-top THREADS=4`` in
221 s (2.9 GB at most). Its routed DEFs of both levels and the partition's
timing views are byte for byte those of the working build.
