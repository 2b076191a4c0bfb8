Floorplan
=========

Flow partition
--------------

One partition layout serves all four copies. The north copies are placed as
drawn (R0) and the south copies mirrored about the x axis (MX), so that every
copy has its pins on the spine side. In the layout the spine side is the south
edge. The six SRAMs stand in one row along the north edge, away from the pins,
and the pipeline logic fills the band between the SRAM row and the pins.

Outline
~~~~~~~

The width follows from the SRAM row and the height from the area at 52%
utilization. Utilization counts standard cells, taps and SRAMs over the core,
as the sign-off placement check does.

======================================== ==============
Figure                                   Value
======================================== ==============
Cells at synthesis                       18,320, of which 4,289 flops
Cell area at synthesis                   2,721 um2
Cell area with scan flops and taps       3,120 um2
SRAM area (2 of 256x64, 4 of 256x128)    7,022 um2
Core at 52%                              19,505 um2
Core                                     152.28 x 129.60 um
Die                                      154.008 x 132.84 um
Utilization after global placement       52.2%
======================================== ==============

The SRAMs are 16.72 um wide, so the row takes 100.32 um of macros, two gaps of
2 um between the backs of neighbouring pairs (one halo each), and three pin
channels. A core of 152.28 um (2,820 sites) leaves 15.99 um for each channel.
At that width the area of 19,505 um2 needs 128.1 um of height. We round it up
to 129.6 um, a multiple of 2.16 um, which is eight rows and also a whole number
of M4 track pitches (0.048 um). The SRAM tops are flush with the core's north
edge, so their M4 pins then land on tracks.

The die adds 2.16 um below the core for pin access, 1.08 um above it and
0.864 um at each side, which is 16 sites and 18 M5 track pitches.

The plan's estimate was 0.12 um2 a cell and a core of about 152 by 134 um. The
first synthesis of the partition has fewer cells (18,320) but larger ones
(0.15 um2 a cell, a quarter of them flops), and the core comes out 4.4 um
lower.

SRAM row
~~~~~~~~

The macros have every pin on their left edge in R0, on M4. Each pair faces
across a pin channel: the west macro is mirrored (MY) so that its pins face
east into the channel, and the east macro stays R0.

============ ================= ============== =======================================
Pair         Macros            Channel x (um) Contents
============ ================= ============== =======================================
West         score0_lo (MY),   17.6 to 33.6   low scoreboard halves of both ways
             score1_lo (R0)
Middle       entry0 (MY),      69.0 to 85.0   flow entries of both ways
             entry1 (R0)
East         score0_hi (MY),   120.4 to 136.4 high scoreboard halves of both ways
             score1_hi (R0)
============ ================= ============== =======================================

The floorplan script finds the macros by query and places them in the order
that the settings give.

The pairs follow the data flow. Each channel carries the same bits of both
ways, so the way select of the lookup stage is a local 2:1 choice at the foot
of its channel, and the write data of both ways come from the same place. The
tag compare sits under the middle pair, whose macros are half as tall, which
leaves a deeper logic area in the middle of the band. The hit signal then runs
about 50 um to each side.

Each SRAM has a halo of 1 um on every side. It is cut from the rows and
covered by a hard placement blockage, so no cell stands on the pin access. A
channel carries 278 SRAM inputs (256 of data, 22 of address and control). The
kit's SRAMs need about 50 ps of hold at their inputs, which is up to five
buffers an input, about 100 um2 of the 1,180 um2 of rows in a channel.

The band under the SRAM row is 44.6 um high, and under the entry pair it
reaches 42 um further north.

Pins
~~~~

Every signal pin is on M5, on the south die edge. The groups follow the
partition's neighbours in the spine.

=========================== =============== ==============================================
Pins                        x (um)          Reason
=========================== =============== ==============================================
scan_in[0]                  1.5             start of chain 0
dl_credit, dl_valid,        3.1 to 70.9     descriptor link; dl_credit at the west end,
dl_data[342:0]                              towards the credit counters of the ingress
rst_n, clear_start,         72.4 to 81.6    control; clk in the middle of the edge, where
scan_out[0], clk,                           the partition's tree starts and the top's clock
scan_in[1], scan_en, busy                   gate stands
el_valid, el_data[61:0]     83.1 to 150.2   event link, towards the event merge
el_credit                   151.3           credit return from the event merge
scan_out[1]                 152.5           end of chain 1
=========================== =============== ==============================================

