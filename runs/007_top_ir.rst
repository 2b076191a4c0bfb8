Top static drop with the partitions' power
==========================================

The partition's whole run gives each partition 16.92 mW on the top's
workload, and the top counts every hardened block at the power of its own
run. The run ``signoff run signoff/carbon_lrc.toml --only power,ir`` went
over the routed top, whose M8 and M9 carried one power and ground pair every
12.5 um, with 74.61 mW in all::

  drop/VDD_AON 0.82698 % (at most 1.8), 5.21 mV at clkbuf_leaf_4_clk (285.444, 148.23)
  drop/VDD_FT 0.93143 % (at most 1.8), 5.87 mV at u_part3 (248.94, 69.66)
  drop/VSS 1.7678 % (at most 1.8), 11.1 mV at u_part2 (248.94, 260.28)

VSS passed by 0.03%, and the partition grid's own 0.12% comes on top of it.

Cause
-----

The drop analysis draws a partition's current from one node tied to the
middle of each of its 24 M6 supply pins. The ground network of the same
session, written as a SPICE deck and solved for its operating point in
ngspice with the partitions' currents and the 75 feed points, gives the
steepest path from ``u_part2`` to a bump:

================================== ========== ==========
Piece of the path                  Before     After
================================== ========== ==========
M8 straps                          6.8 mV     3.3 mV
M6 pin to the nearest M7 strap     2.8 mV     2.2 mV
M9 straps                          0.8 mV     0.0 mV
V8 vias                            0.5 mV     0.1 mV
V6 and V7 vias, M7                 0.3 mV     0.3 mV
In all, at the partition           11.1 mV    5.9 mV
================================== ========== ==========

The after column is the same analysis on the new grid, where ``u_part0`` is
the worst.

Most of the drop is on M8, where the current crosses from the M7 straps over
the partition to the M9 strap that the bump feeds. Sign-off prices M8 and M9
at 0.4 ohm a square, so a 2 um strap has 0.2 ohm per um, and neither layer
may be wider than 2 um (MAXWIDTH in the technology LEF, M8.W.5 and M9.W.5 in
the deck). Only more straps lower the resistance.

Each ground bump landed on one M9 strap, while a VDD_FT bump also covered a
link strap. The largest current, 8.7 mA, ran in the M9 piece at the end of a
ground bump's landing at (68.5, 67.1), and VSS read almost twice the drop of
VDD_FT. In addition, every grid stopped at the partition halos on every
layer, so the spine's ground was fed by the three ground bumps within it and
joined the partitions' ground only through the few straps that the grid
builder lengthens to connect cut-off parts.

Fix
---

- M8 and M9 have seven strap slots per bump pitch (7.143 um). Each slot
  holds a power and a ground strap of 2.0 um, 1.0 um apart, which is the
  deck's spacing for wide metal, and 2.14 um from the next pair. The middle
  slot holds the switched rail's link strap. Each net's share of both layers
  rises from 16% to 24%, and a bump's 16 um pad now covers two straps of its
  own net, with three feed points on each.
- Ground and switched-rail straps that a partition halo cuts on M8 and M9
  are joined across the gap (280 joins), so the spine's ground also draws on
  the ground bumps over the partitions.
- The bump pitch of 50 um and the checkerboard are unchanged.

Eight slots (6.25 um) left 1.25 um between pairs, and the grid builder then
dropped the power strap of most pairs, since it keeps about 2 um between
straps of separate strap commands. The first rebuild with seven slots left 2
router markers (``Metal Spacing`` between VDD_AON and VSS on M8 at
y = 2.5 um and on M9 at x = 2.5 um). A pair that crosses the core edge is
narrowed there by the grid builder, and in the 3 um margins between the core
edge and the halos it adds two straps closer than their spacing. Pairs that
would cross an edge are now left out, and each margin has a pair of its own,
0.5 um wide and 1.0 um apart.

The rebuild also took the APB response register change (commit 042b85c),
so synthesis ran again. The first check of that layout failed electrical:
``slew/func/SS: 4 pins over; worst rebuffer2005/A 0.3268 ns (at most 0.32)``,
on a scan-enable branch behind a small hold buffer, and ``port_buffers: 1
ports meet logic with no buffer or pad between: presetn``. Timing-driven
placement had removed the input buffer of presetn, which feeds only its reset
synchronizer. The clock-tree stage now gives every input that reaches logic
directly a buffer by its pin and keeps it from later repairs, and repairs the
design with a 10% slew margin for the via resistance that the flow's
extraction leaves out.

Results
-------

Static drop at the workload's power, each partition at 16.92 mW:

========== ======================== ========================
Net        12.5 um pairs            Seven slots, joined halos
========== ======================== ========================
VDD_AON    0.83% (5.21 mV)          0.62% (3.92 mV)
VDD_FT     0.93% (5.87 mV)          0.78% (4.92 mV)
VSS        1.77% (11.1 mV)          0.94% (5.94 mV)
========== ======================== ========================

The workload drew 74.55 mW after the change. VDD_AON is now worst in the
spine's east half (285.0, 149.9), and VDD_FT and VSS at partitions. With the
partition grid's 0.15% and 0.12%, the block's drop is at most 1.06% of its
2.4% budget at the workload's power.

The final layout was built from commit 1843b93 with the top constraints of
commit b8d2826, which keep the standard derate on the partition instances.
It was checked with ``--only slack,electrical,routing``, ``--only drc`` and
``--only grid,lvs``:

========= ============ ============
Mode      setup SS     hold FF
========= ============ ============
func      +85.3 ps     +10.9 ps
func_off  +85.3 ps     +11.3 ps
shift     +581.9 ps    +10.9 ps
========= ============ ============

Setup is now bound by the service counters' read of their SRAM. The slack
moved with the new synthesis and constraints. The grid change is on M8 and
M9, which carry no signals.

Electrical passed 19 of 19 items (worst slew 0.3166 ns at SS, against
0.32), routing 6 of 6 with no router marker, grid 9 of 9, lvs 7 of 7 and drc
3 of 3. The kit deck's rules for M6 to V9, run in KLayout on a GDS with the
new grid, report only V6.M7.AUX.2 (68) and V7.M8.AUX.2 (401), the via arrays
under wide straps that stock grids also break; the old grid gave 68 and 730.

A first drc run failed ``gds/wires: 203905 wires, vias or pins of the
database are missing from the GDS``. It read a GDS merged before the layout
was rebuilt for the constraint change. The GDS was merged again from the
same DEF and the run repeated.

Not checked
-----------

- drc judged 232 of the die's 1,156 windows of 10 um, the sample that the
  command draws. The other windows are unchecked.
- The drop figures rest on the SRAMs' specified power and on a partition
  drawn at one node, so they are estimates.
- The own checks and flat timing were not run again on this layout.
