# Carbon-LRC

Carbon-LRC classifies TCP retransmissions on one monitored 200GbE link. It
takes one 384-bit segment descriptor per cycle at 850 MHz, or at 950 MHz in
its faster speed grade, keeps the state of
2,048 flows in four flow partitions on a switched rail (VDD_FT), and sends a
64-bit event for every retransmission, classed as fast retransmit, timeout or
spurious. The top, with the descriptor ingress, event merge, service counters,
event buffer, power controller and APB port, runs on VDD_AON. The block is
built on ASAP7, from SystemVerilog RTL to GDS at both levels.

<img src="runs/carbon_lrc_1_4.png" width="240" alt="Routed top of release 1.4: four partitions around the spine">
<img src="runs/carbon_lrc_950.png" width="240" alt="Routed top of the 950 MHz grade (release 2.1) in the same outline: four partitions around the spine">
<img src="runs/spare_groups_carbon_lrc.png" width="240" alt="Spare groups of the release 1.2 top, in red, over the partitions and SRAMs in blue">
<img src="runs/spare_groups_flow_partition.png" width="240" alt="Spare groups of the release 1.2 partition, in red, over the SRAMs in blue">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

The block comes in two speed grades of the same function, outline, pins,
macro places and bumps, so that chip integration can place either in the
same slot ([doc/integration.rst](doc/integration.rst), Release 1.4 and
Release 2.0). The 850 MHz grade is the 1.2 partition with the 1.4 top. The
950 MHz grade is release 2.1.

Releases 1.4 and 2.1 are commit 2c23bc5. They mend a fault that every
earlier release has: a descriptor taken in SERVING that was still waiting
in the input skid register for a partition credit when POWER_DOWN took
effect was discarded and counted in DISCARDS, and its event never left.
Now every descriptor taken in SERVING reaches its partition, DRAIN waits
for the skid register to empty, and descriptors taken out of service are
counted at the input ([doc/spec.rst](doc/spec.rst), Top and Release 1.4).
The change is in the top's RTL alone (`eco/skid_drain/`, applied after the
1.1 and 1.3 patches, commit 5603e0a), so each grade's top is laid out
again from synthesis, with the same scripts, pin places and spare stage,
on the unchanged partitions. The testbench gains `test=drain_stall`
(POWER_DOWN with the input held by a full event path), which fails on the
1.3 RTL and passes with the mend
([runs/026_skid_drain.rst](runs/026_skid_drain.rst)). Both tops' flows
keep the clamps and the power controller's gates dont_touch from the
floorplan on, with a port buffer after each that drives an output, and the
1.4 top's stages time the reset-to-ready paths through the synchronizers'
clear arcs, as the 950 MHz grade's do (`constraints/release_1_4/`,
commits 6469f79 and 2c23bc5,
[runs/028_kept_cells_reset_ready.rst](runs/028_kept_cells_reset_ready.rst)).

The release run ([runs/028_kept_cells_reset_ready.rst](runs/028_kept_cells_reset_ready.rst))
is a clean clone with an empty build folder. Its `make signoff` at commit
6469f79 judged the 1.2 partition SIGNOFF PASS and the 950 MHz partition
SIGNOFF OPEN on the pending bench case alone; both partitions' layouts are
those of runs/026. Its tops failed the electrical check on nine outputs
without a port buffer and were stopped. Commit 2c23bc5 changes only the
tops' clock-tree stage: in the same clone both tops were built again from
that stage and judged by the commands of `make signoff`, with `--record`.
The 1.4 top says SIGNOFF PASS, in func, func_off and shift at every
corner, with frozen, the spare goals (222 cells added, 0 removed, moved or
resized, 112 nets rerouted) and levels passing. The 2.1 top passes every
other check and says OPEN through the levels check, which needs its
partition's PASS. The own checks on the same final views: those of release
1.4 all pass but the wrong-order exit case, and those of the grade all pass
but flat hold (both under Open and known). The reset-to-ready check now
passes for the 1.4 top, and the bad inputs of both grades
(`make own-checks-1-4-test`, `make own-checks-950-test`) all fail as they
must, the three that cut `u_open_and` among them. So the block is not
signed off as the requirements define it: the 850 MHz grade's two levels
say SIGNOFF PASS, but one own check of each grade fails, the 950 MHz
grade's levels say OPEN, and no single `make signoff` run judged all four
levels at one commit.

