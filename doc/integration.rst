Integration notes
=================

Carbon-LRC goes to chip integration as one hard block, ``carbon_lrc``, a
332.64 um square with the four flow partitions (``flow_partition``) placed
and routed inside it. The chip has eight of these blocks, one per monitored
link. The top logic runs on VDD_AON and the partitions on the switched rail
VDD_FT, both at 0.7 V, with a common VSS. Signals are routed on M1 to M7,
and the supplies reach the chip's bumps on M8 and M9.

This note describes release 1.1, which differs from release 1.0 only in the
test-mode isolation at the top (Test), release 1.2, which adds spare
cells to both levels for later metal-only fixes (Release 1.2), and release
1.3, which makes every clamp enable follow the rail request and the rail
term by a metal-only change of the 1.2 top on two of its spares (Release
1.3). Release 1.2 changes no function, pin, constraint, chain or placed cell
of release 1.1, and release 1.3 no cell, pin or chain of release 1.2.
Release 2.0 is a 950 MHz grade of the function of release 1.3, built again
from synthesis at both levels (Release 2.0). Releases 1.4 and 2.1 add the
skid rule of :doc:`interface` (Flow control) and lay out each grade's top
again (Release 1.4).

We list here what the chip must provide and what it gets. The ports and
registers are described in :doc:`interface` and the partition's floorplan in
:doc:`floorplan`. A figure that comes from a run names its record in
``runs/`` (runs/014 is ``runs/014_release.rst``).

Hand-off
--------

``make handoff`` delivers release 1.4 (Release 1.4) in ``build/handoff/``
and the 950 MHz grade, release 2.1 (Release 2.0, Files), in
``build/handoff/grade_950/``, and ``make handoff-1-2`` release 1.2 (Release
1.2, Files). At
release 1.1 (commit 1691e1d) it filled ``build/handoff/`` with
the top as the release 1.1 ECO leaves it, with the partition of release
1.0, as described here. The top's
files come from the ECO's routed database and DEF
(``build/carbon_lrc_eco/1_eco.odb`` and ``1_eco.def``), its GDS
(``build/carbon_lrc_eco/carbon_lrc.gds``) and its netlist. The partition's
files come from its routed layout after the flow's ECO stage, as in release
1.0. The target also takes the off-on and idle-power results of the
project's own checks on the sign-off command's final views, so ``make
signoff`` must run first. The target stops when those views are not the
same routed layouts, or when either check fails.

==================================== ================================================== ========================= =================
File                                 Contents                                           Made by                   Corner, mode
==================================== ================================================== ========================= =================
``carbon_lrc.gds``                   Top layout with the partitions merged              ``make gds-eco``          --
``flow_partition.gds``               Partition layout                                   ``make gds-partition``    --
``carbon_lrc.lef``                   Top abstract, supply pins free on M9               ``make views-eco``        --
``flow_partition.lef``               Partition abstract, supply pins free on M6         ``make views-partition``  --
``carbon_lrc.odb``                   Routed top database of the release 1.1 ECO         ``make eco-layout``       --
``flow_partition.odb``               Routed partition database after the ECO stage      ``make eco-partition``    --
``carbon_lrc.def``                   The same top layout as DEF                         ``make eco-layout``       --
``flow_partition.def``               The same partition layout as DEF                   ``make eco-partition``    --
``carbon_lrc.v``                     Top netlist without fillers, taps or supplies      ``make views-eco``        --
``flow_partition.v``                 Partition netlist, the same way                    ``make handoff``          --
``carbon_lrc_pg.v``                  Top netlist with every cell and supply pin         ``make views-eco``        --
``flow_partition_pg.v``              Partition netlist, the same way                    ``make handoff``          --
``carbon_lrc_SS.lib``, TT, FF        Top timing view of each corner                     ``make views-eco``        that corner, func
``flow_partition_SS.lib``, TT, FF    Partition timing view of each corner               ``make views-partition``  that corner, func
``carbon_lrc_SS.spef``, TT, FF       Top parasitics                                     ``make views-eco``        one extraction
``flow_partition_SS.spef``, TT, FF   Partition parasitics                               ``make handoff``          one extraction
``constraints/eco/carbon_lrc_*.sdc`` Top modes func, func_off and shift of release 1.1  source files              every corner
``constraints/carbon_lrc_*.sdc``     The release 1.0 mode files and the common file     source files              every corner
                                     that the release 1.1 files source
``constraints/flow_partition_*.sdc`` Partition modes and the ports file that they       source files              every corner
                                     source
``carbon_lrc.upf``                   Power intent of the block, release 1.1             ``make eco-sources``      --
``scan_chains.txt``                  Chains of both levels with ports, length, clock    ``make handoff``          --
                                     and domain
``carbon_lrc_scan_order.txt``        Flop order of the top's chains 8 to 11             ``make stitch-top``       --
``flow_partition_scan_order.txt``    Flop order of the partition's two chains           ``make stitch-partition`` --
``results/off_on.log``               Off-on four-state run of the final netlists, with  ``make own-checks-eco``   no timing
                                     a test-mode entry
``results/idle_power.log``           Idle against workload power of the standard cells  ``make own-checks-eco``   SS, func
``results/idle_power_idle.tsv``      Idle power by level and group, in W                ``make own-checks-eco``   SS, func
``results/idle_power_workload.tsv``  Workload power by level and group, in W            ``make own-checks-eco``   SS, func
``SHA256SUMS``                       Hash of every file above                           ``make handoff``          --
==================================== ================================================== ========================= =================

The check results are those of ``CHECK_DATA=final``, the setting that
``make signoff`` uses. ``logs/`` keeps the logs of the steps that
``make handoff`` runs itself.

Notes on the views:

- The partition's files, the scan chain list and both order files are those
  of release 1.0. Release 1.1 adds no flop to a chain.
