Releases 1.4 and 2.1: kept cells, reset to ready, and a release run from a clean clone
======================================================================================

The faults
----------

Two faults of the 1.4 top of runs/026, both found by the own checks of
runs/027 on its final views:

- ``evt_valid`` fell 671.9 ps after ``rst_n`` (limit 586 ps) and
  ``desc_ready`` 684.7 ps (limit 706 ps), later than in release 1.3
  (633.1 and 629.6 ps). The 1.4 top was laid out with the constraints and
  settings of release 1.3, whose stages do not follow the synchronizers'
  clear arcs, so no stage bounded these paths, and the new layout's
  buffering of ``rst_n`` went unchecked.
- The timing repair of the clock-tree stage rebuilt 78 cones of logic
  (``RSZ-9903``), among them the clamp enable: ``u_power.u_req_and`` and
  ``u_power.u_open_and`` became a NOR2, an INVx2 and a NOR2 on the flops'
  inverted outputs. The function was proved the same, but the
  specification's kept gates did not stand, and the three bad inputs of
  ``make own-checks-1-4-test`` that cut ``u_open_and`` could not be built.
  Neither grade's top flow marked the kept cells dont_touch.

The mend (commits 6469f79 and 2c23bc5)
--------------------------------------

- ``flow/top/floorplan.tcl`` marks dont_touch every cell that matches a
  pattern of ``kept_cells`` in the settings, and each pattern must find a
  cell. The mark is saved in the database and holds in every later stage.
  Both grades' top settings list ``u_clamp*.u_and.u_cell`` (the 268 clamps)
  and ``u_power.u_*.u_cell`` (the 5 gates of the power controller): 273
  cells. The clock gates are not listed, since the clock-tree stage sizes
  them.
- The clock-tree stage's port buffers are inserted ahead of every load of
  an input, and ``insert_buffer`` refuses a dont_touch load
  (``RSZ-3006`` on ``scan_mode``, which drives ``u_power.u_req_or``, in the
  first try of the 2.1 top). The step now lifts the mark of such a load for
  its insertion alone.
- The placement stage's port buffering skips an output whose driver is
  dont_touch, so the layouts of 6469f79 had no buffer between
  ``u_power.u_req_or`` and ``pwr_req``, or between the eight chain-output
  clamps and ``scan_out[0]`` to ``scan_out[7]``. The sign-off command's
  electrical check failed both tops on it::

      FAIL  electrical   18 of 19 items passed, 303 s
              fail port_buffers: 9 ports meet logic with no buffer or pad between: pwr_req, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 4 more

  Commit 2c23bc5 makes the clock-tree stage buffer, by its pin, every
  output that a cell other than a buffer drives, lifting a kept driver's
  mark for the insertion alone. Both tops' runs at 6469f79 were stopped
  there, and the layouts were made again.
- ``constraints/release_1_4/`` holds the 1.4 top's mode files: those of
  release 1.3 and a reset-to-ready section, which bounds ``rst_n`` to
  ``desc_ready`` and ``evt_valid`` by one clk period less their output
  budget and ``presetn`` to ``apb_pready`` by one pclk period less its
  budget, where the timer follows clear arcs. ``flow/release_1_4/top.tcl``
  enables clear arcs in every stage, as the 950 MHz grade's settings do.
  The release's sign-off configuration, own checks and hand-off read the
  same files.

The 1.0 top's settings list no kept cells, so its stages run as before:
its floorplan DEF, written again with the new script, is byte-identical to
the one before.

The guard was seen to fail on a bad input: the 1.4 top's floorplan stage,
run with a settings copy whose second pattern names a gate that does not
exist, stops::

    floorplan: 268 clamp cells and 4 clock gates placed by their partition pins
    Error: floorplan.tcl, 342 floorplan: no cell matches the kept pattern u_power.u_nand_and.u_cell


The layouts
-----------

