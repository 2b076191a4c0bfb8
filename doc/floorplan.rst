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