- The routed databases are in the router's own format and need the version
  that ``tools/README.rst`` gives. Other tools read the DEF with the kit's
  LEF and the partition abstract.
- The kit has no SRAM layouts, so ``fakeram_256x64``, ``fakeram_256x128``
  and ``fakeregfile_64x64`` are empty cells in both GDS files, which
  sign-off takes as black boxes. The DEF of each level places them.
- The kit's extraction rules hold one RC model, so the three SPEF files of a
  level are one extraction written under each corner's name.
- Each timing view was written in a session with one corner's cells and
  partition view loaded, in the func mode, with propagated clocks and
  extracted wires. The driving cell of the port budgets is left out of it,
  so the chip times its own drivers into the pins.
- A mode file sources its common file by the path ``constraints/...``, so
  the constraints are read from the hand-off folder. The port budgets call
  ``at_mean_arrival`` from the sign-off command's SDC helper
  (``/opt/signoff/sdc.tcl``), which the hand-off does not carry.
- ``carbon_lrc.v`` leaves out fillers, decaps and taps, and
  ``carbon_lrc_pg.v`` keeps them and connects every supply pin. In the top's
  netlist the partitions' VDD is on VDD_FT, every other cell's VDD on
  VDD_AON.

Release 1.2
-----------

Release 1.2 places groups of spare cells into the free sites of both routed
levels, 18 groups (216 spares) in the partition and 9 groups (110 spares) at
the top, 974 spares in the block. The partition's spares are on its VDD
(VDD_FT) and VSS, and the top's on VDD_AON and VSS. The groups, their ties
and their names are given in :doc:`spec` (Spare cells) and their places in
:doc:`floorplan` (Spare cells). Everything else is as in release 1.1: the
function, the pins, the constraints, the UPF and the scan chains.

Files
~~~~~

``make handoff-1-2`` fills ``build/handoff/`` with release 1.2, after ``make
signoff`` and ``make signoff-earlier``. It keeps the file names of release 1.1 and adds the two spare
maps. The partition's files come from its spare stage, which
starts from the routed partition of release 1.0, and the top's from its
spare stage, which starts from the release 1.1 ECO and reads the 1.2
partition's views.

=================================== ================================================= =============================== =================
File                                Contents                                          Made by                         Corner, mode
=================================== ================================================= =============================== =================
``carbon_lrc.gds``                  Top layout with the 1.2 partitions merged         ``make gds-spares-top``         --
``flow_partition.gds``              Partition layout                                  ``make gds-spares-partition``   --
``carbon_lrc.lef``                  Top abstract, supply pins free on M9              ``make views-spares``           --
``flow_partition.lef``              Partition abstract, supply pins free on M6        ``make views-spares``           --
``carbon_lrc.odb``                  Routed top database of release 1.2                ``make spares-top``             --
``flow_partition.odb``              Routed partition database of release 1.2          ``make spares-partition``       --
``carbon_lrc.def``                  The same top layout as DEF                        ``make spares-top``             --
``flow_partition.def``              The same partition layout as DEF                  ``make spares-partition``       --
``carbon_lrc.v``                    Top netlist without fillers, taps or supplies,    ``make views-spares``           --
                                    spares and ties included
``flow_partition.v``                Partition netlist, the same way                   ``make views-spares``           --
``carbon_lrc_pg.v``                 Top netlist with every cell and supply pin        ``make views-spares``           --
``flow_partition_pg.v``             Partition netlist, the same way                   ``make views-spares``           --
``carbon_lrc_SS.lib``, TT, FF       Top timing view of each corner                    ``make views-spares``           that corner, func
``flow_partition_SS.lib``, TT, FF   Partition timing view of each corner              ``make views-spares``           that corner, func
``carbon_lrc_SS.spef``, TT, FF      Top parasitics                                    ``make views-spares``           one extraction
``flow_partition_SS.spef``, TT, FF  Partition parasitics                              ``make views-spares``           one extraction
``spare_map_flow_partition.tsv``    Every spare and tie of the partition (Spare map)  ``make spare-maps``             --
``spare_map_carbon_lrc.tsv``        Every spare and tie of the top (Spare map)        ``make spare-maps``             --
``constraints/...``                 The constraint files of release 1.1, unchanged    source files                    every corner
``carbon_lrc.upf``                  Power intent of the block, release 1.1            ``make eco-sources``            --
``scan_chains.txt`` and the         The chains of release 1.1, unchanged              as in release 1.1               --
two order files
``results/off_on.log``              Off-on four-state run of the 1.2 final netlists,  ``make handoff``                no timing
                                    with a test-mode entry and the scan exit
``results/idle_power.log``          Idle against workload power of the standard cells ``make handoff``                SS, func
``results/idle_power_idle.tsv``     Idle power by level and group, in W               ``make handoff``                SS, func
``results/idle_power_workload.tsv`` Workload power by level and group, in W           ``make handoff``                SS, func
``SHA256SUMS``                      Hash of every file above                          ``make handoff``                --
=================================== ================================================= =============================== =================

The check results are those of the own checks on the sign-off command's
final views of release 1.2. Notes on the views:

- The partition's abstract is the same file as in releases 1.0 and 1.1,
  since the spares change no pin or blockage of the partition. The top's
  spare stage stops if it differs.
- The netlists, timing views and parasitics of both levels hold the spares,
  their ties and the tie nets. Every spare input is on a tie net and every
  spare output is open, so no timed path passes through a spare.
- The spares are on no chain, so the chain list and both order files are
  those of release 1.0.

Spare map
~~~~~~~~~

Each level has a spare map, a tab-separated file with one line for each
spare and each tie. Its first line, which begins with ``#``, names the script
and the database that wrote it, and its second line holds the column names:

