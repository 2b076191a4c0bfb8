Release 1.2: spare cells in the partition
=========================================

Releases 1.0 and 1.1 hold no spare cells, so every fix changes the base
layers. Release 1.2 adds 18 groups of spare cells to the routed 1.0
partition, so that a later fix can be made in metal alone. The group, the
ties, the names and the counts are those of :doc:`../doc/spec` (Spare
cells), and the places those of :doc:`../doc/floorplan` (Spare cells).

Order of the work
-----------------

The counts came first. A probe of the routed 1.0 database counted 21,362
logic cells, so 1% is 214 spares, which is 18 groups of 12. The stage's
settings took 18 groups, and its first runs on the way to the committed
script printed 432 cells added and 216 tie nets, as the count gives. The
sign-off configuration with those goals (commit da7e8cc) and the stage were
committed together, before the first sign-off run judged the layout. The
specification's Spare cells section, written from the same count, was
committed later.

The stage
---------

``flow/spares/partition_spares.tcl`` (``make spares-partition``) reads
``build/flow_partition/12_eco.odb`` and sources the steps that both levels
share (``flow/spares/place_groups.tcl``):

- The grid: the rows hold 11,907 um2, so the area pitch for 18 groups is
  25.72 um. Exactly 18 lattice points fall on rows at a pitch of 27.01 um
  (scale 1.050) with the lattice offset by 0.65 and 0.15 of the pitch.
- The windows: free sites hold 31,437 um of row, of which 22,739 um is clear
  of every other net's shapes on M1 to M3 (414,703 shapes read). Each group
  takes the nearest window of 19.44 x 4.32 um that holds its 12 units in
  clear runs, at least 13.5 um from the windows taken before it.
- The edit: 1,213 fillers under the units come out, the 432 cells go
  straight onto free sites, every other cell keeps its place and status,
  the 216 tie nets are routed, and 169 fillers go back into the gaps.

The stage takes 18 s on 4 threads and stops on a moved start cell, a
rerouted start net, a router marker, a spare off VDD/VSS or with an input
off its tie, and a utilization outside the floorplan check's band. Its
report (``reports/1_spares.txt``)::

    groups: 18, spares: 216, ties: 216, cells added: 432
    fillers removed: 1213, added: 169
    tie nets: 216, nets routed: 216, other nets routed again: 0
    start cells moved: 0
    router markers: 0
    utilization: 52.91% before, 53.07% after

Ten groups stand at their grid point and eight moved. A group moved where
the window at its point held fewer than its 12 units clear of other nets'
wires: under the descriptor and control pins on the south edge (g01 by 2.2
um, g03 by 25.7 um, g05 by 2.4 um), and in the middle column beside the
entry pair (g06 by 18.8 um, g07 by 3.5 um, g09 by 4.6 um). g04
(14.1 um) and g11 (1.4 um) moved to keep 13.5 um from the windows of g03
and g06. Every group of the east half is within 1.4 um of its point.

Sign-off
--------

``signoff run --record signoff/flow_partition_spares.toml`` on the stage's
layout, with the machine shared::

    PASS  frozen       8 of 8 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  slack        54 of 54 items passed, 301 s
    PASS  drc          3 of 3 items passed, 2283 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS flow_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first run failed ``frozen``: its clock-tree and logic items count each
spare SDFHx1 as an added register and clock sink, though its clock is tied
low. The configuration now excepts ``spare_*`` with that reason, and no
other spare is counted by either item. The goals measured 432 cells added,
0 removed, 0 moved and 216 nets rerouted.

=============================== ================= =================
Figure (sign-off)               Release 1.0       Release 1.2
=============================== ================= =================
Placed cells                    21,362            21,794
Utilization                     52.91%            53.07%
Setup at SS, func and func_off  +39.1 ps          +39.1 ps
Setup at SS, shift              +5,386.2 ps       +5,386.2 ps
Hold at FF, every mode          +8.1 ps           +8.1 ps
Static IR drop                  0.149%            0.149%
Power, workload at SS           16.875 mW         16.875 mW
Leakage at SS                   100.8 uW          101.1 uW
Wire length                     188,722 um        188,771 um
Clock pins at TT                41.1 ps           41.1 ps
=============================== ================= =================

The 1.0 figures are those of the release 1.1 run (runs/016), on the same
1.0 layout. The spares add 32.8 um2 of cells and 0.36 uW of leakage. No
slack moves by more than 0.01 ps. The partition's abstract is byte-identical to
1.0's, and the timing views differ only in the capacitance of a few pins,
by up to 0.014 fF, where a tie wire runs beside an input net.
