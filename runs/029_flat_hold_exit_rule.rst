Input hold read flat, the exit rule of the wrong-order check, and one release run of all four levels
====================================================================================================

The faults
----------

Two own checks failed on the final views of runs/028:

- The 2.1 top's flat timing missed hold at FF in func and shift: -7.4 ps
  from ``evt_ready`` into the read enable of the event buffer's register
  file. The top's ECO stage repaired the hold of every input on clk against
  a launch 14 ps earlier than the constraints say, a figure taken from the
  descriptor inputs of an earlier top. On the flow's extraction of the
  rebuilt 2.1 top, the same path read +20.9 ps timed alone and -3.4 ps
  flat: the flat launch, a register clock pin at the mean arrival of every
  register the budgets take, the partitions' included, was 197.0 ps at FF,
  against 221.3 ps alone, 24.3 ps earlier, not 14.
- The wrong-order exit of release 1.4 failed on a loaded state that sets
  the ``pwr_req`` flop one clk edge after ``scan_mode`` falls, with the open
  phase still 1. ``pwr_req`` and 260 clamp enables then rise in the same
  time step, which the interface allows (Test mode: the clamps are shut
  whenever the loaded state holds the ``pwr_req`` flop at 0 or the rail term
  is low). The bench read the enables' rise before the rise of ``pwr_req``
  in that step, called it a fault, and counted the run-on's release and its
  isolation under ``rst_n`` as a fifth pair. Its verdict depended on the
  chain order, which decides where the random load bits land.

The mends (commits 8b5e0ec and 8fb805a)
---------------------------------------