============ ================================================================================
Column       Contents
============ ================================================================================
name         Instance name (``spare_g07_nand2_1``, ``spare_g07_nand2_1_tielo``)
master       Cell (``NAND2x1_ASAP7_75t_R``)
x_um, y_um   Place of the cell in um as the DEF gives it, in the level's own coordinates
orient       Orientation of the cell in its row (R0 or MX)
supply       Net of the cell's VDD pin
ground       Net of the cell's VSS pin
group        Group (``g07``)
kind         ``spare`` or ``tie``
============ ================================================================================

The partition's map is drawn in the partition's coordinates. For a copy in
the block, its places are moved by the instance's origin and orientation
(Placement). The partition's map has 432 cell lines (216 spares and 216
ties in 18 groups) and the top's 222 (110 spares and 112 ties in 9 groups).

Metal-only ECOs
~~~~~~~~~~~~~~~

A later fix on release 1.2 may change only these layers, which are the
levels' signal routing layers and the vias to the cells' pins:

- in the partition, V1 and M2 up to M6, with the vias between them;
- at the top, V1 and M2 up to M7, with the vias between them.

It never changes a cell, the cells' M1 or anything below it, or the power
grid. To take a spare into use, the fix cuts the spare's own tie net and
routes the spare's inputs and output in metal. The spare's other inputs stay
on the tie, so they are held low. A spare SDFHx1 that is taken into use must
be joined to a clock leaf and stitched into a chain of its own clock and
power domain, and the chain list and order files then change with it. The
spare map gives each spare's place and supply.

The first such fix is release 1.3 (Release 1.3), which closes the
scan-exit hazard that runs/017 shows. Release 1.2 keeps that hazard: when
``scan_mode`` is lowered before ``rst_n`` is asserted, a loaded open phase
leaves 260 of the 268 clamps open while ``pwr_req`` falls and the rail is
cut.

Release 1.3
-----------

Release 1.3 closes the scan-exit hazard and the rail-loss opening that
releases 1.1 and 1.2 leave, by one change at the top made in metal alone.
Every functional clamp enable is now the rail term AND ((open phase AND
``pwr_req`` flop) OR ``scan_mode``), so no partition output passes while
``pwr_req`` or the rail term is low, in any state or mode (:doc:`spec`,
Power). A fall of ``pwr_good`` outside a power sequence closes every clamp
at once, and the system answers it with ``rst_n`` and a new POWER_UP
(:doc:`interface`, Rail loss). The test protocol and its exit order are
unchanged. The partition is that of release 1.2, with its views and its
run.

The change takes two spares of group g04, beside the power controller, into
use: ``spare_g04_and2_1`` (AND2x2) and ``spare_g04_inv_1`` (INVx2). Their
tie cells stay in place with unloaded outputs, and so does ``u_test_inv``.
Eight nets change their connections (:doc:`spec`, Metal change of release
1.3). No cell is added, removed, moved or resized, fillers included, so the
base layers and M1 are those of release 1.2.

The change is routed on M2 to M7 with vias V1 to V6. V7, M8, V8, M9, V9 and
Pad are unchanged, so the power grid is that of release 1.2. A mask set for
1.3 therefore differs from 1.2's in M2 to M7 and V1 to V6 alone.

Files
~~~~~

``make handoff`` fills ``build/handoff/`` with release 1.3, after ``make
signoff``, under the file names of release 1.2. The top's files come from
the 1.3 layout stage (``make scan-exit-layout``), the partition's from the
1.2 spare stage.

=================================== ================================================= =============================== =================
File                                Contents                                          Made by                         Corner, mode
=================================== ================================================= =============================== =================
``carbon_lrc.gds``                  Top layout with the 1.2 partitions merged         ``make gds-scan-exit``          --
``flow_partition.gds``              Partition layout of release 1.2                   ``make gds-spares-partition``   --
``carbon_lrc.lef``                  Top abstract, supply pins free on M9              ``make views-scan-exit``        --
``flow_partition.lef``              Partition abstract, supply pins free on M6        ``make views-spares``           --
``carbon_lrc.odb``                  Routed top database of release 1.3                ``make scan-exit-layout``       --
``flow_partition.odb``              Routed partition database of release 1.2          ``make spares-partition``       --
``carbon_lrc.def``                  The same top layout as DEF                        ``make scan-exit-layout``       --
``flow_partition.def``              The same partition layout as DEF                  ``make spares-partition``       --
``carbon_lrc.v``, ``_pg.v``         Top netlists without and with physical cells      ``make views-scan-exit``        --
``flow_partition.v``, ``_pg.v``     Partition netlists, the same way                  ``make views-spares``           --
``carbon_lrc_SS.lib``, TT, FF       Top timing view of each corner                    ``make views-scan-exit``        that corner, func
``flow_partition_SS.lib``, TT, FF   Partition timing view of each corner              ``make views-spares``           that corner, func
``carbon_lrc_SS.spef``, TT, FF      Top parasitics                                    ``make views-scan-exit``        one extraction
``flow_partition_SS.spef``, TT, FF  Partition parasitics                              ``make views-spares``           one extraction
``spare_map_flow_partition.tsv``    Every spare and tie of the partition, all free    ``make spare-maps``             --
``spare_map_carbon_lrc.tsv``        Every spare and tie of the top, the two in use    ``make spare-map-scan-exit``    --
                                    marked ``used``
``constraints/...``                 The constraint files of releases 1.0, 1.1 and     source files                    every corner
                                    1.3; the 1.3 mode files are in
                                    ``constraints/scan_exit/``
``carbon_lrc.upf``                  Power intent of the block, release 1.3            ``make scan-exit-sources``      --
``scan_chains.txt`` and the         The chains of release 1.0, unchanged              as in release 1.1               --
two order files
``results/off_on.log``              Off-on four-state run of the 1.3 final netlists,  ``make handoff``                no timing
                                    with a test-mode entry and the scan exit
