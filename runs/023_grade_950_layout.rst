Release 2.0: layout of the 950 MHz grade
=========================================

The grade builds both levels again from synthesis with clk at 1,052 ps, in
the outline, pin places, macro places and bumps of the 850 MHz grade, with
the same scripts driven by the grade's constraints and settings
(``make grade-950 GOAL=...``). All runs use 4 threads. Slack is the flow's
own reading at the slow corner in func; the class tables come from
``scripts/class_slack.tcl`` on each stage's database (``make grade-950
GOAL=class-slack-partition CLASS_STAGE=...``), which reads the modes again in
a fresh session and so differs from the stage's own line by up to 9 ps.

Partition
---------

Synthesis at 1,052 ps gave 19,255 cells and 9,706 um2 (the 850 MHz
synthesis: 18,807 cells, 9,667 um2), and its estimate met the clock with
4 ps. The plan expected the 850 MHz netlist's worst path, the bypass compare
chain, to start at about -85 ps. Synthesized for the shorter period, the
chain and the merge and sort logic came out with room, so the first layout
closed with no threshold, lag or sizing change of the grade's own:

==================== ========= ========= ========= ========= ============
Class (func, ps)     Placed    Tree      Global    Routed    850 MHz,
                     (ideal)             route               routed
==================== ========= ========= ========= ========= ============
bypass compare chain +62.5     +42.4     +41.6     +43.6     +31.4
into the macros      +70.1     +59.8     +29.5     +51.7     +48.9
from the macros      +157.2    +100.8    +84.6     +122.8    +212.6
from the inputs      +175.8    +165.9    +166.1    +158.6    +204.3
to the outputs       +197.5    +162.1    +119.1    +126.2    +193.2
any path             +50.3     +34.7     +29.5     +42.5     +31.4
==================== ========= ========= ========= ========= ============

The 850 MHz column is at 1,176 ps. At placement the worst path was +50.3 ps,
inside the plan's 5% of the period (52.6 ps) before the tree. The stage's
own lines: tree +34.7 ps, global route +26.1 ps, routed and repaired
+42.5 ps with hold +6.5 ps, no overflow and no router marker. The worst path
at global route runs through the merge and sort logic into
``u_score1_hi`` write data, with two hold buffers on it.

================================ =============== ===============
Partition                        850 MHz         950 MHz
================================ =============== ===============
Logic cells routed               21,362          22,064
SLVT share, placed / routed      4.98% / 3.52%   6.16% / 4.90%
Hold buffers, routed             747             731
Repair buffers, routed           1,446           1,786
Design area (with SRAMs)         10,442 um2      10,497 um2
Utilization                      53%             53%
Spares                           18 groups       18 groups
================================ =============== ===============

Counts are from ``scripts/cell_mix.py`` on each stage's DEF. The grade uses
55 um2 of the partition's room of about 183 um2. The spare stage placed 18
groups, 216 spares and 432 cells, with six groups moved off their lattice
point by 0.8 to 8.1 um and no start cell moved.

Top
---

=========== =================================================== ============ ===========================
Trial       Change                                              func, routed Outcome
=========== =================================================== ============ ===========================
v1          the grade's sources and constraints                 +41.2        388 of 568 pins moved
v2          pins from the 850 MHz floorplan; clear arcs timed   -3,204.3     apb_pready on the clk bound
v3          apb_pready bound by one pclk period                 -186.1       reset pins at the mean arrival
v4, v5      reset pins counted from the pin                     +18.6        kept
=========== =================================================== ============ ===========================

v1 met timing (func +41.2 ps, shift +182.8 ps, hold +11.7 ps) but the pin
placer, given the grade's netlist, put 388 of the 568 pins elsewhere than in
release 1.3 (344 ``desc_data`` pins, 29 ``evt_data`` pins and seven control
and seven scan pins), so the two grades would not fit one slot. From v2 the
floorplan copies every pin's shape and place from the 850 MHz top's
floorplan DEF (``pin_places`` in ``flow/grade_950/top.tcl``), and the routed
v5 top has all 568 pins exactly where release 1.3 has them.