Both tops were laid out again from synthesis at 4 threads, in the working
build, with their spare stages: 6 minutes side by side for each commit.
The release run's clone built the same layouts: the DEFs of both tops' ECO
stages, both top spare stages and both partitions have the same SHA-256 in
the two builds, at 6469f79 and again at 2c23bc5. The partitions' layouts
are those of runs/026 (1.2 partition and 950 MHz partition).

The flow's reports of the final layouts, in func, against the layouts of
runs/026:

============================================ ============ ============ ============ ============
Figure, flow reports                         1.4, run 026 1.4, 2c23bc5 2.1, run 026 2.1, 2c23bc5
============================================ ============ ============ ============ ============
Setup at the start of the clock-tree repair  +46.9 ps     -375.7 ps    -412.7 ps    -408.6 ps
Setup after the clock-tree stage             +52.5 ps     +16.3 ps     -52.3 ps     -9.9 ps
Setup after global route                     +31.8 ps     +47.0 ps     +50.9 ps     +23.3 ps
Setup, final                                 +43.8 ps     +77.6 ps     +32.4 ps     +40.7 ps
Hold, final                                  +14.1 ps     +13.2 ps     +15.4 ps     +11.8 ps
Cones rebuilt by the clock-tree repair       78           85           22           17
Kept cells in the final netlist, unsized     271 of 273   273 of 273   270 of 273   273 of 273
Logic cells, routed (as in Size)             11,423       11,542       11,273       11,520
Cells with spares and taps, no fillers       16,681       16,800       16,531       16,778
Area with spares                             85,262 um2   85,286 um2   85,277 um2   85,300 um2
============================================ ============ ============ ============ ============

The layouts of 6469f79 read +77.4 and +37.7 ps of final setup and +13.6
and +15.2 ps of hold, with 11,499 and 11,495 logic cells.

In the 1.4 top the clock-tree repair now starts at -376 ps, on the paths
from ``rst_n`` through the clear arc of ``u_clk_reset`` into the registers
that the synchronized reset clears synchronously (``credit`` of the
ingress), which the common constraints' one-period bound on ``rst_n`` now
reaches, as it already did in the 950 MHz grade (-413 ps in runs/026).
The stages repair them, and the final stage reads +77.6 ps. With the kept
cells dont_touch no kept cell is resized: in runs/026 the 2.1 top's repair
had sized ``u_rail_and``, ``u_req_and`` and ``u_req_or``.

The flow's extraction of each final DEF under its partition, timed by
``scripts/reset_ready.tcl`` at SS in func (``make own-reset-ready
CHECK_DATA=routed`` with each top's folder, partition DEF and constraints),
at 2c23bc5:

============== ============ ============ ============ ============
Output         Limit, 1.4   1.4 top      Limit, 2.1   2.1 top
============== ============ ============ ============ ============
``desc_ready`` 706.0 ps     524.3 ps     582.0 ps     447.8 ps
``evt_valid``  586.0 ps     421.9 ps     462.0 ps     351.6 ps
``apb_pready`` 6,000 ps     363.2 ps     6,000 ps     526.1 ps
============== ============ ============ ============ ============

Each spare stage counts 11,542 and 11,520 logic cells, 1% is 115 spares in
both, so nine groups stand for both tops (ten would hold 122): 110 spares,
112 ties, 222 cells added and 112 tie nets, fixed before sign-off.

The release run
---------------

A clean clone of 6469f79 with an empty build folder linked under
/var/cache, and ``make -j3 THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_RECORD="carbon_lrc_1_4
carbon_lrc_950" signoff``: every layout built in 25 minutes, then the 1.2
and 950 MHz partitions' runs side by side, then both tops'. The tops' runs
failed the electrical check on the port buffers (above) and were stopped
before their end, with the own checks not yet run. The clone was then
pulled to 2c23bc5, which changes only the tops' clock-tree stage: ``make
-j2 THREADS=4 release-1-4-layouts grade-950-layouts`` built both tops
again from that stage and left the partitions as they were. Both
tops' runs were started by hand with the commands of ``make signoff``
(``signoff run -j 7 --record``). Then ``make own-checks-1-4``, ``make
own-checks-950`` and their ``-test`` targets, in the same clone.

Verdicts
~~~~~~~~

=========================== ============== ======= ========= =========================================
Configuration               Verdict        Time    Commit    Open or failed
=========================== ============== ======= ========= =========================================
``flow_partition_spares``   SIGNOFF PASS   67 min  6469f79   --
``flow_partition_950``      SIGNOFF OPEN   83 min  6469f79   gatesim, the pending bench case
``carbon_lrc_1_4``          SIGNOFF PASS   102 min 2c23bc5   --
``carbon_lrc_950``          SIGNOFF OPEN   105 min 2c23bc5   levels, through the partition's OPEN
=========================== ============== ======= ========= =========================================

The partitions' figures equal those of runs/027 (their layouts are the
same): the 1.2 partition setup +39.1 ps and hold +8.1 ps, the 950 MHz
partition +52.0 and +7.3 ps, and the 950 MHz partition fails only
``final/test=idle,then=isolation,rail_fall`` of gatesim, the case of
``signoff/pending``. The 1.4 top::

    PASS  electrical   19 of 19 items passed, 579 s
    PASS  slack        63 of 63 items passed, 579 s
    PASS  gatesim      24 of 24 items passed, 4554 s
    PASS  mutants      2 of 2 items passed, 5332 s
    PASS  drc          3 of 3 items passed, 6128 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS carbon_lrc_1_4: 30 passed; not applicable: antenna, rebuilt, faults, record