``results/idle_power.log``          Idle against workload power of the standard cells ``make handoff``                SS, func
``results/idle_power_idle.tsv``     Idle power by level and group, in W               ``make handoff``                SS, func
``results/idle_power_workload.tsv`` Workload power by level and group, in W           ``make handoff``                SS, func
``SHA256SUMS``                      Hash of every file above                          ``make handoff``                --
=================================== ================================================= =============================== =================

In the top's spare map the kind of a spare in use is ``used``, and its
counts are 110 spares (2 used), 112 ties and 9 groups. The 1.3 mode files
source those of release 1.1 and keep their case values, each rechecked
against the new term in a comment. The UPF names the same two isolation
signals as in release 1.1.

Open weaknesses
~~~~~~~~~~~~~~~

- A loaded state with both the open phase and the ``pwr_req`` flop at 1
  still keeps the rail requested and the clamps open after a wrong-order
  exit, onto partitions in shifted states. Only the exit order avoids it.
- If ``pwr_good`` rises again after a rail failure without ``rst_n``, the
  clamps open two ``clk`` edges later onto partitions whose state is
  undefined. The system must answer every rail failure with ``rst_n``.
- ``evt_valid`` falls 633.1 ps after ``rst_n`` reaches its pin, at SS,
  47.1 ps later than one ``clk`` period less the chip's 590 ps share
  (586 ps), so the chip cannot count on ``evt_valid`` being low at its
  first ``clk`` edge after it asserts ``rst_n``. The own reset-to-ready
  check on the final views of release 1.3 shows it (:doc:`spec`, Speed
  grades). ``desc_ready`` (629.6 ps against 706 ps) and ``apb_pready``
  (473.3 ps after ``presetn``, against 6,000 ps) meet their limits. This
  stays open in release 1.3. The 1.4 top meets the limit (Release 1.4).

Release 1.4
-----------

Release 1.4 delivers every descriptor taken in SERVING to its partition,
also when POWER_DOWN finds it waiting in the ingress skid register, and
DRAIN waits for it (:doc:`interface`, Flow control and Power sequence). The
change is in the top's RTL alone, so the 1.4 top is laid out again from
synthesis on the 1.2 partition, and the 950 MHz grade's top in the same way
as release 2.1 on its own partition. For the chip:

- The slot is unchanged. Both tops keep the die, the partition and SRAM
  places, the grid, the bumps and the shape and place of all 568 pins,
  copied from the 1.0 top's floorplan (``pin_places`` in
  ``flow/release_1_4/top.tcl``).
- Every top file is new, and a mask set differs from 1.3's in every layer
  of the top. The partitions' files are those of release 1.2 and 2.0.
- The top's chains keep their ports, clocks, domains and lengths, but their
  flop order is that of the new stitch, so the top's order file differs.
- The spare map lists 9 groups, 110 spares and 112 ties at the top, every
  spare free.
- The UPF is that of release 1.3. The constraints
  (``constraints/release_1_4/``) source those of release 1.3 and add the
  reset-to-ready bounds of :doc:`spec`, Speed grades, which bind only where
  the timer follows the synchronizers' clear arcs, as the layout stages do.
- The clamps and the power controller's kept gates stand in the final
  netlist as synthesis built them (``kept_cells`` in
  ``flow/release_1_4/top.tcl``), as in the 2.1 top.

``make handoff`` fills ``build/handoff/`` with release 1.4 under the file
names of Release 1.3, Files, and the release's mode files in
``constraints/release_1_4/``. The top's files come from
``build/carbon_lrc_1_4_spares`` and its views, the partition's from the 1.2
spare stage, and the spare maps, off-on and idle-power results from the own
checks of release 1.4 on the sign-off command's final views.

Open weaknesses of the 1.4 top:

- Those of Release 1.3 that concern the scan exit order and a rail failure
  without ``rst_n`` stand. After a wrong-order exit the controller runs on
  from the loaded state until the reset takes it, and may raise ``pwr_req``
  and open the clamps again with the rail up, as :doc:`interface`, Test
  mode, allows. No clamp is open while ``pwr_req`` or the rail term is low.
  Only the exit order avoids the run-on.

Release 2.0
-----------

Release 2.0 is a second speed grade of the block, 950 MHz, beside the
850 MHz grade of releases 1.2 and 1.3. It has the function of release 1.3,
built again from synthesis at both levels, and drops ``u_test_inv``, which
had no load in release 1.3. The chip places one grade in each slot. The
supplies, the UPF's isolation signals, the power sequence, the test
protocol, the scan ports and chain lengths, and the port budgets outside
the block are the same in both grades. The figures below are derived in
:doc:`spec` (Speed grades).

What differs
~~~~~~~~~~~~

========================================= ===================== =====================
Figure                                    850 MHz grade         950 MHz grade
========================================= ===================== =====================
``clk`` period in func and func_off       1,176 ps              1,052 ps
``pclk``, and ``clk`` in scan shift       10 ns                 10 ns
Bound on the asynchronous ports           1,176 ps              1,052 ps
``rst_n``, shortest (4 pclk + 16 clk)     58.8 ns               56.8 ns
``presetn``, shortest (4 pclk + 4 clk)    44.7 ns               44.2 ns
RESET and CLEAR, at least                 321 ns (273 cycles)   287 ns (273 cycles)
Uncontended latency (13 cycles)           15.3 ns               13.7 ns
SRAM power for drop, 256x128              2.4 mW                2.69 mW
SRAM power for drop, 256x64, event buffer 1.5 mW                1.68 mW
SLVT share of the block's cells           3.9%                  5.9%
Standard-cell leakage, idle, SS           0.473 mW (runs/022)   about 0.65 mW
========================================= ===================== =====================

