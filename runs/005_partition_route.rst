Partition clock tree and routing
================================

The partition was taken from its detailed placement to a filled, routed
layout with ``make eco-partition gds-partition views-partition``, four
threads, in 2.5 minutes from the floorplan. Setup is timed at SS and hold at
FF, every mode loaded, 5% OCV and the SRAMs derated by 10%.

Clock tree
----------

The tree starts at ``clk`` in the middle of the south edge. Clock wires are
priced on M5 and built from LVT BUFx4 to BUFx12 with a skew limit of 30 ps and
a register slew aim of 70 ps at SS. It has 75 buffers in three levels, a
latency of 160 to 168 ps and 67 ps of largest register slew.

The six SRAM clock pins leave the net for the build. Each then gets a buffer
of its own at its pin, driven by the net that feeds the nearest leaf buffer.
The wire to the pins clocks the SRAMs 50 to 75 ps after the registers
(``report_arrival``: 209 to 240 ps at the SRAMs). That skew stays, for the
reasons that the paths by class at the tree give:

====================== ============ ==========
Paths                  setup        hold (FF)
====================== ============ ==========
from the SRAM outputs  +222.7 ps    +183.5 ps
into the SRAM inputs   +4.9 ps      +20.9 ps
from the inputs        +199.2 ps    +3.3 ps
to the outputs         +161.0 ps    +54.0 ps
====================== ============ ==========

The read from the SRAMs, which the plan took as the tightest stage, has over
200 ps to spare, while the merge and sort logic into the write data of the
scoreboard SRAMs is the longest path
(``u_merge.stored_right_under[14]`` to ``u_score1_hi.u_macro/wd_in[31]``,
1,124 ps of data). SRAMs on the registers' latency would lose about 50 ps on
that path. The cost is hold at the SRAM inputs, which already need 50 ps by
their Liberty.

Stages
------

=============== =========== ======== ============ ========= ======== ======== ============
Stage           setup WNS   TNS      hold WNS     overflow  markers  cells    utilization
=============== =========== ======== ============ ========= ======== ======== ============
7 placement     +46.1 ps    0        +17.8 (SS)   --        --       23,603   52.5%
8 clock tree    +4.9 ps     0        +7.5 ps      --        --       24,211   52.8%
9 global route  +18.0 ps    0        +9.1 ps      0         --       24,809   53.1%
10 route        +40.0 ps    0        +8.2 ps      0         0        24,809   53.1%
12 ECO          +40.0 ps    0        +8.2 ps      0         0        24,809   53.1%
=============== =========== ======== ============ ========= ======== ======== ============

Setup in func at SS, hold over all modes at FF, hold of the placement at SS
with ideal clocks. Placement and tree stages use placed-wire estimates, global
route its guides, and the routed stages extracted wires. Cells count taps and
exclude fillers. SLVT is 1,024 of 21,843 logic cells (4.7%).

Hold repair aims 6 ps past the limit, the room that flat timing of the two
levels may take. It added 617 buffers at the tree and 646 at global route,
mostly on the scan links in shift mode, on the descriptor inputs (input
``-min 0`` against the mean arrival) and on the SRAM inputs. Global routing
used 12.8% of the capacity of M2 to M6, with the tightest gcell at 102%.
Detailed routing converged from 2,225 markers to none in six iterations, and
``check_wiring`` found no fault. The kit has no antenna rules, and
``check_antennas`` found nothing on the global routes.

ECO
---

With nothing failing, the ECO stage writes the finished database unchanged.
Its repair branch was run once on a copy with the hold margin raised to
12 ps: it took out the fillers, added 338 hold buffers, routed them with no
marker in 26 s and filled again (func setup +39.9 ps, hold +15.2 ps).

Not checked here
----------------

Flat timing with the top, and the port skew of the partition's registers
against the top's tree, which the top's runs cover.
