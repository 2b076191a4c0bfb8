Top clock tree
==============

The top's tree starts at clk on the south edge below the spine's centre. Four
of its sinks are the partition clock gates ``u_pcg0`` to ``u_pcg3``, which
stand at the partitions' clock pins, and behind each gate lies the partition's
own tree. The three top SRAMs leave the net for the build and are hung on
leaf buffers of the ungated trunk afterwards.

First builds
------------

Against the views of the placed partition the tree was 41 levels deep, with
latencies of 1,231 to 1,261 ps and a slew of 2,451 ps on each gated partition
clock. The placed partition has ideal clocks, so its view puts the load of
its whole tree on the clock pin (2,091 fF). Setup missed by 531 ps on
``u_pcg1.u_cell/ENA``. Views written from the partition's tree checkpoint
give the pin 5.3 fF and an insertion delay of about 210 ps.

With those views the tree builder balanced the gates' inputs with the top's
registers, so the partitions' registers were clocked about 210 ps after the
top's (CTS-0927: ``clk reaches a clock gate or divider 293.7 ps before its
last register``). The broadcast descriptor bits then took 913 hold buffers.

Fix
---

- The gates leave the net for the build as the SRAMs do. They then get a
  branch of their own from the root: a buffer at the clk pin, one at the
  spine's centre and one for each column of partitions.
- The registers' tree gets delay buffers at its root, one at a time, until
  its mean latency reaches the partitions' registers' mean, which is the
  arrival at each partition clock pin plus the insertion delay that the
  partition's slow view gives for the slew at that pin.
- The port budgets count from the mean register arrival. In a session that
  holds every mode, the budget helper of the constraints averages over all
  scenes, and in func_off it picked an event queue register, whose clock that
  mode stops, as the reference of every port: hold there read -216.5 ps (TNS
  -63.3 ns). The top now reads each mode's constraints after the tree with
  only that mode's scenes visible, as a sign-off session of one mode does.

Results
-------

========================================== ============ =========== ============
Views and tree                             func setup   func hold   hold buffers
========================================== ============ =========== ============
placed partition views                     -531.4 ps    -239.8 ps   89
tree views, gates balanced with registers  +108.5 ps    +7.1 ps     913
own gate branch, delay, all scenes         +1.1 ps      +6.2 ps     2,586
own gate branch, delay, scenes by mode     +123.1 ps    +8.4 ps     1,441
routed partition views                     +35.4 ps     +7.5 ps     --
========================================== ============ =========== ============

Setup at the slow corner, hold at the fast one, placed wires. With the routed
views four delay buffers bring the top's registers to 443.4 ps against
431.8 ps for the partitions' registers; the tree itself has 11.8 ps of skew
and a largest register slew of 64.8 ps at the slow corner.

Most hold buffers sit on the descriptor inputs and the skid registers, whose
clock gates put them later than the mean arrival that the port budgets count
from, and on scan chain links. Whether the skid registers stay within the
port skew limit is for the clocks check of the whole sign-off run, which has
not been run on the top.