The standard cells' power of the 950 MHz grade comes from the workload run
at the new period, in the sign-off records, and so do its static drop and
its idle ratio. The leakage of the grade is an estimate, scaled from the
measured 850 MHz figure by the cells' leakage in the kit's Liberty.

Thresholds
~~~~~~~~~~

The grade's copy of the kit-cell wrappers names SLVT cells: an ICGx1 in
``clock_gate``, an AND2x2 in ``clamp_and`` and an OR2x2 in ``clamp_or``.
Their functions are those of the RVT cells of the 850 MHz grade. In the
final top the four partition clock gates, the 268 ANDs of the partition
clamps, ``u_power.u_open_and`` and ``u_power.u_open_or`` are SLVT. Repair
swapped ``u_power.u_rail_and`` and ``u_power.u_req_or`` to RVT and
``u_power.u_req_and`` to LVT at the same size, and sized the 21
register-bank gates up to x5 to x8, 16 of them in SLVT and 5 in LVT. Every
other SLVT cell is one that synthesis or repair chose for timing. The share
is 4.8% of the partition's cells and 14.5% of the top's, 5.9% of the block
against the limit of 35%.

Port timing
~~~~~~~~~~~

The chip keeps the budgets of Ports and budgets in absolute time: 470 ps for
the descriptor interface, 590 ps for the event interface and 4 ns for APB
and scan shift, with the same driving cell and load. The block meets its
paths in the rest of the shorter period, 582 ps inside for the descriptor
inputs and 462 ps for the event outputs, less 35 ps of uncertainty and the
distance of the port registers' clock from the mean. The chip times the
block with the timing views of the grade, whose arcs differ from those of
the 850 MHz grade.

``desc_ready``, ``evt_valid`` and ``apb_pready`` fall in the cycle in which
their reset is asserted (:doc:`interface`, Resets), within one period less
the chip's share after the reset reaches its pin. The grade's layout stages
time these paths through the reset synchronizers' clear arcs, and the own
reset-to-ready check reads them on the final views at SS: ``desc_ready``
falls 414.7 ps after ``rst_n`` (limit 582 ps), ``evt_valid`` 323.9 ps
after it (limit 462 ps) and ``apb_pready`` 521.5 ps after ``presetn``
(limit 6,000 ps). The 850 MHz grade's 1.4 top is timed the same way and
meets its limits: ``evt_valid`` falls 413.9 ps after ``rst_n`` (limit
586 ps) and ``desc_ready`` 515.6 ps after it (limit 706 ps), runs/029.

Files
~~~~~

``make handoff`` writes release 1.3 in ``build/handoff/`` (Release 1.3,
Files) and the grade beside it in ``build/handoff/grade_950/``, under the
same file names, so one set replaces the other in the slot. ``make
handoff-950`` writes the grade's folder alone. Both need ``make signoff``
first, and stop when the grade's sign-off views are not its routed layouts
or when one of its own off-on, idle-power and spare-map checks fails. The
grade's files come from its spare stages, ``build/flow_partition_950_spares``
and ``build/carbon_lrc_950_spares``, and its views are written by the same
view scripts as those of release 1.2. The ``SHA256SUMS`` of
``build/handoff/`` lists the files of both grades.

=================================== ========================================================
File in ``build/handoff/grade_950`` Source in the 950 MHz grade
=================================== ========================================================
``carbon_lrc.gds``                  ``build/carbon_lrc_950_spares/carbon_lrc.gds``
``flow_partition.gds``              ``build/flow_partition_950_spares/flow_partition.gds``
``carbon_lrc.odb``, ``.def``        ``build/carbon_lrc_950_spares/1_spares.odb``, ``.def``
``flow_partition.odb``, ``.def``    ``build/flow_partition_950_spares/1_spares.odb``, ``.def``
``carbon_lrc.lef``, ``.v``,         ``build/carbon_lrc_950_spares/views/``
``_pg.v``, ``_SS.lib``, TT, FF,
``_SS.spef``, TT, FF
``flow_partition.lef``, ``.v``,     ``build/flow_partition_950_spares/views/``
``_pg.v``, ``_SS.lib``, TT, FF,
``_SS.spef``, TT, FF
``spare_map_flow_partition.tsv``,   The own spare-map check on the grade's final views,
``spare_map_carbon_lrc.tsv``        18 groups in the partition and 9 at the top, every
                                    spare free
