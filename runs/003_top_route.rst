Top routing
===========

Global routing of the top (M2 to M7, M1 for pin access) ended without
overflow, the tightest spot being the channel mouth at the south-east
partition (110% of what detailed routing can fill). The first detailed route
left 203 markers:

================ ====== ==========================================
Kind             Count  Where
================ ====== ==========================================
Short            178    174 on M6 against a partition's obstruction
Metal Spacing    22     by the partition pin edges
Lef58EolKeepOut  3      ends of M5 ground straps at the edges
================ ====== ==========================================

The shorts lie at the partitions' signal pins (``srcs: net:_03415_
inst:u_part1``, ``bbox = (12.0850, 137.9200) - (12.1540, 137.9520) on Layer
M6``). The pins are 24 nm wide on M5, every 0.2 um, and the top's M5 straps
ran up to the partition edge over some of them (a strap at x = 12.18 um), so
the router entered those pins with a via from M6, inside the partition's M6
obstruction.

Fix
---

The partitions' grids in the top now have a halo of 1.08 um, so the
standard-cell grid stops that far from each partition. No rows lie in that
band, which the floorplan already cuts for the macro halo, so no rail loses
its straps.

Results
-------

Routed against the partition's routed views:

=============== =========== ============ ========== ======= =========
Stage           func setup  func hold    overflow   markers cells
=============== =========== ============ ========== ======= =========
global route    +132.5 ps   +9.2 ps      0          --      15,581
detailed route  +148.9 ps   +8.6 ps      --         0       15,581
ECO             +148.9 ps   +8.6 ps      --         0       15,581
=============== =========== ============ ========== ======= =========

Setup at the slow corner and hold at the fast one, in the flow's own timing
(global-route estimates, then extraction). func_off reads the same setup and
+7.8 ps of hold, shift +484.9 ps and +8.6 ps. The cell count includes 5,029
taps and no fillers. The ECO stage found nothing to repair. Rebuilt after the
chain clamp change, the top again routed with 0 markers, at +132.8 ps of
setup and +8.3 ps of hold, with 15,658 cells. The GDS holds the
partition's layout and the kit's cells; the SRAMs stay empty cells.
