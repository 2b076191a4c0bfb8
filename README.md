# Carbon-LRC

Carbon-LRC classifies TCP retransmissions on one monitored 200GbE link. It
takes one 384-bit segment descriptor per cycle at 850 MHz, or at 950 MHz in
its faster speed grade, keeps the state of
2,048 flows in four flow partitions on a switched rail (VDD_FT), and sends a
64-bit event for every retransmission, classed as fast retransmit, timeout or
spurious. The top, with the descriptor ingress, event merge, service counters,
event buffer, power controller and APB port, runs on VDD_AON. The block is
built on ASAP7, from SystemVerilog RTL to GDS at both levels.

<img src="runs/carbon_lrc_scan_exit.png" width="240" alt="Routed top of release 1.3: four partitions around the spine">
<img src="runs/carbon_lrc_950.png" width="240" alt="Routed top of the 950 MHz grade (release 2.0) in the same outline: four partitions around the spine">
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
same slot ([doc/integration.rst](doc/integration.rst), Release 2.0). The
850 MHz grade is the 1.2 partition with the 1.3 top. The 950 MHz grade is
release 2.0.

Release 2.0 (the 950 MHz grade) is commit add9431. It is the function of
release 1.3, built again from synthesis at both levels with clk at
1,052 ps, by the same scripts as the 850 MHz grade with the grade's
sources, constraints and settings (`make grade-950 GOAL=...`). Its copy of
the 1.3 sources drops the unloaded `u_test_inv` and names the SLVT cells in
the clock-gate and clamp wrappers ([doc/spec.rst](doc/spec.rst), Speed
grades). Synthesized for the shorter period, the partition closed on its
first layout with no threshold, lag or sizing change of its own; the top
took five trials, which copied the 850 MHz top's pin places and made the
stages time the reset-to-ready paths through the synchronizers' clear arcs
([runs/023_grade_950_layout.rst](runs/023_grade_950_layout.rst)).

Every check of the grade's own layouts passes in sign-off, in func,
func_off and shift at every corner, with the spare goals, and every own
check of release 1.3 passes on the grade's final views
([runs/024_grade_950_signoff.rst](runs/024_grade_950_signoff.rst)). The
grade is not signed off: the partition's run fails one case of the locked
testbench, the ECO-3 exit probe on the partition's netlist under the RTL
top, which the bench cannot judge (it counts the events that scan patterns
shift into the partition's chains as unexpected, since the top has no
chains in that view). The case stays in, as a pending row in
[signoff/pending](signoff/pending), so the partition says OPEN, and the
top, whose levels check needs the partition's PASS, can say no more.

Release 1.3 is commit bb67aaa. It closes the scan-exit hazard of releases
1.1 and 1.2, and the opening on a fall of `pwr_good` that the review of its
plan found, by one change at the top made in metal alone: every functional
clamp enable is now the rail term AND ((open phase AND `pwr_req` flop) OR
`scan_mode`), so no partition output passes while `pwr_req` or the rail
term is low, in any state or mode. The change takes two spares of the top's
group beside the power controller into use (an AND2x2 and an INVx2) and
rewires 8 nets on M2 to M7, with no cell added, removed, moved or resized
and the base layers, V7 and above unchanged. The partition is that of
release 1.2 ([runs/021_scan_exit_metal.rst](runs/021_scan_exit_metal.rst)).
Releases 1.2 (commit 814b909), 1.1 (1691e1d) and 1.0 (023dc14) are still
rebuilt from the same sources.

<img src="runs/scan_exit_change.png" width="110" alt="Close view of the release 1.3 change beside the power controller: the two spares in use in red, the controller's gates and flops in orange, and the five routed nets coloured by layer (M2 blue, M3 green, M4 yellow, M5 pink, M6 violet, M7 cyan)">