The descriptor pins are about 0.2 um apart (four M5 tracks). Each signal port
gets a buffer next to its pin before global placement. The supply pins are the
M6 straps of the grid.

Power grid
~~~~~~~~~~

The partition's VDD becomes VDD_FT at the top. VSS is shared.

====== ============== =========== ===========================================
Layer  Use            Width (um)  Pitch (um)
====== ============== =========== ===========================================
M1     rails          0.018       row pitch
M2     rails          0.018       row pitch
M5     straps         0.12        2.7 for each net
M6     straps, pins   0.288       5.4 for each net
====== ============== =========== ===========================================

The M5 straps run over the SRAMs, whose supply pins are M4 bars across the
macro, and connect to them by vias. The top feeds the partition from M7 onto
the M6 straps.

The partition's share of the static drop is 0.6% of 0.7 V, 4.2 mV, at the
workload's power. The drop was estimated on the first placed netlist with the
SRAMs at their required power (2.4 and 1.5 mW) and the router's default
activity, 42 mW in all, which is about twice what the workload will draw. With
M5 straps every 5.4 um the worst drop read 1.45%, and every 2.7 um 0.72%,
which scales to about 0.35% at the workload's power. The sign-off run on the
routed layout is the measurement.

Taps (TAPCELL) close every row end and stand every 40 um in each row, offset
by 20 um in the next, so that each well has a tap every 20 um, within the
kit's 30 um. The rows in a pin channel are 14 um wide and have a tap at both
ends.

Port budgets
~~~~~~~~~~~~