- ``flow/top/eco.tcl``: with ``port_hold_reading flat`` in the settings,
  the ECO stage writes the top as it stands with its extracted wires, and
  links it with the partition's netlist and parasitics (the views beside
  the partition's fast timing view) by the flat-timing check's own loader,
  ``scripts/flat_design.tcl``, in a session per mode at FF
  (``flow/top/flat_holds.tcl``). Each input on clk then starts earlier, for
  the repair, by what its hold path reads less flat than alone, plus
  ``port_hold_extra`` (4 ps, for what the sign-off extraction reads less
  than the flow's on these paths). The final reports read the constraints
  as written, and the stage's report adds the flat reading after the
  repair. The 1.4 and 2.1 tops' settings and makes ask for it
  (``TOP_FLAT_HOLDS=yes``, which also makes the partition's netlist and
  parasitics inputs of the stage); the 1.0 top keeps the fixed 14 ps.
- ``eco/skid_drain/checks.patch`` changes the off-on bench of release 1.4
  and the 950 MHz grade. From the scan exit to the next power-up it judges,
  1 ps after each change, once the netlist has settled, that a clamp is
  open or its output not 0 only while ``pwr_req`` is 1 and the rail term
  is up (``pwr_good`` high across two clk edges), and that every clamp is
  shut with ``pwr_req`` 0 once the reset has taken the controller (the
  first clk edge with ``rst_n`` low) and ``scan_mode`` is low. Releases
  during the run-on are counted, and the run expects four isolations and
  releases plus one pair for each. The check at the fall of ``pwr_req`` is
  kept. The RTL and the top-level testbench do not change.

The new bench on the 1.4 netlists of runs/028 (their hand-off copies)
passes where the old one fails at 4471.740 ns. With other random draws
(random seeds 1 to 6) it passes every time, and seeds 2 and 6 draw a state
with a run-on release, as in runs/028; seed 2 with the committed patch::

    4526.2 ns: scan exit by mode_first, pwr_req fell at 4471.152 ns, clamps shut since 4472.916 ns, run-on releases 1
    off-on: 5 isolations, 5 releases, 465 events, 268 clamp cells watched
    OFF-ON PASSED

Both bad inputs still fail with the message that their tests expect, and
the open-cut netlist breaks both new rules as well (the 950 MHz grade's run
on the trial views below)::

    OFF-ON FAIL at 13751.745 ns: 260 of 268 clamps not shut with output 0 when pwr_req fell at 13751.744 ns in the scan exit
    OFF-ON FAIL at 13751.745 ns: 260 clamps not shut with output 0 at 13751.745 ns in the scan exit, with pwr_req 0 and the rail up
    OFF-ON FAIL at 13753.324 ns: 260 clamps not shut with output 0 at 13753.324 ns, after the reset in the scan exit
    OFF-ON FAIL at 13806.396 ns: 260 clamps not shut with output 0 or pwr_req 0 after the scan exit

The layouts
-----------

Both tops laid out again at 4 threads in the working build, in 8 minutes
side by side with their spare stages. The ECO stage's reports:

=============================================== ============ ============
Figure, flow reports                            1.4 top      2.1 top
=============================================== ============ ============
Shift for the repair, func and shift            29.5-29.8 ps 27.7-28.0 ps
Shift for the repair, func_off                  4.0 ps       4.0 ps
Hold buffers inserted (runs/028)                985 (681)    774 (693)
Setup, final, func at SS                        +77.6 ps     +6.7 ps
Hold, final, FF                                 +13.2 ps     +11.8 ps
Flat hold of the inputs after the repair, func  +22.0 ps     +9.1 ps
=============================================== ============ ============

In func_off the partitions' clocks are off, so the flat and the top's own
mean agree and only the 4 ps remain. The 2.1 top's worst setup path is now
the same path as its worst flat hold: ``evt_ready`` (input delay 590 ps of
1,052 ps) through its input buffer, a hold buffer, the OA33 and three hold
buffers into the register file's read enable, whose clock at SS comes
49 ps before the launch reference and at FF 30 ps after it (55 ps flat).

Trial sign-off in the working build (``signoff run --only
slack,electrical`` with its own ``--out``) and the own checks on its views:

================================= ============= ============= ============= =============
Figure                            1.4, run 028  1.4 now       2.1, run 028  2.1 now
================================= ============= ============= ============= =============
Setup, func at SS                 +79.2 ps      +79.2 ps      +46.6 ps      +13.1 ps
Hold, FF                          +13.3 ps      +13.3 ps      +11.7 ps      +11.7 ps
Flat hold, FF (func and shift)    +3.5 ps       +8.1 ps       -7.4 ps       +5.3 ps
Flat setup, worst mode at SS      +38.9 ps      +38.9 ps      +49.3 ps      +15.8 ps
================================= ============= ============= ============= =============

The 2.1 top's worst flat hold is the ``evt_ready`` path (+5.27 ps); the
1.4 top's is a partition chain link (+8.07 ps). Both wrong-order exits
pass.

The 1.0 top's clock-tree and ECO stages, whose scripts changed in
runs/028 and here, were run again in the working build
(``make THREADS=4 build/carbon_lrc/12_eco.odb``): both DEFs came out
byte-identical to those before, and the ECO stage reports the fixed 14 ps
shift as before. ``make signoff-earlier`` was not run.

The release run
---------------

A clean clone of 8fb805a with an empty build folder linked under
/var/cache, and ``make -j3 THREADS=4 SIGNOFF_JOBS=7
SIGNOFF_RECORD="flow_partition_spares flow_partition_950 carbon_lrc_1_4
carbon_lrc_950" signoff``, from 16:18 to 19:40: every layout in 24
minutes, the two partitions' runs side by side (60 and 70 minutes), the
two tops' runs side by side (104 minutes), then ``make own-checks-1-4``
and ``make own-checks-950``. ``make`` ended with status 0. The DEFs of
both tops' ECO and spare stages and of both partitions' spare stages have
the same SHA-256 as in the working build.

Verdicts
~~~~~~~~

=========================== ============== ======= =========================================
Configuration               Verdict        Time    Open or failed
=========================== ============== ======= =========================================
``flow_partition_spares``   SIGNOFF PASS   60 min  --
``flow_partition_950``      SIGNOFF OPEN   70 min  gatesim, the pending bench case
``carbon_lrc_1_4``          SIGNOFF PASS   101 min --
``carbon_lrc_950``          SIGNOFF OPEN   104 min levels, through the partition's OPEN
=========================== ============== ======= =========================================

::

    SIGNOFF PASS flow_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 4477 s
    SIGNOFF OPEN flow_partition_950 (not signed off): 28 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults, record
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS carbon_lrc_1_4: 30 passed; not applicable: antenna, rebuilt, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
            fail flow_partition: build/signoff/flow_partition_950/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN carbon_lrc_950 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The partitions' figures equal those of runs/027 and 028. The tops:

================================ ============= ============= ============= =============
Figure                           1.4, run 028  1.4 now       2.1, run 028  2.1 now
================================ ============= ============= ============= =============
Setup, func at SS                +79.2 ps      +79.2 ps      +46.6 ps      +13.1 ps
Setup, func_off at SS            +80.7 ps      +80.7 ps      +50.2 ps      +16.7 ps
Setup, shift at SS               +596.7 ps     +596.7 ps     +474.8 ps     +474.8 ps
Hold, FF                         +13.3 ps      +13.3 ps      +11.7 ps      +11.7 ps
IR drop, worst net (VSS)         0.94%         0.94%         1.05%         1.05%
Power, workload at SS            74.58 mW      74.60 mW      82.90 mW      82.91 mW
Cell area, sign-off record       1,666.9 um2   1,689.2 um2   1,681.1 um2   1,691.1 um2
Mutants, all and control         29/30, 19/20  29/30, 19/20  30/30, 19/20  30/30, 19/20
Flat setup / hold                +38.9 / +3.5  +38.9 / +8.1  +49.3 / -7.4  +15.8 / +5.3
Reset to ready, ``evt_valid``    413.9 ps      413.9 ps      351.2 ps      351.2 ps
SLVT share, top / block          12.7% / 4.5%  12.3% / 4.5%  15.6% / 6.1%  15.5% / 6.0%
Logic cells, routed (as in Size) 11,542        11,846        11,520        11,601
================================ ============= ============= ============= =============

The 1.4 top's new hold buffers sit on input paths that no worst figure
above reaches, so its slack, IR and reset-to-ready figures are those of
runs/028. The 2.1 top's input paths now fill the window
of ``evt_ready`` into the register file from both sides (The layouts,
above). Both tops meet the spare goals exactly.

Own checks
----------

Release 1.4 (``make own-checks-1-4``), 32 checks: scan shift, off-on,
reset, the wrong-order exit, idle power (3.5%), SLVT share (4.5%),
floorplan targets, flat timing in every mode and corner (setup +38.9 ps,
hold +8.1 ps), clock slew (61.8 ps), reset to ready, the bench's power
runs on the netlists, both spare maps, equivalence of both levels with no
input held, the clamp proof on the RTL and final netlist, and the 29 exit
cases pass::

    4526.2 ns: scan exit by mode_first, pwr_req fell at 4471.152 ns, clamps shut since 4471.152 ns, run-on releases 0
    OFF-ON passed: build/checks/release_1_4_final/exit_order/off_on.log
    reset to ready: rst_n to desc_ready 515.6 ps, limit 706.0 ps (clk period 1176 less 470), met
    reset to ready: rst_n to evt_valid 413.9 ps, limit 586.0 ps (clk period 1176 less 590), met
    reset to ready: presetn to apb_pready 363.6 ps, limit 6000.0 ps (pclk period 10000 less 4000), met

Release 2.1 (``make own-checks-950``), 32 checks, all pass, with the
benches at 1.052 ns::

    flat timing func FF: setup 217.2 ps, hold 5.3 ps, 4 partition copies, propagated clocks
    flat timing func_off SS: setup 15.8 ps, hold 28.0 ps, 4 partition copies, propagated clocks
    4365.7 ns: scan exit by mode_first, pwr_req fell at 4312.148 ns, clamps shut since 4312.148 ns, run-on releases 0
    reset to ready: rst_n to desc_ready 445.2 ps, limit 582.0 ps (clk period 1052 less 470), met
    reset to ready: rst_n to evt_valid 351.2 ps, limit 462.0 ps (clk period 1052 less 590), met
    idle standard-cell power: 1.354 mW, 3.6% of the workload's 37.634 mW (limit 15%)

The flops' chain places are those of runs/028. The new bench's default
draw gives a load without a run-on release in both tops; seeds 2 and 6
above show the case with one.

``make own-checks-1-4-test`` and ``make own-checks-950-test``, in the same
clone after the run: all 29 bad-input runs of each fail as they must,
among them::

    build/checks/release_1_4_bad/open_cut/exit_order.log failed as expected: OFF-ON FAIL at 15031.633 ns: 260 of 268 clamps not shut with output 0 when pwr_req fell at 15031.632 ns in the scan exit
    build/checks/grade_950_bad/open_cut/exit_order.log failed as expected: OFF-ON FAIL at 13751.745 ns: 260 of 268 clamps not shut with output 0 when pwr_req fell at 13751.744 ns in the scan exit

Hand-off
--------

``make handoff`` in the release run's clone, after the own checks and
their bad inputs::

    handoff: 96 files in build/handoff, 43 of them in build/handoff/grade_950

Spare count
-----------

The spare stages keep nine groups (110 spares, 112 ties, 222 cells added,
112 tie nets), as fixed in the specification before these layouts. By the
specification's rule the new logic cells would now give ten: 1% of 11,846
is 118 spares and of 11,601 is 116, against 110 in nine groups and 122 in
ten. The README lists it.

CI
--

``.ci/run`` on a clean clone of 8fb805a with an empty HOME, while the
partitions' sign-off runs shared the machine: passed in 29.7 minutes.

Not run
-------

- ``make signoff-earlier``; the 1.0 top's changed stages were rebuilt in
  the working build alone (above).
- A tenth spare group in either top.
