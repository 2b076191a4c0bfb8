Integration notes
=================

Carbon-LRC is handed to chip integration as one hard block, ``carbon_lrc``,
with the four flow partitions already placed inside it. The chip has eight
of these blocks, one per monitored link. This note lists what the chip must
provide and what it gets.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``:

- GDS of the top with the partitions merged, and of the partition alone;
- LEF abstract of the top and of the partition;
- Liberty of the top at SS, TT and FF, each written in its own session with
  one corner loaded;
- the final netlists of both levels, with scan stitched;
- SPEF of both levels at each corner;
- the SDC of each mode (``constraints/carbon_lrc_*.sdc``);
- the UPF (``upf/carbon_lrc.upf``).

The macros' views are ASAP7's fakeram and fakeregfile, whose Liberty is
typical only. Sign-off derates them by 10%, and every figure that rests on
them is an estimate.

Clocks and resets
-----------------

- ``clk`` runs at 850 MHz and enters at the south edge below the centre of
  the spine. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``.
- ``rst_n`` and ``presetn`` may be asserted at any time, asynchronously. Each
  must be held for its minimum length (:doc:`interface`, Resets) with its
  clocks running.
- ``pwr_req`` and ``pwr_good`` are asynchronous to both clocks. The chip
  routes them to the VDD_FT regulator with no timing requirement beyond the
  block's own maximum delay.

Ports and budgets
-----------------

The block's timing assumes that neighbouring blocks drive and load every
port like a BUFx4 cell with 5 fF, and leave it these shares of the period
outside the block:

========= =============== ==================================================
Ports     Outside budget  Notes
========= =============== ==================================================
desc_*    470 ps          West edge, registered at the pins
evt_*     590 ps          East edge, driven from registers
apb_*     4 ns            South edge, on ``pclk``
scan_out  470 ps, 4 ns    Outside test mode, chains 8 to 10 and chain 11
all       4 ns            In scan shift, at 100 MHz
========= =============== ==================================================

Power
-----

The block has two supplies at 0.7 V and a common ground. VDD_AON feeds the
top logic and VDD_FT the four partitions. The board switches VDD_FT on
request of ``pwr_req``, and must report the rail on ``pwr_good``. The block
clamps every partition output on the always-on side, so no isolation cell is
needed at the chip level. The bump array has a 50 um pitch, VDD and VSS in a
checkerboard, VDD_FT over the partitions and VDD_AON elsewhere. The block's
static drop is budgeted at 2.4% of the supply at the peak workload's power,
0.6% in the partition grids and 1.8% in the top grid.

Test
----

``scan_mode`` must be high through shift and capture, and low in functional
operation. It holds ``pwr_req`` high and the clamps open. The block has 12
chains: 8 in the partitions (VDD_FT), 3 in the top on ``clk`` and one on
``pclk`` (VDD_AON). Every chain is shifted at 100 MHz.