The partition's inputs come from registers in the spine, and its outputs go
through the clamps to registers in the spine. The budgets split the 1,176 ps
period at the partition's pins. At the slow corner a flop's clock-to-output
into a short wire is about 60 ps, and each buffered stage of 100 um of wire is
about 120 ps (a BUFx4 into 18 fF, and the wire's own resistance). Skew between
the top's tree and the partition's tree is held to 30 ps, and the 5% OCV on
the trees' unshared parts adds about 30 ps.

================ ===================================================== ========
Path             Outside the partition                                 Budget
================ ===================================================== ========
Inputs           clock to output 60, two stages over up to 170 um      350 ps
                 along the spine 210, skew and OCV 60: 330 ps
Outputs          clamp 45, two stages 240, queue write 30, setup 15,   470 ps
                 skew and OCV 60: 390 ps
busy             partition tree 200, clamp 45, wire 50, enable OR 40,  470 ps
                 clock gate setup 20, skew 30: 385 ps
================ ===================================================== ========

The inputs get 30% of the period (350 ps) and the outputs 40% (470 ps).
Inside, every input reaches a register through little logic and every output
comes from a register or, for busy, an OR of four, so 790 ps and 670 ps leave
room for a buffered wire. The descriptor bits are the tightest outside: one
broadcast register drives the same bit to all four copies, whose pins for that
bit lie about 166 um apart. The credit returns sit at the end of the pin edge nearest their
counters for the same reason. In scan shift every port gets 4 ns, as at the
top.

Clock tree
~~~~~~~~~~

The tree starts at the clk pin on the spine side and is built for 60 ps of
slew at the slow corner, 10 ps under the constraints' limit, with its nets on
M4 to M6. The SRAMs leave the net while the tree is built. They then get a
branch of their own: one buffer at the centre of the SRAM row, fed by the net
of the leaf nearest it, drives one buffer at each SRAM's clock pin. Hung
directly on that leaf's net, the six pins had drawn 116 um of wire onto it,
and the buffers' inputs read 110 ps.

Scan
~~~~

Every flop is a scan flop (SDFH) and the partition has no synchronizer. The
two chains run on one clock and one supply. The flops are split by x into two
halves of equal count. Each chain runs through 8 um wide strips in alternate
directions, starting at the strip nearest its scan input, and ends near its
scan output. The scan flops have only an inverted output, so every stage
inverts. A chain of odd length starts with an inverter, so that scan_out
repeats scan_in as many cycles later as the chain is long. Every chain ends in
a buffer at its scan_out pin.

===== ============= ============= ======= ===================
Chain Input         Output        Flops   Inverter at start
===== ============= ============= ======= ===================
0     scan_in[0]    scan_out[0]   2,161   yes
1     scan_in[1]    scan_out[1]   2,161   yes
===== ============= ============= ======= ===================

Spare cells
-----------

Release 1.2 places 18 groups of spare cells in the partition and 9 at the
top. Their contents, counts and window rule are given in :doc:`spec` (Spare
cells). The places below come from the spare stages, ``make spares-partition``
and ``make spares-top``, and their reports (``reports/1_spares.txt`` in
``build/flow_partition_spares`` and ``build/carbon_lrc_spares``). Places are
in um from each level's origin, drawn in R0. A unit is a spare with its ties,
from the left edge of its tie low to the right edge of the spare or its tie
high. "Clear at anchor" is the number of units that the window at the anchor
holds clear of other nets' M1 to M3 wires.

================================ ================ ================
Figure                           Partition        Top
================================ ================ ================
Groups                           18               9
Spares and ties added            432              222
Fillers removed                  1,213            639
Fillers added                    169              81
Tie nets routed                  216              112
Other nets routed again          0                0
Start cells moved                0                0
Router markers                   0                0
Utilization                      52.91% to 53.07% 78.05% to 78.07%
================================ ================ ================

Fillers are taken out wherever they overlap a unit and put back in the gaps
left beside the units, so the two counts differ. Neither is a cell added or
removed in the sense of the sign-off goals (:doc:`design_review`, SP-2).

Partition
~~~~~~~~~

.. image:: ../runs/spare_groups_flow_partition.png
   :width: 320
   :alt: The partition's spare groups in red, over the SRAMs in blue and the placed cells in grey

The stage found the lattice at a pitch of 27.01 um, 1.05 times the area
pitch of 25.72 um, offset from the core's corner by 0.65 of the pitch in x
and 0.15 in y. Its columns are at x = 18.418, 45.424, 72.429, 99.435 and
126.441, and its rows at y = 6.211, 33.217, 60.223, 87.228 and 114.234. The
18 points on rows are the anchors:

- five in each of the middle and east pin channels (x = 72.429 and 126.441);
- four at x = 99.435, where the band under the entry pair reaches further
  north;
- two in each of the two western columns, in the band under the west pair.

===== ================ ================ ===== ================= ================ ================
Group Anchor           Window centre    Move  Clear at anchor   Units, x         Units, y
===== ================ ================ ===== ================= ================ ================
g01   18.418, 6.211    16.258, 6.211    2.16  11 of 12          7.45 to 17.06    4.32 to 7.29
g02   18.418, 33.217   18.418, 33.217   0     --                13.39 to 20.79   31.32 to 34.83
g03   45.424, 6.211    43.264, 31.861   25.74 11 of 12          33.91 to 45.36   32.94 to 34.02
g04   45.424, 33.217   37.864, 45.097   14.08 11 of 12, spacing 28.19 to 39.31   43.47 to 47.25
g05   72.429, 6.211    73.509, 4.051    2.41  9 of 12           65.23 to 82.94   2.16 to 4.05
g06   72.429, 33.217   89.709, 25.927   18.75 3 of 12           97.85 to 99.41   24.03 to 27.00
g07   72.429, 60.223   72.429, 63.733   3.51  4 of 12           64.26 to 74.79   64.26 to 65.88
g08   72.429, 87.228   72.429, 87.228   0     --                66.74 to 72.20   85.86 to 87.75
g09   72.429, 114.234  72.429, 118.824  4.59  11 of 12          71.33 to 75.76   117.99 to 120.96
g10   99.435, 6.211    99.435, 6.211    0     --                99.20 to 101.14  4.32 to 7.56
g11   99.435, 33.217   100.515, 34.027  1.35  12 of 12, spacing 100.44 to 107.68 32.67 to 34.83
g12   99.435, 60.223   99.435, 60.223   0     --                98.50 to 100.44  59.40 to 61.83
g13   99.435, 87.228   99.435, 87.228   0     --                98.66 to 100.17  86.40 to 88.02
g14   126.441, 6.211   126.441, 6.211   0     --                125.66 to 127.17 5.40 to 7.02
g15   126.441, 33.217  126.441, 33.217  0     --                125.66 to 127.17 32.40 to 34.02
g16   126.441, 60.223  126.441, 60.223  0     --                125.66 to 127.55 59.40 to 61.29
g17   126.441, 87.228  126.441, 87.228  0     --                125.66 to 127.17 86.40 to 88.02
g18   126.441, 114.234 126.441, 114.234 0     --                125.66 to 127.17 113.40 to 115.02
===== ================ ================ ===== ================= ================ ================

Ten groups sit at their grid point and three more within 2.5 um. A group
moved where the window at its grid point held fewer than all 12 units clear
of M1 to M3 wires. This happened in the dense areas of the partition: along
the south edge under the descriptor and control pins (g01, g03, g05), and in
the middle column under and beside the entry pair (g06, g07, g09), where the
tag compare sits and the middle channel carries the entries' inputs. The
largest move takes g03 25.74 um north from beside the descriptor pins.
Two groups also moved for the spacing of 13.5 um between windows. g03's
window lies 2.6 um from g04's grid point, so g04 went 14.08 um to the north
west. g06's window lies 12.2 um from g11's grid point, where all 12 units
were clear, so g11 moved 1.35 um to stand 13.5 um from it. In the east half
every group is within 1.35 um of its grid point.

The spares and ties add 32.8 um2 of cells. The partition's utilization rises
from 52.91% to 53.07%, within 2% of the 52% that the floorplan check holds
it to.

Top
~~~

.. image:: ../runs/spare_groups_carbon_lrc.png
   :width: 320
   :alt: The top's spare groups in red, over the partitions and SRAMs in blue and the placed cells in grey

The top's floorplan is described in :doc:`integration` (Placement). Each
cluster's anchor is the mean place of its cells, which are 1,033 in the
ingress, 16 in the steering logic, 1,306 at the east end, 31 in the power
controller and 105 in the APB port. Each pin field's anchor is the mean of
the partition instance's 418 signal pins, and lies on the partition's edge
(y = 137.928 and 194.712).

===== ================ ================ ================ ===== =============== ================ ================
Group Beside           Anchor           Window centre    Move  Clear at anchor Units, x         Units, y
===== ================ ================ ================ ===== =============== ================ ================
g01   Ingress          21.329, 161.078  21.329, 163.508  2.43  2 of 12         15.82 to 23.00   164.16 to 165.51
g02   Steering         126.021, 145.699 126.021, 145.699 0     --              123.82 to 127.82 145.26 to 146.07
g03   East end         287.168, 151.009 273.128, 163.699 18.93 2 of 12         263.47 to 264.98 162.54 to 165.78
g04   Power controller 169.962, 138.880 169.962, 138.340 0.54  2 of 13         162.05 to 166.21 136.35 to 137.16
g05   APB port         175.756, 128.156 171.436, 128.156 4.32  9 of 13         162.32 to 170.75 126.63 to 129.60
g06   u_part0 pins     56.590, 194.712  45.790, 194.712  10.80 11 of 12        36.83 to 50.92   193.05 to 193.59
g07   u_part1 pins     56.590, 137.928  70.630, 147.378  16.92 0 of 12         63.88 to 80.08   148.50 to 149.31
g08   u_part2 pins     222.046, 194.712 222.046, 193.362 1.35  0 of 12         220.37 to 224.48 191.43 to 191.97
g09   u_part3 pins     222.046, 137.928 222.046, 141.438 3.51  0 of 12         217.08 to 225.40 142.83 to 143.37
===== ================ ================ ================ ===== =============== ================ ================

At the top, six of the eight groups that moved had two units or fewer
clear at the anchor. The windows at the pin fields lie among the clamps, and
three of the four held no unit clear. Their groups sit in the spine 1.1 to
10.5 um from the partition's edge, g07 furthest after a move of 16.92 um. The
east end's group moved 18.93 um to the north west of its anchor, which lies
among the merge, event buffer and counter logic. The groups of the power
controller (g04) and the APB port (g05) stand in the channel between the
south partitions (x = 160.488 to 171.936), just south of the spine. Most of
the APB port's cells are placed in that channel, and most of the power
controller's in the spine at its mouth. Every top spare is in the top's own
rows, clear of the partitions, which the stage checks. The utilization, with
the partitions counted as macros, rises from 78.05% to 78.07%.