v1 also showed that nothing timed the reset-to-ready rule: ``rst_n`` reached
``desc_ready`` and ``evt_valid`` only through the clear arc of
``u_clk_reset``, which the timer does not follow, and the grade's ``rst_n``
ran through 18 buffers. From v2 the grade's stages follow clear arcs
(``sta_preset_clear_arcs_enabled``). With the common bounds alone, the
``presetn`` bound of one clk period then applied to ``apb_pready`` with its
4 ns budget (-3,204 ps, v2). v3 bound ``apb_pready`` by one pclk period, but
the reset inputs were still anchored at the registers' mean clock arrival
(401 ps), which the bound then counted against the path (-186 ps at
``evt_valid``, v3). v4 counts the reset inputs from the pin in the stages'
timing alone (the constraints' reset-to-ready section), and the paths then
met with room. v5 is v4 with the spare stage reading the grade's modes; its
routed DEF is byte-identical to v4's.

==================== ========= ========= ========= ========= ============
Class (func, ps)     Placed    Tree      Global    Routed    850 MHz
                     (ideal)             route               (1.0 top)
==================== ========= ========= ========= ========= ============
clock-gate enables   +192.5    -41.3     +21.3     +139.5    +86.7
descriptor inputs    +197.5    +151.4    +134.0    +106.2    +186.6
event outputs        +101.6    +61.8     +75.6     +136.1    +125.1
from the partitions  +319.9    +217.6    +200.9    +213.5    +86.7
into the partitions  +163.7    +148.3    +107.0    +141.5    +164.4
into the macros      +143.3    +42.1     +37.8     +21.2     +127.8
asynchronous ports   +13.9     -112.0    -41.4     +103.7    +557.6
any path             -63.0     -112.0    -41.4     +21.2     +86.7
==================== ========= ========= ========= ========= ============

The asynchronous class holds the reset-to-ready paths from v2 on, which the
tree stage's repair left short and global route and the ECO stage closed.
The placed -63.0 ps is the chain-end output ``scan_out[10]`` (470 ps outside
in func) with ideal clocks, 10 ps past the plan's 5% before the tree; the
tree stage's repair closed it. The clock-gate enables, with the SLVT gates
and clamps of the grade's wrappers, were never the worst class after the
tree. The stage's own lines for v5: tree -113.5 ps (the reset-to-ready and
rail-term paths through the clear arcs, which the tree stage's repair left),
global route +32.5 ps, detailed route +58.0 ps, and after the ECO stage
+18.6 ps in func, +18.8 ps in func_off and +273.6 ps in shift, with hold
+15.2 ps. The ECO stage's hold repair, with the inputs 14 ps
earlier for the flat reading, put hold buffers on ``evt_ready`` into the
event buffer's read enable, whose read clock arrives 45 ps before the port
budget's reference register in the flow's final report (366.4 against
411.0 ps). That path fell from +58.0 to +18.6 ps and is the top's worst;
sign-off reads it at +22.6 ps.

================================ =============== ===============
Top                              850 MHz         950 MHz (v5)
================================ =============== ===============
Logic cells routed               11,329          11,210
SLVT share, placed / routed      4.45% / 7.55%   9.12% / 14.75%
Hold buffers, routed             1,814           1,822
Design area (with partitions)    85,242 um2      85,248 um2
Spares                           9 groups        9 groups
================================ =============== ===============

Idle power and SLVT share at placement
--------------------------------------

The own idle-power and SLVT checks ran on the placed databases of both
levels (``CHECK_DATA=placed``, ideal clocks and placement wires), for v1 and
for v5:

===== ================================== =======================================
Trial Idle ratio, standard cells at SS   SLVT share, whole block
===== ================================== =======================================
v1    2.8% (0.919 of 32.493 mW)          6.6% (6,172 of 93,352 cells)
v5    2.8% (0.909 of 32.485 mW)          6.4% (5,974 of 93,159 cells)
===== ================================== =======================================

Both are far inside the limits of 15% and 35%. The routed block is at 5.9%
SLVT with spares counted (``scripts/cell_mix.py``).

Not done
--------

- The SRAM clock lag was left at its 1.x structure. Neither the write class
  nor the compare chain needed lag or threshold changes, so GR-1's lag
  budget went unused.
- The grade's top was not tried with another hold margin for the
  ``evt_ready`` path; +18.6 ps met at every corner in the flow's reading.
- The pictures: ``runs/carbon_lrc_950.png`` and
  ``runs/flow_partition_950.png`` are the layout pictures of the grade's
  spare stages (``make grade-950 GOAL="gds-spares-partition
  gds-spares-top"``).