`make signoff` with `--release`, from a fresh clone of commit add9431
without a build folder, rebuilt every release of both grades, with all ten
routed DEFs byte-identical to the working build's, and the sign-off
command's whole runs again say SIGNOFF PASS for the 1.2 partition and the
1.3 top, with the own checks of release 1.3 passing
([runs/025_release_2_0.rst](runs/025_release_2_0.rst)). The 950 MHz
grade's runs in that clone say OPEN with `--record` and FAIL with
`--release`, on the pending case alone, and its own checks pass.
Release 1.3's own release run, from a fresh clone of commit bb67aaa with an
empty build folder, said SIGNOFF PASS for the 1.2 partition and the 1.3 top, in func, func_off and shift at
every corner, with frozen (13 of 13), goals (0 cells added, removed, moved
or resized, 8 nets rerouted), levels and record passing and nothing open
([runs/022_release_1_3.rst](runs/022_release_1_3.rst)). The own checks of
release 1.3 pass on its final views, among them both proofs and the 29
four-state exit and rail cases, and `make handoff` delivers release 1.3.
Since release 2.0, `make signoff` judges the newest levels of both grades. The 1.0
partition and the 1.0 and 1.1 tops were last judged by the release 1.1 run
([runs/016_release_1_1.rst](runs/016_release_1_1.rst)) and the 1.2 top by
the release 1.2 run ([runs/020_release_1_2.rst](runs/020_release_1_2.rst)),
on the same routed DEFs, and `make signoff-earlier` judges them again.
[signoff/pending](signoff/pending) holds only the 950 MHz partition's
case. Commits after add9431 change records and documents only.

CI (`.ci/run` on a clean clone of commit add9431, with an empty HOME, while
the release run shared the machine) passed in 11.6 minutes, with the 950 MHz
grade's partition flow through placement, the equivalence of its stitched
netlist and the early sign-off of both its levels added to its parts.

| Target | Limit | 850 MHz grade (1.2 partition, 1.3 top) | 950 MHz grade (release 2.0) | Runs |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns and 1.052 ns, slack >= 0 | partition +39.1 ps, top +39.0 ps (func, the rail term's path); func_off +39.1 and +93.6 ps; shift +5.39 ns and +538.3 ps | partition +52.0 ps, top +22.6 ps (func, `evt_ready` into the event buffer's read enable); func_off +52.0 and +22.2 ps; shift +5.46 ns and +461.7 ps | R, G |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +12.8 ps, every mode | partition +7.3 ps, top +15.0 ps, every mode | R, G |
| Flat timing across both levels | slack >= 0 | setup +38.9 ps (func, SS), hold +7.9 ps (FF) | setup +21.2 ps (func_off, SS), hold +2.5 ps (FF, func and shift) | R, G |
| Reset to ready (`desc_ready`, `evt_valid`, `apb_pready` fall in the cycle of the reset) | period less the port's budget | 629.6 of 706 ps, 633.1 of 586 ps (missed), 473.3 of 6,000 ps | 414.7 of 582 ps, 323.9 of 462 ps, 521.5 of 6,000 ps | 024 |
| Clock-tree slew, every tree pin | 70 ps at SS (clock pins 60 ps at TT) | 61.8 ps at SS; clock pins at TT 41.1 ps (partition), 36.8 ps (top) | 60.3 ps at SS | R, G |
| Same slot | same die, pins, macro places, bumps | -- | die, macro places and grids identical; all 568 pin shapes and places identical to release 1.3's | 023 |
| Clamp enables | none high while `pwr_req` or the rail term is low | proved on the RTL and the final top netlist; 29 of 29 exit cases | proved on the grade's RTL and final top netlist; 29 of 29 exit cases | R, G |
| Spare cells | about 1% of each level's logic cells, in whole groups | partition 18 groups, 216 spares; top 9 groups, 110 spares, 2 in use | partition 18 groups (22,064 logic cells); top 9 groups (11,210), none in use | R, G |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | 1.000 | R, G |
| Latency, uncontended | <= 20 cycles | 13 | 13 | R, G |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,468 | partition 19,249, top 5,470 | R, G |
| SLVT share | <= 35% | 3.9% of the block | 5.9% of the block (partition 4.8%, top 14.5%); 6.4% at placement | R, G |
| Idle power, standard cells at SS | <= 15% of full load | 3.0% (1.010 of 33.121 mW) | 3.7% (1.395 of 37.706 mW); 2.8% at placement | R, G |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.11%; top VDD_AON 0.50%, VDD_FT 0.78%, VSS 0.94% | partition VDD 0.16%, VSS 0.12%; top VDD_AON 0.73%, VDD_FT 0.87%, VSS 1.05% | R, G |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.4 mW in all | partition 18.8 mW each, top 83.0 mW in all | R, G |
| Outline | square, partitions at 52%; die at most 20,500 and 110,700 um2 | die 110,649 um2; partition 20,458 um2 at 53.1% | the same dies; partition at 53.4% | R, G |
| Channel between partitions, layers | <= 12 um; partition M1-M6, top M1-M7, power M8-M9 | 11.448 um; met | 11.448 um; met | R, G |
| Metal change of release 1.3 | no cell added, removed, moved or resized; 8 nets rerouted | 0, 0, 0, 0; 8; frozen 13 of 13 | -- (built from synthesis) | R |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | clean at both levels | R, G |
| Off-on, reset and scan shift, four states | nothing unknown through a clamp; none after reset | pass | pass, benches at 1.052 ns | R, G |
| Equivalence, every mode | equal | top with the 1.3 synthesis and the 1.0 chains, no input held | both levels with the 1.0 partition and 1.3 top syntheses and the grade's chains, no input held | R, G |
| Testbench on the final netlists | every run passes | pass | top: 24 of 24; partition: 23 of 24, the ECO-3 probe pending (a limit of the locked bench) | R, G |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | partition 100% and 100%, top 100% and 99.6% | R, G |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | partition 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | R, G |