``constraints/grade_950/*.sdc``     ``constraints/grade_950/``
``constraints/*.sdc``               ``constraints/carbon_lrc_common.sdc``,
                                    ``flow_partition_ports.sdc`` and
                                    ``flow_partition_shift.sdc``, which the grade's
                                    files source
``carbon_lrc.upf``                  ``build/grade_950/src/upf/carbon_lrc.upf``
``scan_chains.txt`` and the two     ``build/flow_partition_950/scan_chains.txt`` and
order files                         ``build/carbon_lrc_950/scan_chains.txt``
``results/off_on.log``,             The own off-on and idle-power checks on the grade's
``idle_power.log``,                 final views
``idle_power_idle.tsv``,
``idle_power_workload.tsv``
=================================== ========================================================

The grade's folder holds none of the constraint files of releases 1.0, 1.1
and 1.3, only its own mode files and the three that they source. The
partition's abstract of the grade has the content of release 1.2's. The
chains keep their ports, clocks, domains and lengths, but their flop order
is that of the stitch in the grade, so the order files differ.

The slot
~~~~~~~~

The grade keeps the 332.64 um die, the places and orientations of the four
partitions and the three top SRAMs, the partition's outline, pins and SRAM
row, the power grid on M5 to M9, and the bumps, all read from the routed
DEFs of both grades. The floorplan of the grade's top copies the shape and
place of every pin from the floorplan DEF of the 850 MHz top rather than
placing the pins anew (``pin_places`` in ``flow/grade_950/top.tcl``). The
PINS section of the grade's routed top, before and after its spare stage,
is identical to that of release 1.3, all 568 pins (565 signal pins and the
three supply pins). Either grade therefore fits the same slot with the
same routing to the block's ports.

Open weaknesses of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off of the grade is open. The partition's run
  (``flow_partition_950``) fails one case of the locked bench,
  ``test=idle,then=isolation,rail_fall``, on the partition's final netlist
  under the RTL top. That case shifts random scan patterns with the clamps
  open, and where the top has no chains the bench takes the partitions for
  RTL without chains. The routed partition's chains then load random state
  that leaves as events, which the bench calls unexpected. This is a
  limitation of the bench. The partition's netlist without chains passes
  the case, and so does the top's own run with the top netlist. Every other
  check of the partition's run passes or does not apply, with setup at
  +52.0 ps and hold at +7.3 ps. The top's levels check needs the
  partition's run to say PASS, so the grade's top says OPEN through that
  check alone. Its other checks pass or do not apply, with setup at
  +13.1 ps and hold at +11.7 ps (runs/029).
- The 2.1 top's worst setup path and its worst hold path in flat timing
  are the same, from ``evt_ready`` into the read enable of the event
  buffer's register file: +13.1 ps of setup at SS and +5.3 ps of flat hold
  at FF, between the port's budgets of 590 ps and 0.

Placement
---------

The views are drawn in R0 with the origin at the die's lower left corner,
and we built and signed off the block in that orientation. The west and
east pins are on M4 and the south pins on M5, each in its layer's preferred
direction, as are the M8 and M9 straps. A mirrored placement (MX, MY, R180)
keeps those directions, and a rotation by 90 degrees does not.

The bump sites lie on a 50 um grid that starts 16.32 um from the origin in
both axes, so the block must be placed where the chip's bump array matches
that grid.

Inside the block the partitions stand in a 2x2 array around a horizontal
spine. The north copies are placed as drawn and the south copies mirrored
about the x axis, so that every copy has its pins on the spine side.

========== ============ ====================== =========== ===============
Instance   Place        Origin (um)            Orientation Pins face
========== ============ ====================== =========== ===============
u_part0    north west   6.480, 194.670         R0          south
u_part1    south west   6.480, 5.130           MX          north
u_part2    north east   171.936, 194.670       R0          south
u_part3    south east   171.936, 5.130         MX          north
========== ============ ====================== =========== ===============

A partition is 154.008 x 132.840 um. The spine runs from y = 137.97 to
194.67 um (56.7 um) and the channel between the columns from x = 160.488 to
171.936 um (11.448 um). The spine holds the top logic, its two counter
SRAMs and the event buffer at the east end, and each partition's clamps and
clock gate next to its pins.

Pins
----

Every signal pin is on the die edge. The positions below are those of the
released layout of runs/014, and release 1.1 keeps every pin where it was.

================================= ====== ===== =============================
Pins                              Edge   Layer Position (um)
================================= ====== ===== =============================
desc_valid, desc_ready,           west   M4    y = 140.028 to 192.636
desc_data[383:0]
evt_valid, evt_ready,             east   M4    y = 152.508 to 164.316
evt_data[63:0]
apb_*, pclk, presetn              south  M5    x = 133.980 to 165.276
clk                               south  M5    x = 166.812
scan_*, pwr_req, pwr_good, rst_n  south  M5    x = 167.388 to 198.684
VDD_AON, VDD_FT, VSS              face   M9    under the bumps (Power, Bumps)
================================= ====== ===== =============================

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) and ``pclk`` at 100 MHz. The two are
asynchronous, and the block crosses between them by handshakes and
synchronizers of its own. ``clk`` enters at the south edge below the centre of the spine,
where the block's tree has its root. The constraints take 35 ps of setup and
8 ps of hold uncertainty on both clocks, and 5% of on-chip variation.

The clock-pin slew limit is 70 ps at the slow corner on every clock-tree
pin, set in every mode's constraints as ``set_max_transition
-clock_path``. The sign-off limit is 60 ps at TT on clock pins. On the
release 1.0 layouts the worst clock-tree pin reads 61.8 ps at SS in the
partitions and 57.6 ps at the top, and sign-off reads 41.1 ps (partition)
and 36.8 ps (top) on the clock pins at TT (runs/014). Release 1.1 adds only
the two flops of the rail synchronizer to the top's tree, on the leaf of the
controller's ``pwr_good`` synchronizer.

Ports and budgets
-----------------

The block's timing assumes that the chip drives every input like a
``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF. A budget is the
share of the period that the chip may use outside the block, counted from
the mean clock arrival at the block's port registers. The block meets its
paths in the rest of the period. Hold is timed with no delay outside the
block (0 ps).

=============================== ============= ============= ===== ==================================
Ports                           func,         shift         Clock Notes
                                func_off
=============================== ============= ============= ===== ==================================
desc_*                          470 ps        4 ns          clk   Registered at the pins
evt_*                           590 ps        4 ns          clk   Driven from registers
apb_*                           4 ns          4 ns          pclk
scan_en, scan_mode,             held at 0     4 ns          clk
scan_in[10:0]
scan_in[11]                     held at 0     4 ns          pclk
scan_out[7:0]                   clamped to 0  4 ns          clk   Open only in test mode, rail up
scan_out[10:8]                  470 ps        4 ns          clk
scan_out[11]                    4 ns          4 ns          pclk
=============================== ============= ============= ===== ==================================

In shift both clocks run at 100 MHz. In func_off VDD_FT is off, the clamps
hold every partition output at 0 and the partition clock gates are shut, so
nothing from a partition is timed.

The asynchronous ports are bounded inside the block in every mode. Every
path from ``pwr_good``, ``rst_n`` or ``presetn`` into the block takes at most
1,176 ps, as does the path from the register of ``pwr_req`` to its pin, and
none of them has a hold check. The chip routes ``pwr_req`` and ``pwr_good``
to the regulator with no timing requirement of its own.

Power
-----

============ ======= ================================================================
Supply       Voltage Feeds
============ ======= ================================================================
VDD_AON      0.7 V   Top logic, clamps, partition clock gates, the top's SRAMs
VDD_FT       0.7 V   The four partitions, SRAMs included, switched by the board
VSS          0 V     Both, joined in metal
============ ======= ================================================================

The UPF has two supply states, FT_ON and FT_OFF. Both rails are at 0.7 V,
so no signal needs a level shifter, and the block holds no power switch,
since the board switches VDD_FT on request of ``pwr_req``. Every partition
output (67 per copy, 268 in all) passes a clamp on the always-on side, an
AND gate that forces 0 while the partition is isolated, so the chip needs
no isolation cell. The UPF names these clamps as the isolation cells. Its
isolation signals are ``u_power/clamp_open`` for the functional outputs
and ``u_power/scan_open`` for the two chain outputs of each partition. In
release 1.0 the chain outputs' isolation signal was ``scan_mode``.

Bumps
~~~~~

The bumps form a 7 x 7 array at 50 um pitch with 16 um pads, their centres
at 16.32 + 50k um from the origin. Power and ground alternate in a
checkerboard. A power bump over a partition carries VDD_FT, and every other
power bump VDD_AON. Each pad lands on the M9 straps of its net that lie
under it. The array, north row first, with x and y of the centres in um:

======= ======= ======= ======= ======= ======= ======= =======
y \\ x  16.32   66.32   116.32  166.32  216.32  266.32  316.32
======= ======= ======= ======= ======= ======= ======= =======
316.32  VSS     VDD_FT  VSS     VDD_AON VSS     VDD_FT  VSS
266.32  VDD_FT  VSS     VDD_FT  VSS     VDD_FT  VSS     VDD_FT
216.32  VSS     VDD_FT  VSS     VDD_AON VSS     VDD_FT  VSS
166.32  VDD_AON VSS     VDD_AON VSS     VDD_AON VSS     VDD_AON
116.32  VSS     VDD_FT  VSS     VDD_AON VSS     VDD_FT  VSS
66.32   VDD_FT  VSS     VDD_FT  VSS     VDD_FT  VSS     VDD_FT
16.32   VSS     VDD_FT  VSS     VDD_AON VSS     VDD_FT  VSS
======= ======= ======= ======= ======= ======= ======= =======

That is 25 VSS, 16 VDD_FT and 8 VDD_AON bumps.

Static drop
~~~~~~~~~~~

The block's static drop is budgeted at 2.4% of the supply (16.8 mV) from
the bumps, at the workload's power. That is 3% at 1.25 times that power.
The top's grid takes 1.8% and each partition's grid 0.6%. The chip must
hold the supplies at the bumps.

======== =============== ==================== =============== ===============
Net      Top grid        Partition grid       Sum             Budget
======== =============== ==================== =============== ===============
VDD_AON  0.50%           --                   0.50%           1.8%
VDD_FT   0.78%           0.15% (VDD)          0.93%           2.4%
VSS      0.94%           0.11%                1.05%           2.4%
======== =============== ==================== =============== ===============

The figures are those of release 1.0, from its release run, runs/014. The
workload drew
74.4 mW at SS in all, 16.9 mW in each partition. Serving with no traffic,
the standard cells draw 1.006 mW, 3.0% of the workload's 33.118 mW.

Power sequence
~~~~~~~~~~~~~~

Software turns VDD_FT on with CMD.POWER_UP and off with CMD.POWER_DOWN
(:doc:`interface`, Power sequence). The power controller runs on ``clk``,
and every control below changes at a ``clk`` edge.

========== ================================ ======= ========= =========== ================
State      Ends                             pwr_req Clamps    Partition   Partition clock
                                                              reset
========== ================================ ======= ========= =========== ================
OFF        POWER_UP, once the counter       low     closed    asserted    off
           clear after rst_n is over
UP_WAIT    pwr_good seen high, two or three high    closed    asserted    off
           edges after it rises
RESET      16 cycles                        high    closed    asserted    on
CLEAR      257 cycles at least, until no    high    open      released    on
           partition is busy
SERVING    POWER_DOWN                       high    open      released    on demand
DRAIN      every partition idle and every   high    open      released    on demand
           credit home
DOWN_WAIT  pwr_good seen low                low     closed    asserted    off
========== ================================ ======= ========= =========== ================

The clamps close, the partition reset is asserted and ``pwr_req`` falls at
the same edge, as DOWN_WAIT begins, so the regulator may cut VDD_FT as soon
as it sees ``pwr_req`` low. On the way up the clamps open and the reset is
released at the edge that begins CLEAR. The table clear starts in the third
cycle of CLEAR and writes all six SRAMs of every partition in 256 cycles.
Once ``pwr_good`` has been seen high, RESET and CLEAR take at least 273
cycles (321 ns), and CLEAR also waits until every partition has finished
its clear.

The regulator must follow these rules:

- ``pwr_good`` rises only once VDD_FT is within its operating range, and
  falls when the rail is switched off.
- VDD_FT stays on while ``pwr_req`` is high. From release 1.3 a fall of
  ``pwr_good`` in CLEAR, SERVING or DRAIN isolates every partition at once,
  through the rail term, and must be answered with ``rst_n`` and a new
  POWER_UP (:doc:`interface`, Rail loss). Releases 1.0 to 1.2 showed it in
  STATUS only and left the partitions unisolated.
- ``pwr_good`` is sampled by two ``clk`` registers, so each level must last
  at least two ``clk`` periods to be seen. The controller leaves DOWN_WAIT
  only once it has seen ``pwr_good`` low.
- ``pwr_req`` comes from a register through one OR gate (the scan_mode
  override), so it does not glitch while ``scan_mode`` is steady.

In test mode the clamps follow ``pwr_good`` itself. They close as soon as it
falls, with or without ``clk``, and open only once it has been high across
two ``clk`` edges.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer in their own clock domain. ``clk`` must run during ``rst_n``
and ``pclk`` during ``presetn``. A minimum length counts periods of both
clocks, and both parts apply.

========= ======================= ============== ==========================================
Reset     Minimum length          At 850 and     What it resets
                                  100 MHz
========= ======================= ============== ==========================================
rst_n     4 pclk + 16 clk         58.8 ns        The clk domain, power controller included
presetn   4 pclk + 4 clk          44.7 ns        The pclk domain (the APB port)
========= ======================= ============== ==========================================

A reset of one domain alone does this:

- ``rst_n`` alone puts the controller into DOWN_WAIT. The clamps close, the
  partitions' reset is asserted and ``pwr_req`` falls, so VDD_FT is turned
  off. After release the controller reaches OFF once ``pwr_good`` is seen
  low, and the service counters are cleared in 256 cycles, during which a
  POWER_UP is held. The flow tables are lost, and the next power-up clears
  them. The pclk domain is left as it was, and an APB access to any register
  but ID ends with ``apb_pslverr`` while the clk domain is in reset.
- ``presetn`` alone resets the APB port and its side of the handshake. The
  clk domain, the flows, the counters and the power state are left as they
  were. An access in progress is abandoned, and a command that it carried
  may or may not take effect.
- The partitions on VDD_FT have no reset pin on the block. The controller
  holds them in reset while VDD_FT is off and for the 16 cycles of RESET in
  each power-up.
- With ``scan_mode`` high, ``rst_n`` resets the controller, but ``pwr_req``
  stays high and the clamps follow the rail until ``scan_mode`` falls. This
  ends a test session (Test).

Test
----

Every register is a scan flop except the synchronizers. The block has 12
chains, each in one clock domain and one power domain:

===== ============ ============= ====== ===== ====== ==================================
Chain Port in      Port out      Flops  Clock Domain Flops in
===== ============ ============= ====== ===== ====== ==================================
0-7   scan_in[n]   scan_out[n]   2,161  clk   PD_FT  chain c of u_part p, for n = 2p + c
8     scan_in[8]   scan_out[8]   793    clk   PD_AON top
9     scan_in[9]   scan_out[9]   794    clk   PD_AON top
10    scan_in[10]  scan_out[10]  793    clk   PD_AON top
11    scan_in[11]  scan_out[11]  50     pclk  PD_AON top
===== ============ ============= ====== ===== ====== ==================================

The lengths are those of runs/014. Release 1.1 adds no flop to a chain,
because its rail synchronizer is left off the chains like the other
synchronizers. Release 1.2 adds none either, since its spare flops are on
no chain (Release 1.2). A chain of odd length starts with an
inverter, so every ``scan_out`` repeats its ``scan_in`` uninverted as many
shifts later as the chain is long. ``scan_chains.txt`` in the hand-off lists the chains of both levels,
and the two order files list the flops of each chain.

- ``scan_mode`` is static. It must be high through shift and capture and
  low in functional operation. It holds ``pwr_req`` high, so the regulator
  must raise VDD_FT for chains 0 to 7, and the clamps open once the rail is
  up. In release 1.0 ``scan_mode`` opened the clamps at once.
- ``scan_en`` is the shift enable, timed on ``clk`` and driven into a buffer
  tree. It also enables every partition clock gate.
- Chains 0 to 10 shift on ``clk`` and chain 11 on ``pclk``, both at 100 MHz.
- In functional operation ``scan_en``, ``scan_mode`` and ``scan_in`` must be
  held low.

The tester must keep to this protocol (:doc:`interface`, Test mode):

1. Enter test mode only from OFF or SERVING, never during a power sequence.
2. Raise ``scan_mode``. ``pwr_req`` rises at once.
3. Wait until ``pwr_good`` is high, then for at least 3 rising ``clk`` edges
   before the first shift. Two edges are for the rail synchronizer and the
   third covers a rise of ``pwr_good`` close to an edge. The clamps are open
   after them.
4. Shift and capture with ``scan_mode`` held high.
5. To leave, with ``clk`` running, ``scan_en`` low and ``scan_mode`` still
   high, assert ``rst_n`` for at least its minimum length of 4 pclk and
   16 clk periods (200 ns with both clocks at 100 MHz, as in shift), and
   ``presetn`` with it, since chain 11 has shifted the register port. Then
   lower ``scan_mode``.

The reset clears the controller's open phase and its ``pwr_req`` flop, so
the clamps close when ``scan_mode`` falls, as ``pwr_req`` falls. The
regulator then cuts VDD_FT and the block is left in OFF, whatever state the
test began in. ``rst_n`` has no part in the rail term, so the wait of step 3
counts from ``pwr_good`` alone. Release 1.0 had no exit sequence, and a
shift could leave the clamps open while the rail fell.

Estimates
---------

The kit's SRAM views are typical only, and the same view serves every
corner. The constraints derate the SRAM cells by 10% (0.90 early, 1.10
late) against 5% elsewhere. We count the figures that rest on them as
estimates:

- setup through the SRAMs, at SS on the release 1.0 views: into a partition
  SRAM's write data +60.6 ps and from its read data +230.6 ps, into the
  top's event buffer +173.0 ps and from the counter SRAMs +256.5 ps (flat
  timing, runs/014);
- the SRAM arcs in the SS and FF timing views of both levels;
- the static drop and the power, which count each SRAM at its specified
  power (1.5 mW for a 256x64 SRAM or the event buffer, 2.4 mW for a 256x128
  SRAM).

The power figures also come from a run without cell delays, which leaves out
glitch power.
