Partition sign-off
==================

The routed partition of :doc:`005_partition_route` (``12_eco.def`` and its
GDS) went through three whole sign-off runs with four threads. The first
took 13 minutes, since every check that needs the final netlist stopped at
once, and the other two about an hour each, while the top's runs shared the
machine. The layout did not change between them.

First run
---------

Eight checks could not run, because the final netlist did not load::

  ERROR equiv        0 of 1 items passed, 27 s
          error run: yosys exited with 1: .../layout/final.v:96685: ERROR: Cannot add cell
          `\scan_start_scan_in_0_' because a signal with the same name was already created

The scan stitch gave the inverter at the start of an odd chain and its output
net one name. The net is now ``scan_start_net_<port>``. The same name left
the net without parasitics (``parasitics``), and structure, crossings, rtl,
gatesim, power and ir stopped at the same netlist. The bench did not build
because the top's register file had no model in the configuration
(``Cannot find file containing module: 'fakeregfile_64x64'``), and its
``[[macro]]`` entry was added. Timing, routing, LVS and DRC passed already.

Second and third runs
---------------------

The second run passed every check but ``record``, which had no row yet. The
third, with ``--record``, wrote 16 figures to ``runs/signoff.csv``. Its bench,
gatesim, coverage and mutants failed in the resets runs of the top bench,
which read an APB register without ``pslverr`` while ``rst_n`` was asserted::

  FAIL  bench        13 of 15 items passed, 3285 s
          fail run/test=resets: BENCH FAIL at 99807.536 ns (cycle 84870): STATUS read 00000000
          without pslverr: access 99733.4 to 99778.4 ns, rst_n from 99748.7 ns

That is the top's APB response register, fixed in the RTL after this run
was built. The partition's RTL and layout are not involved. A fourth run of
bench, gatesim, coverage and mutants alone on the fixed RTL passed all four
(mutants: two survivors, in ``sack_merge`` and ``part_egress``), and failed
only on the pending rows of these checks, which were then removed::

  FAIL  bench        15 of 16 items passed, 1904 s
          fail pending/*: nothing fails under the pending row flow_partition:bench: remove the row

With the third run for every other check, no check of the partition fails.

================== ============================== =============================
Check              Figure                         Limit
================== ============================== =============================
setup (func, SS)   +52.1 ps                       0
hold (all, FF)     +9.5 ps                        0
hold (all, SS)     +25.6 ps                       0
port skew          13.9 ps                        5% of the period or 30 ps
clock latency      166 ps, skew 32 ps             --
clock pin slew     46.4 ps (TT)                   60 ps
router markers     0                              0
DRC                0 judged markers               0
power              16.9 mW, SRAMs 12.6 mW         --
static drop        0.98 mV, 0.15% (VDD)           0.6%
utilization        53.1%                          52% planned
================== ============================== =============================

The SRAMs count exactly their required power (four 256x128 at 2.4 mW and
two 256x64 at 1.5 mW): in ``power/instances.tsv`` their Liberty gives no
internal power and a few microwatts of switching on their output nets, since
the sign-off views are the kit's without its power groups. Every figure that
rests on the SRAMs' typical-only views is an estimate.

Not checked
-----------

- DRC ran on 45 of the die's 224 windows of 10 um, as the command does for a
  die of this size, and 26,722 markers lie in rules that stock blocks break
  too.
- The kit has no antenna rules and no LVS deck at device level: LVS traced
  the metal to the cells' pins, with the SRAMs as black boxes.