R is the release run of release 1.3
([runs/022_release_1_3.rst](runs/022_release_1_3.rst), commit bb67aaa),
whose figures the release run of 2.0 repeated. G is the 950 MHz grade's
whole runs with `--record` and its own checks in the fresh clone of commit
add9431 ([runs/025_release_2_0.rst](runs/025_release_2_0.rst)), equal to
those of the working build ([runs/024_grade_950_signoff.rst](runs/024_grade_950_signoff.rst));
023 is [runs/023_grade_950_layout.rst](runs/023_grade_950_layout.rst) and
024 runs/024. Both grades' sign-off figures are recorded in
[runs/signoff.csv](runs/signoff.csv). The partition's figures are those of
the 1.2 partition, which 1.3 keeps, and the function, coverage and mutants
of the top are those of the 1.3 RTL. The own checks' figures come from the
sign-off command's final netlists and parasitics.
[runs/README.rst](runs/README.rst) lists every run.

Open and known:

- Release 2.0 is not signed off: the partition's gate-level run of the
  locked bench's ECO-3 exit probe (`test=idle,then=isolation,rail_fall`)
  fails on the partition's netlist under the RTL top, because the bench,
  seeing no top chains, counts the events shifted into the partition's
  chains as unexpected. The same case passes on the partition's synthesized
  netlist and in the top's run with the top netlist. It is a pending row, so
  the partition says OPEN, and the top's levels check, which needs the
  partition's PASS, keeps the top from more than OPEN; under `--release`
  both fail.
- In the 850 MHz grade, `evt_valid` falls 633.1 ps after `rst_n`, 47.1 ps
  later than the 586 ps that the event interface's 590 ps leave of
  1,176 ps, so a chip register may still see it high at the first edge
  after the reset's assertion. Neither the stages nor sign-off time paths
  through the synchronizers' clear arcs; the own reset-to-ready check found
  it. The 950 MHz grade's stages time these paths and meet them.
