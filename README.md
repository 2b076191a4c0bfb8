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

Releases 1.4 and 2.1 are commit 8fb805a. They mend a fault that every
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
floorplan on, with a port buffer after each that drives an output, and
time the reset-to-ready paths through the synchronizers' clear arcs
(`constraints/release_1_4/`,
[runs/028_kept_cells_reset_ready.rst](runs/028_kept_cells_reset_ready.rst)).
Their ECO stage repairs the hold of each input on clk against the flat
reading across both levels as well as the top's own (commit 8b5e0ec), and
the release's wrong-order exit check judges the rule of
[doc/interface.rst](doc/interface.rst), Test mode, for any state that it
loads (commit 8fb805a,
[runs/029_flat_hold_exit_rule.rst](runs/029_flat_hold_exit_rule.rst)).

The release run ([runs/029_flat_hold_exit_rule.rst](runs/029_flat_hold_exit_rule.rst))
is one `make signoff` on a clean clone of commit 8fb805a with an empty
build folder, which built every layout (the DEFs byte-identical to the
working build's) and judged all four levels in 3 hours 22 minutes: the 1.2
partition and the 1.4 top say SIGNOFF PASS, in func, func_off and shift at
every corner, the 1.4 top with frozen, the spare goals (222 cells added, 0
removed, moved or resized, 112 nets rerouted) and levels passing. The
950 MHz partition says OPEN on its pending bench case alone, and the 2.1
top passes every other check and says OPEN through the levels check, which
needs that partition's PASS. The own checks of release 1.4 and of the
grade, on the same final views, all pass, among them flat timing, the
wrong-order exit and reset to ready, and the bad inputs of both
(`make own-checks-1-4-test`, `make own-checks-950-test`, 29 runs each) all
fail as they must. So
the 850 MHz grade's levels and own checks pass in one `make signoff` from a
clean checkout. The block is not signed off as the requirements define
it, since the 950 MHz grade's two levels say OPEN.

Earlier releases are 2.0 (commit add9431), 1.3 (bb67aaa), 1.2 (814b909),
1.1 (1691e1d) and 1.0 (023dc14). The ECO stages that made the 1.1, 1.2 and
1.3 tops (`flow/eco/`, the top spare stage of `flow/spares.mk` on the 1.1
top, and `flow/scan_exit/`) are not needed by the 1.4 top and stay in the
tree outside `make signoff` and CI. `make signoff-earlier` runs them. They
were last run, with the 1.3 top signed off, in the release run of commit
add9431 ([runs/025_release_2_0.rst](runs/025_release_2_0.rst)). The 1.0
top's floorplan, clock-tree and ECO scripts have changed since; its stages
run again with them give byte-identical DEFs (runs/028 and 029).
[signoff/pending](signoff/pending) holds only the 950 MHz partition's case.

CI (`.ci/run` on a clean clone of commit 8fb805a, with an empty HOME,
while the partitions' sign-off runs shared the machine) passed in 29.7
minutes.

| Target | Limit | 850 MHz grade (1.2 partition, 1.4 top) | 950 MHz grade (release 2.1) | Runs |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns and 1.052 ns, slack >= 0 | partition +39.1 ps, top +79.2 ps (func, `evt_ready` into the event buffer's read enable); func_off +39.1 and +80.7 ps; shift +5.39 ns and +596.7 ps | partition +52.0 ps, top +13.1 ps (func, the same path); func_off +52.0 and +16.7 ps; shift +5.46 ns and +474.8 ps | 029 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +13.3 ps, every mode | partition +7.3 ps, top +11.7 ps, every mode | 029 |
| Flat timing across both levels | slack >= 0 | setup +38.9 ps (func, SS), hold +8.1 ps (FF, func and shift) | setup +15.8 ps (func_off, SS), hold +5.3 ps (FF, func and shift, `evt_ready` into the read enable) | 029 |
| Reset to ready (`desc_ready`, `evt_valid`, `apb_pready` fall in the cycle of the reset) | period less the port's budget | 515.6 of 706 ps, 413.9 of 586 ps, 363.6 of 6,000 ps | 445.2 of 582 ps, 351.2 of 462 ps, 518.1 of 6,000 ps | 029 |
| Clock-tree slew, every tree pin | 70 ps at SS | 61.8 ps at SS | 61.4 ps at SS | 029 |
| Same slot | same die, pins, macro places, bumps | die and macro places identical to release 1.3's; the PINS section, all 568 pin shapes and places, identical | the same | 029 |
| Clamp enables | none high while `pwr_req` or the rail term is low | proved on the RTL and the final top netlist; 29 of 29 exit cases | proved on the grade's RTL and final top netlist; 29 of 29 exit cases | 029 |
| Spare cells | about 1% of each level's logic cells, in whole groups | partition 18 groups, 216 spares; top 9 groups, 110 spares (0.93% of 11,846 logic cells; ten groups come nearer, Open and known), none in use | partition 18 groups; top 9 groups, 110 spares (0.95% of 11,601), none in use | 029 |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | 1.000 | 029 |
| Latency, uncontended | <= 20 cycles | 13 | 13 | 029 |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,438 | partition 19,249, top 5,448 | 029 |
| SLVT share | <= 35% | 4.5% of the block (top 12.3%) | 6.0% of the block (top 15.5%) | 029 |
| Idle power, standard cells at SS | <= 15% of full load | 3.5% (1.152 of 33.302 mW) | 3.6% (1.354 of 37.634 mW) | 029 |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.11%; top VDD_AON 0.66%, VDD_FT 0.78%, VSS 0.94% | partition VDD 0.16%, VSS 0.12%; top VDD_AON 0.75%, VDD_FT 0.87%, VSS 1.05% | 029 |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.6 mW in all | partition 18.8 mW each, top 82.9 mW in all | 029 |
| Outline | square, partitions at 52%; die at most 20,500 and 110,700 um2 | die 110,649 um2; partition 20,458 um2 at 53.1% | the same dies; partition at 53.4% | 029 |
| Channel between partitions, layers | <= 12 um; partition M1-M6, top M1-M7, power M8-M9 | 11.448 um; met | 11.448 um; met | 029 |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | clean at both levels | 029 |
| Off-on, reset and scan shift, four states | nothing unknown through a clamp; none after reset | pass, with the wrong-order exit | pass, benches at 1.052 ns | 029 |
| Equivalence, every mode | equal | both levels with their syntheses and chains, no input held | both levels with the 1.0 partition and 1.4 top syntheses and the grade's chains, no input held | 029 |
| Testbench on the final netlists | every run passes | pass, with `drain_stall` | top: 24 of 24, with `drain_stall`; partition: 23 of 24, the ECO-3 probe pending (a limit of the locked bench) | 029 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | partition 100% and 100%, top 100% and 99.6% | 029 |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | partition 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | 029 |

029 is [runs/029_flat_hold_exit_rule.rst](runs/029_flat_hold_exit_rule.rst):
one `make signoff` at commit 8fb805a on a clean clone, which judged all
four levels with `--record` into [runs/signoff.csv](runs/signoff.csv) and
ran the own checks of release 1.4 and of the grade. The partitions'
layouts and figures are those of runs/026 to 028. The own checks' figures
come from the sign-off command's final netlists and parasitics, and the
same-slot comparison from the final DEFs against release 1.3's.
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
- The spare count of both tops stays at nine groups (110 spares), fixed
  before their layouts, though the specification's rule (Release 1.4,
  nearest whole group to 1% of the routed top's logic cells) now gives ten:
  the ECO's flat hold repair raised the logic cells to 11,846 (1.4 top) and
  11,601 (2.1 top), whose 1% is 118 and 116 spares, against 110 in nine
  groups and 122 in ten. Nine groups are 0.93% and 0.95%. A tenth group
  needs an anchor of its own in the top's spare stage, which has one group
  per unit cluster and partition pin field.
- The 2.1 top's worst setup path and its worst flat hold path are one
  path, from `evt_ready` into the register file's read enable: +13.1 ps of
  setup at SS and +5.3 ps of hold at FF, flat, between the port's budgets
  of 590 ps and 0 ps. The register file's clock comes 49 ps before the
  launch reference at SS and 55 ps after it at FF, flat, which leaves the
  path little room.
- A wrong-order scan exit leaves the controller running on from the
  loaded state until `rst_n`: a state with both the open phase and the
  `pwr_req` flop at 1, or one that sets the flop at the next clk edge,
  keeps or raises the rail request and opens the clamps with the rail up,
  onto partitions in shifted states. Only the exit order avoids it.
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