Earlier releases are 2.0 (commit add9431), 1.3 (bb67aaa), 1.2 (814b909),
1.1 (1691e1d) and 1.0 (023dc14). The ECO stages that made the 1.1, 1.2 and
1.3 tops (`flow/eco/`, the top spare stage of `flow/spares.mk` on the 1.1
top, and `flow/scan_exit/`) are not needed by the 1.4 top and stay in the
tree outside `make signoff` and CI. `make signoff-earlier` runs them. They
were last run, with the 1.3 top signed off, in the release run of commit
add9431 ([runs/025_release_2_0.rst](runs/025_release_2_0.rst)).
[signoff/pending](signoff/pending) holds only the 950 MHz partition's case.

CI (`.ci/run` on a clean clone of commit 2c23bc5, with an empty HOME,
while the two tops' sign-off runs shared the machine) passed in 33.6
minutes.

| Target | Limit | 850 MHz grade (1.2 partition, 1.4 top) | 950 MHz grade (release 2.1) | Runs |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns and 1.052 ns, slack >= 0 | partition +39.1 ps, top +79.2 ps (func, `evt_ready` into the event buffer's read enable); func_off +39.1 and +80.7 ps; shift +5.39 ns and +596.7 ps | partition +52.0 ps, top +46.6 ps (func, the same path); func_off +52.0 and +50.2 ps; shift +5.46 ns and +474.8 ps | 028 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +13.3 ps, every mode | partition +7.3 ps, top +11.7 ps, every mode | 028 |
| Flat timing across both levels | slack >= 0 | setup +38.9 ps (func, SS), hold +3.5 ps (FF, func and shift) | setup +49.3 ps (func_off, SS), hold -7.4 ps (FF, func and shift): missed | 028 |
| Reset to ready (`desc_ready`, `evt_valid`, `apb_pready` fall in the cycle of the reset) | period less the port's budget | 515.6 of 706 ps, 413.9 of 586 ps, 363.6 of 6,000 ps | 445.1 of 582 ps, 351.2 of 462 ps, 518.1 of 6,000 ps | 028 |
| Clock-tree slew, every tree pin | 70 ps at SS | 61.8 ps at SS | 61.4 ps at SS | 028 |
| Same slot | same die, pins, macro places, bumps | die, macro places and grids identical to release 1.3's; all 568 pin shapes and places identical | the same | 026 |
| Clamp enables | none high while `pwr_req` or the rail term is low | proved on the RTL and the final top netlist; 29 of 29 exit cases | proved on the grade's RTL and final top netlist; 29 of 29 exit cases | 028 |
| Spare cells | about 1% of each level's logic cells, in whole groups | partition 18 groups, 216 spares; top 9 groups, 110 spares (11,542 logic cells), none in use | partition 18 groups; top 9 groups, 110 spares (11,520 logic cells), none in use | 028 |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | 1.000 | 028 |
| Latency, uncontended | <= 20 cycles | 13 | 13 | 028 |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,438 | partition 19,249, top 5,448 | 028 |
| SLVT share | <= 35% | 4.5% of the block (top 12.7%) | 6.1% of the block (top 15.6%) | 028 |
| Idle power, standard cells at SS | <= 15% of full load | 3.5% (1.152 of 33.266 mW) | 3.6% (1.354 of 37.619 mW) | 028 |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.11%; top VDD_AON 0.66%, VDD_FT 0.78%, VSS 0.94% | partition VDD 0.16%, VSS 0.12%; top VDD_AON 0.75%, VDD_FT 0.87%, VSS 1.05% | 028 |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.6 mW in all | partition 18.8 mW each, top 82.9 mW in all | 028 |
| Outline | square, partitions at 52%; die at most 20,500 and 110,700 um2 | die 110,649 um2; partition 20,458 um2 at 53.1% | the same dies; partition at 53.4% | 028 |
| Channel between partitions, layers | <= 12 um; partition M1-M6, top M1-M7, power M8-M9 | 11.448 um; met | 11.448 um; met | 028 |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | clean at both levels | 028 |
| Off-on, reset and scan shift, four states | nothing unknown through a clamp; none after reset | pass; the wrong-order exit case fails (Open and known) | pass, benches at 1.052 ns | 028 |
| Equivalence, every mode | equal | both levels with their syntheses and chains, no input held | both levels with the 1.0 partition and 1.4 top syntheses and the grade's chains, no input held | 028 |
| Testbench on the final netlists | every run passes | pass, with `drain_stall` | top: 24 of 24, with `drain_stall`; partition: 23 of 24, the ECO-3 probe pending (a limit of the locked bench) | 028 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | partition 100% and 100%, top 100% and 99.6% | 028 |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | partition 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | 028 |

028 is [runs/028_kept_cells_reset_ready.rst](runs/028_kept_cells_reset_ready.rst):
the release run's sign-off of all four levels (the partitions at commit
6469f79, the tops at 2c23bc5, on the same partition layouts) and the own
checks of release 1.4 and of the grade at 2c23bc5, with the two tops run
with `--record` into [runs/signoff.csv](runs/signoff.csv). The partitions'
figures equal those of runs/027. The own checks' figures come from the
sign-off command's final netlists and parasitics.
[runs/README.rst](runs/README.rst) lists every run.

Open and known:

- The 950 MHz grade is not signed off: the partition's gate-level run of
  the locked bench's ECO-3 exit probe (`test=idle,then=isolation,rail_fall`)
  fails on the partition's netlist under the RTL top, because the bench,
  seeing no top chains, counts the events shifted into the partition's
  chains as unexpected. The same case passes on the partition's synthesized
  netlist and in the top's run with the top netlist. It is a pending row, so
  the partition says OPEN, and the top's levels check, which needs the
  partition's PASS, keeps the top from more than OPEN; under `--release`
  both fail.
- The 2.1 top misses hold in flat timing across both levels: -7.4 ps at FF
  in func and shift, from `evt_ready` into the read enable of the event
  buffer's register file (+7.7 ps on the layout of runs/027). The sign-off
  command times the top with the partition's timing views and passes hold.
  The port budgets count from a register clock pin at the mean clock
  arrival (`at_mean_arrival`): in flat timing that mean takes in the
  partitions' registers, and the input's launch counts from 194.6 ps at FF,
  56 ps before the register file's clock, against its 50 ps hold. The
  top's stages keep 6 ps of hold margin for flat timing, which did not
  cover this path. The own flat-timing check fails on it, so `make
  own-checks-950` ends with an error. A mend is a larger hold margin for
  the top's input paths in a new layout, or an ECO on this one; neither was
  made.
- The own check of the wrong-order scan exit (`make own-1-4-exit-order`)
  fails on the 1.4 top's final netlists. The bench loads the controller
  through the chains with open phase 1 and `pwr_req` flop 0 and every other
  chain bit at random, then lowers `scan_mode` before `rst_n`. Here the
  random bits leave the controller in a state whose next `pwr_req` flop is
  1, so one clk edge after `pwr_req` fell the flop sets while the open
  phase is still 1, and `pwr_req` and all 260 functional clamp enables rise
  at that edge: the wrong-order exit with both flops at 1 of the next item.
  The check counts the opening as a fault, and the isolations and releases
  as 5 for 4. The clamp proof holds on the same netlist: no enable is high
  while `pwr_req` is low. The random bits fall on the flops by the chain
  order, so the 1.4 top of runs/027 and the 2.1 top here draw states that
  do not reach it; the check's verdict depends on the stitch.
  `make own-checks-1-4` ends with an error.
- A wrong-order scan exit from a loaded state with both the open phase and
  the `pwr_req` flop at 1 still keeps the rail requested and the clamps
  open, onto partitions in shifted states. Only the exit order avoids it.
- After a rail failure, if `pwr_good` rises again without `rst_n`, the
  clamps open two clk edges later onto partitions whose state is
  undefined, so the system must answer every rail failure with `rst_n`
  ([doc/interface.rst](doc/interface.rst), Rail loss). No test judges that
  reopening.
- The testbench cannot load the state that the last unload leaves, since
  the RTL has no chains and the bench may not reach inside the design, so
  the wrong-order exit from open phase 1 and request flop 0 is covered by
  proof (1) and the four-state netlist cases alone.
- Proof (2) of release 1.3 is closed by property-directed reachability;
  plain k-induction to depth 20 did not close without more invariants.
- The kit's SRAM views are typical only, so the paths and power through
  them are estimates with a 10% derate; DRC is judged on a sample of
  windows, and ASAP7 has no LVS deck (metal is traced to the cells' pins);
  power comes from a zero-delay run.
- Two mutants survive at the top and one in the partition, which by
  reasoning over the RTL no bench run can show, with no proof by a tool
  (runs 012 and 015).
- The UPF is judged by no tool here.

## Building

The tools are the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout,
Verilator and the team's synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions and steps.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command, its parts side by side: the testbench, coverage and mutants through the sign-off command, the 1.1, 1.3 and 1.4 testbenches on the patched RTL, the proofs on the RTL, the unit bench, the partition flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels and of the 1.4 top, the floorplan checks and their bad-input tests, the 1.2 configurations read with their locked limits, and the same partition flow, equivalence and early sign-off of both levels for the 950 MHz grade |
| `make place-partition`, `make place-top` | Each level through detailed placement |
| `make route-partition`, `make route-top` | Each level through routing, ECO and GDS |
| `make release-1-4 GOAL=...`, `make release-1-4-layouts` | Any goal of the flow for the release 1.4 top (such as `route-top`, `gds-spares-top`, `views-spares`), in its own build folders on the 1.2 partition, and its final layout |
| `make eco-layout`, `make gds-eco` | The release 1.1 ECO on the routed 1.0 top, from the patched RTL's synthesis (outside `make signoff`) |
| `make spares-partition`, `make spares-top`, `make views-spares` | The release 1.2 spare stages on the 1.0 partition and the 1.1 top, and the views of both 1.2 levels |
| `make scan-exit-layout`, `make gds-scan-exit`, `make views-scan-exit` | The release 1.3 metal change on the routed 1.2 top, its GDS and picture, and its views (outside `make signoff`) |
| `make grade-950 GOAL=...` | Any goal of the flow (such as `place-partition`, `route-top`, `gds-spares-top`, `views-spares`) for the 950 MHz grade, in its own build folders |
| `make signoff` | Every layout of the newest releases from a checkout without build/ to GDS, the sign-off command on them (the 1.2 and 950 MHz partitions side by side, then the 1.4 and 2.1 tops), and the own checks of release 1.4 and of the 950 MHz grade (`THREADS=4` gives the recorded layouts; `SIGNOFF_JOBS` sets the sign-off runs' cores, `SIGNOFF_ARGS` passes `--release`, and `SIGNOFF_RECORD` names the configurations run with `--record`) |
| `make signoff-earlier` | After `make signoff`: the ECO stages of the 1.1, 1.2 and 1.3 tops, the sign-off command on the 1.0 partition and the 1.0 to 1.3 tops, and the own checks of those releases |
| `make handoff` | The views, spare maps and results of both grades for chip integration, after `make signoff`: release 1.4 in `build/handoff` and the 950 MHz grade (2.1) in `build/handoff/grade_950` (see [doc/integration.rst](doc/integration.rst)); `make handoff-1-2` gives release 1.2's |
| `make own-checks-scan-exit` | Every own check on the 1.3 views, the spare rules with spares in use, the 1.3 spare map, equivalence with no input held, the proofs on the final netlists and the four-state exit cases; `-test` runs the bad inputs |
| `make own-checks-1-4`, `make own-checks-950` | The own checks of the 1.3 views on the final views of the 1.2 partition and 1.4 top, or of the 950 MHz grade (benches at 1.052 ns), with the reset-to-ready timing; `-test` runs the bad inputs |
| `make proofs`, `make exit-cases` | The two proofs on the clamp enables, and the 29 four-state exit and rail cases (`exit-cases-release-1-2` shows the 12 that fail on 1.2) |
| `make own-checks`, `make own-checks-eco`, `make own-checks-spares` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing, clock slew, on the views of 1.0, 1.1 or 1.2 (with the equivalence of 1.1 to 1.0 in functional mode, and of 1.2 to its starts in every mode); `-test` targets run the bad inputs |
| `make spare-maps`, `make spare-pictures` | The spare map of each 1.2 level, and the pictures of its groups |
| `make hold-buffers-top` | The top's hold buffers counted by class |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