The 2.1 top::

    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN carbon_lrc_950 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Figures
~~~~~~~

================================ ============= ============= ============= =============
Figure                           1.4, run 027  1.4 now       2.1, run 027  2.1 now
================================ ============= ============= ============= =============
Setup, func at SS                +54.9 ps      +79.2 ps      +35.2 ps      +46.6 ps
Setup, func_off at SS            +54.9 ps      +80.7 ps      +34.5 ps      +50.2 ps
Setup, shift at SS               +385.6 ps     +596.7 ps     +490.1 ps     +474.8 ps
Hold, FF                         +14.0 ps      +13.3 ps      +15.1 ps      +11.7 ps
IR drop, worst net               1.01% (VSS)   0.94% (VSS)   1.05% (VSS)   1.05% (VSS)
Power, workload at SS            74.4 mW       74.6 mW       82.8 mW       82.9 mW
Mutants, all and control         29/30, 19/20  29/30, 19/20  30/30, 19/20  30/30, 19/20
Flat setup / hold                +38.9 / +8.1  +38.9 / +3.5  +33.4 / +7.7  +49.3 / -7.4
Reset to ready, ``evt_valid``    671.9 ps      413.9 ps      300.9 ps      351.2 ps
SLVT share, top / block          6.7% / 3.8%   12.7% / 4.5%  13.0% / 5.7%  15.6% / 6.1%
================================ ============= ============= ============= =============

Both tops' worst setup path runs from ``evt_ready`` into the read enable of
the event buffer's register file. Both meet the spare goals exactly: 222
cells added, 0 removed, moved or resized, 112 nets rerouted.

Own checks
----------

Release 1.4 (``make own-checks-1-4``): scan shift, off-on, reset, idle
power (3.5%), SLVT share (4.5%), floorplan targets, flat timing in every
mode and corner (setup +38.9 ps, hold +3.5 ps), clock slew (61.8 ps), the
bench's power runs on the netlists, both spare maps (216 and 110 spares,
none used), equivalence of both levels with no input held, the clamp proof
on the 1.4 RTL and final netlist, the 29 exit cases, and reset to ready
pass::

    reset to ready: rst_n to desc_ready 515.6 ps, limit 706.0 ps (clk period 1176 less 470), met
    reset to ready: rst_n to evt_valid 413.9 ps, limit 586.0 ps (clk period 1176 less 590), met
    reset to ready: presetn to apb_pready 363.6 ps, limit 6000.0 ps (pclk period 10000 less 4000), met