- The 950 MHz grade's flat hold is +2.5 ps at FF, under the 6 ps margin
  that the stages keep for the flat reading; its top's worst setup path
  (`evt_ready` into the event buffer's read enable) carries the hold
  buffers of the port's hold repair, at +22.6 ps.
- The grade's SLVT wrapper cells are not all SLVT in the final top: repair
  resized `u_power.u_rail_and` and `u_power.u_req_or` to RVT and
  `u_power.u_req_and` to LVT.
- A wrong-order scan exit from a loaded state with both the open phase and
  the `pwr_req` flop at 1 still keeps the rail requested and the clamps
  open, onto partitions in shifted states. Release 1.3 closes every other
  load; only the exit order avoids this one.
- After a rail failure, if `pwr_good` rises again without `rst_n`, the
  clamps open two clk edges later onto partitions whose state is
  undefined, so the system must answer every rail failure with `rst_n`
  ([doc/interface.rst](doc/interface.rst), Rail loss). No test judges that
  reopening.
- The plan's AND2 alone on the `pwr_req` flop's true output missed setup by
  158.6 ps (that output is an INVxp33 37 um away), so the change also takes
  the group's spare INVx2 on the flop's QN. The router took M5 to M7 where
  M2 to M4 are full around the controller, so a 1.3 mask set changes M2 to
  M7 and V1 to V6, not the four metal layers the plan expected.
- The top's setup margin in func fell from +85.9 to +39.0 ps: the worst
  path is now the rail term's, whose 40.6 um wire of release 1.1 gained a
  second load. It still meets at every corner.
- The testbench cannot load the state that the last unload leaves, since
  the RTL has no chains and the bench may not reach inside the design, so
  the wrong-order exit from open phase 1 and request flop 0 is covered by
  proof (1) and the four-state netlist cases alone.
- The equivalence of the final top with nothing held compares it with the
  1.3 synthesis plus the chains of the 1.0 chain report, so a fault shared
  by that report and the layout would pass it; the scan shift run checks
  the same order.
- Proof (2) is closed by property-directed reachability; plain k-induction
  to depth 20 did not close without more invariants.
- The kit's SRAM views are typical only, so the paths and power through
  them are estimates with a 10% derate; DRC is judged on a sample of
  windows, and ASAP7 has no LVS deck (metal is traced to the cells' pins);
  power comes from a zero-delay run.
- Two mutants survive at the top and one in the partition, which by
  reasoning over the RTL no bench run can show, with no proof by a tool
  (runs 012 and 015).
- The top keeps 1,814 hold buffers, most of them on the descriptor inputs,
  whose hold checks share no clock path with their reference (run 012).
- The UPF is judged by no tool here.

## Building

The tools are the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout,
Verilator and the team's synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions and steps.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command, its parts side by side: the testbench, coverage and mutants through the sign-off command, the 1.1 and 1.3 testbenches on the patched RTL, the proofs on the RTL, the unit bench, the partition flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks and their bad-input tests, the 1.2 configurations read with their locked limits, and the same partition flow, equivalence and early sign-off of both levels for the 950 MHz grade |
| `make place-partition`, `make place-top` | Each level through detailed placement |
| `make route-partition`, `make route-top` | Each level through routing, ECO and GDS |
| `make eco-layout`, `make gds-eco` | The release 1.1 ECO on the routed 1.0 top, from the patched RTL's synthesis |
| `make spares-partition`, `make spares-top`, `make views-spares` | The release 1.2 spare stages on the 1.0 partition and the 1.1 top, and the views of both 1.2 levels |
| `make scan-exit-layout`, `make gds-scan-exit`, `make views-scan-exit` | The release 1.3 metal change on the routed 1.2 top, its GDS and picture, and its views |
| `make grade-950 GOAL=...` | Any goal of the flow (such as `place-partition`, `route-top`, `gds-spares-top`, `views-spares`) for the 950 MHz grade, in its own build folders |
| `make signoff` | Every release from a checkout without build/ to GDS, the sign-off command on the newest levels of both grades (the 1.2 and 950 MHz partitions side by side, then the 1.3 and 950 MHz tops), and the own checks of release 1.3 and of the grade (`THREADS=4` gives the recorded layouts; `SIGNOFF_JOBS` sets the sign-off runs' cores, `SIGNOFF_ARGS` passes `--release`, and `SIGNOFF_RECORD` names the configurations run with `--record`) |
| `make signoff-earlier` | After `make signoff`: the sign-off command on the 1.0 partition and the 1.0, 1.1 and 1.2 tops, and the own checks of those releases |
| `make handoff` | The views, spare maps and results of both grades for chip integration, after `make signoff`: release 1.3 in `build/handoff` and the 950 MHz grade in `build/handoff/grade_950` (see [doc/integration.rst](doc/integration.rst)); `make handoff-1-2` gives release 1.2's |
| `make own-checks-scan-exit` | Every own check on the 1.3 views, the spare rules with spares in use, the 1.3 spare map, equivalence with no input held, the proofs on the final netlists and the four-state exit cases; `-test` runs the bad inputs |
| `make own-checks-950` | Every own check of release 1.3 on the 950 MHz grade's final views, with its benches at 1.052 ns and the reset-to-ready timing; `-test` runs the 29 bad inputs |
| `make proofs`, `make exit-cases` | The two proofs on the clamp enables, and the 29 four-state exit and rail cases (`exit-cases-release-1-2` shows the 12 that fail on 1.2) |
| `make own-checks`, `make own-checks-eco`, `make own-checks-spares` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing, clock slew, on the views of 1.0, 1.1 or 1.2 (with the equivalence of 1.1 to 1.0 in functional mode, and of 1.2 to its starts in every mode); `-test` targets run the bad inputs |
| `make spare-maps`, `make spare-pictures` | The spare map of each 1.2 level, and the pictures of its groups |
| `make hold-buffers-top` | The top's hold buffers counted by class |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
