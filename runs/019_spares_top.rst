Release 1.2: spare cells at the top
===================================

The top of release 1.2 is the release 1.1 top with 9 groups of spare
cells, one beside each unit cluster and one beside each partition's pin
field, and the 1.2 partition of runs/018 in its four places. The group, the
ties, the names and the counts are those of :doc:`../doc/spec` (Spare
cells).

Order of the work
-----------------

As in the partition, the count came first: the 1.1 database holds 11,337
logic cells, so 1% is 113 spares, which is 9 groups, one for each of the
nine places that the plan names. The two groups beside the power controller
and the APB port add a DFFASRHQNx1 with a tie low and a tie high, so the
goals are 110 spares and 112 ties, 222 cells and 112 tie nets. The
configuration with those goals was committed with the stage (da7e8cc),
after the stage's trial runs had printed the same counts and before any
sign-off run.

The stage
---------

``flow/spares/top_spares.tcl`` (``make spares-top``) reads
``build/carbon_lrc_eco/1_eco.odb``, times the partitions by the 1.2
partition's views, and stops first if the 1.2 partition's abstract differs
from the one in the 1.1 database. It is byte-identical, since the spares
change no pin or blockage of the partition. Each anchor is found by query:

- A unit cluster's anchor is the mean place of its cells, by hierarchical
  name: the ingress's skid and broadcast registers (1,033 cells), the
  steering logic's credit counters and valid flags (16), the merge, event
  buffer and counters at the east end (1,306), the power controller (31)
  and the APB port (105).
- A pin field's anchor is the mean of the partition instance's 418 signal
  pins, on the partition's spine edge.

The steps after the anchors are the partition's. The stage takes 2 min 40 s
on 4 threads, most of it the extraction and timing of the report::

    groups: 9, spares: 110, ties: 112, cells added: 222
    fillers removed: 639, added: 81
    tie nets: 112, nets routed: 112, other nets routed again: 0
    start cells moved: 0
    router markers: 0

Eight of the nine groups moved, by 0.5 to 18.9 um. The spine is dense in
M2 and M3, and at six anchors the window held two units or fewer clear of
other nets' wires. The pin-field windows lie among the clamps, where three
held no unit clear, so those groups sit in the spine 1.1 to 10.5 um from
the partition edge, g07 after the longest of them (16.9 um). The east-end
group moved 18.9 um from the middle of the merge queues to their north
edge. The groups of the power controller and the APB port stand in the
channel between the south partitions, just south of the spine, where those
units are placed.

Sign-off
--------

``signoff run --record signoff/carbon_lrc_spares.toml``, after the
partition's run, with the machine shared::

    PASS  frozen       8 of 8 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 329 s
    PASS  slack        63 of 63 items passed, 222 s
    PASS  ir           3 of 3 items passed, 1946 s
    PASS  drc          3 of 3 items passed, 2366 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS carbon_lrc_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The levels check read the 1.2 partition's run (runs/018). A first run
restricted to the layout checks, started before the partition's run had
ended, failed power and ir because that run's report did not yet exist;
every other check passed.

==================================== ================= =================
Figure (sign-off)                    Release 1.1       Release 1.2
==================================== ================= =================
Placed cells at the top              11,337            11,559
Utilization, partitions as macros    78.05%            78.07%
Setup at SS, func                    +85.87 ps         +85.87 ps
Setup at SS, func_off                +93.49 ps         +93.02 ps
Setup at SS, shift                   +536.02 ps        +536.02 ps
Hold at FF, every mode               +12.84 ps         +12.84 ps
IR drop VDD_AON, VDD_FT, VSS         0.50%, 0.78%,     0.50%, 0.78%,
                                     0.94%             0.94%
Power, workload at SS                74.446 mW         74.448 mW
Leakage at SS                        75.4 uW           75.5 uW
Wire length                          204,214 um        204,241 um
Clock pins at TT                     36.8 ps           36.8 ps
==================================== ================= =================

The 1.1 figures are those of the release 1.1 run (runs/016). The power
counts the four partitions at the power of their own runs. func_off loses
0.47 ps on its worst path. The stage's own extraction read 3.0 ps less in
func, with every path from an input port arriving 4.35 ps later and the
required times unchanged. That points at the port budgets' reference
register, which the constraints choose by the clock arrivals of the
extracted layout, but it was not traced further. Sign-off reads a change of
0.005 ps in func. Runs/021 traced it later to the stage itself: it
read its mode constraints before extraction, and the 1.1 stage after it.
Read the same way, the 1.1 and 1.2 databases give the same figures (86.65
ps in func after extraction, 83.74 ps before), so the spares change neither.