The wrong-order exit case fails::

    4471.2 ns: scan load, open_q 1 at chain 8 bit 115 (shifted in as 1), pwr_req_q 0 at chain 8 bit 114 (1)
    OFF-ON FAIL at 4471.740 ns: 260 clamps not shut with output 0 at 4471.740 ns, after pwr_req fell in the scan exit
    off-on: 5 isolations, 5 releases, 477 events, 268 clamp cells watched
    OFF-ON FAIL at 6145.776 ns: 5 isolations and 5 releases, expected 4 of each

A scratch copy of the bench with a monitor of ``pwr_req`` and the two flops
showed the sequence: ``pwr_req`` fell at 4471.152 ns when ``scan_mode``
fell, and at the clk edge of 4471.740 ns the ``pwr_req`` flop set while the
open phase stayed 1, so ``pwr_req`` and the 260 functional clamp enables
rose together, until ``rst_n`` cleared both at 4472.916 ns. The bench loads
every chain bit but those two at random, and here the controller's loaded
state has a next ``pwr_req`` flop of 1. That is the wrong-order exit with
both flops at 1, one edge late, which the README lists as open. The clamp
proof holds on the same netlist. The random bits fall on the flops by the
chain order of each stitch: the 1.4 top of runs/027 and the 2.1 top here
drew states that do not reach it.

``make own-checks-1-4-test``: all 29 bad-input runs fail as they must,
among them the three that cut ``u_power.u_open_and`` (the wrong-order exit,
the equivalence and the clamp proof), which could not be built in
runs/027::

    build/checks/release_1_4_bad/open_cut/exit_order.log failed as expected: OFF-ON FAIL at 15031.633 ns: 260 of 268 clamps not shut with output 0 when pwr_req fell at 15031.632 ns in the scan exit
    build/checks/release_1_4_bad/equiv/open_cut.log failed as expected: equivalence: not proved (exit 1)
    build/checks/release_1_4_bad/clamp_enable/open_cut.log failed as expected: CLAMP ENABLE FAILED: a clamp enable can be high while pwr_req is low

Release 2.1 (``make own-checks-950``): every own check passes but flat
timing: scan shift, off-on, reset, idle power (3.6%), SLVT share (6.1%),
floorplan targets, clock slew (61.4 ps), reset to ready (445.1, 351.2 and
518.1 ps against 582, 462 and 6,000 ps), the wrong-order exit, the bench's
power runs at 1.052 ns, both spare maps, equivalence, the clamp proof and
the 29 exit cases. Flat timing misses hold at FF in func and shift::

    flat timing func FF: setup 233.1 ps, hold -7.4 ps, 4 partition copies, propagated clocks
    u_fifo.u_buffer.u_macro/ren_in (fakeregfile_64x64)  309.01  301.64   -7.37 (VIOLATED)
    u_fifo.used[3]$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_R)  269.50  269.25   -0.24 (VIOLATED)

The path runs from ``evt_ready`` through its input buffer, an OA33 and
three hold buffers into the register file's read enable. In flat timing its
launch counts from 194.6 ps, the mean clock arrival of every register that
the port budgets take, the partitions' included, and the register file is
clocked at 251.0 ps with a 50 ps hold. The sign-off command, which reads
the partition's timing views, passes hold at +11.7 ps; the top's stages
keep 6 ps of hold margin for flat timing, which this path needs more than.
``make own-checks-950-test``: all 29 bad-input runs fail as they must.

Hand-off
--------

``make handoff`` in the release run's clone at 2c23bc5, after the own
checks, wrote 96 files, 43 of them in ``build/handoff/grade_950``; the four
more than in runs/027 are the mode files of ``constraints/release_1_4/``::

    handoff: 96 files in build/handoff, 43 of them in build/handoff/grade_950

Not run
-------

- One ``make signoff`` at a single commit: the partitions were judged at
  6469f79 and the tops at 2c23bc5, whose change touches the tops alone.
- ``make signoff-earlier``.
- No mend of the two failing own checks: the 2.1 top's flat hold needs a
  new layout or an ECO and a new sign-off, and the wrong-order exit is a
  listed weakness of the design.

