# Carbon-LRC

Carbon-LRC classifies TCP retransmissions on one monitored 200GbE link. It
takes one 384-bit segment descriptor per cycle at 850 MHz, keeps the state of
2,048 flows in four flow partitions on a switched rail (VDD_FT), and sends a
64-bit event for every retransmission, classed as fast retransmit, timeout or
spurious. The top, with the descriptor ingress, event merge, service counters,
event buffer, power controller and APB port, runs on VDD_AON. The block is
built on ASAP7, from SystemVerilog RTL to GDS at both levels.

<img src="runs/carbon_lrc_scan_exit.png" width="240" alt="Routed top of release 1.3: four partitions around the spine">
<img src="runs/spare_groups_carbon_lrc.png" width="240" alt="Spare groups of the release 1.2 top, in red, over the partitions and SRAMs in blue">
<img src="runs/spare_groups_flow_partition.png" width="240" alt="Spare groups of the release 1.2 partition, in red, over the SRAMs in blue">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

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

`make signoff` with `--release`, from a fresh clone of commit bb67aaa with an empty build folder,
rebuilt every release, and the sign-off command's whole runs say SIGNOFF
PASS for the 1.2 partition and the 1.3 top, in func, func_off and shift at
every corner, with frozen (13 of 13), goals (0 cells added, removed, moved
or resized, 8 nets rerouted), levels and record passing and nothing open
([runs/022_release_1_3.rst](runs/022_release_1_3.rst)). The own checks of
release 1.3 pass on its final views, among them both proofs and the 29
four-state exit and rail cases, and `make handoff` delivers release 1.3.
`make signoff` now judges the newest release of each level. The 1.0
partition and the 1.0 and 1.1 tops were last judged by the release 1.1 run
([runs/016_release_1_1.rst](runs/016_release_1_1.rst)) and the 1.2 top by
the release 1.2 run ([runs/020_release_1_2.rst](runs/020_release_1_2.rst)),
on the same routed DEFs, and `make signoff-earlier` judges them again.
[signoff/pending](signoff/pending) is empty. Later commits change documents
only.

CI (`.ci/run` on a clean clone of commit 5c1261f, with an empty HOME and
the machine otherwise idle) passed in 11.4 minutes, with the 1.3 testbench
and the proofs on the RTL added to its parts.

| Target | Limit | Measured (release 1.3) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | partition +39.1 ps, top +39.0 ps (func, the rail term's new path); func_off +39.1 and +93.6 ps; shift +5.39 ns and +538.3 ps | R |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +12.8 ps, every mode | R |
| Flat timing across both levels | slack >= 0 | setup +38.9 ps (func, SS), hold +7.9 ps (FF, func and shift) | R |
| Clock-tree slew, every tree pin | 70 ps at SS (clock pins 60 ps at TT) | 61.8 ps at SS; clock pins at TT 41.1 ps (partition), 36.8 ps (top) | R |
| Metal change | no cell added, removed, moved or resized; nets rerouted = the 8 named nets; layers above M7 and base layers unchanged | 0, 0, 0, 0; 8; frozen 13 of 13 | R |
| Clamp enables | none high while `pwr_req` or the rail term is low, in any state or mode | proved on the RTL and the final top netlist; 29 of 29 four-state exit and rail cases pass (12 of them fail on 1.2) | R |
| Size | about 112,000 cells and 27 SRAMs placed | 80,672 cells at synthesis, 96,785 logic cells routed and 1,950 spare cells and ties (2 spares in use), 27 SRAMs placed | R |
| Spare cells | about 1% of each level's logic cells, in whole groups | partition 18 groups, 216 spares; top 9 groups, 110 spares, 2 in use; 974 in the block | R |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | R |
| Latency, uncontended | <= 20 cycles | 13 | R |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,468 | R |
| SLVT share | <= 35% | partition 3.5%, top 7.4%, all 3.9% | R |
| Idle power, standard cells at SS | <= 15% of full load | 3.0% (1.010 of 33.121 mW) | R |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.11%; top VDD_AON 0.50%, VDD_FT 0.78%, VSS 0.94% | R |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.4 mW in all | R |
| Outline | square, partitions at 52%; die at most 20,500 and 110,700 um2 | die 332.64 x 332.64 um (110,649 um2); partition die 154.008 x 132.84 um (20,458 um2) | R |
| Channel between partitions | <= 12 um | 11.448 um | R |
| Layers | partition M1-M6, top M1-M7, power M8-M9 | met | R |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | R |
| Off-on four-state run of the final netlist | nothing unknown through a clamp | pass, two full cycles, a test-mode entry from OFF, the scan exit by the protocol and in the wrong order | R |
| Unknowns after reset, scan shift of all 12 chains | none; pwr_req high in shift | pass, shifting 3 clk edges after `pwr_good` | R |
| Equivalence, every mode | equal | top with the 1.3 synthesis and the 1.0 chains, no input held | R |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | R |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | R |

R is the release run ([runs/022_release_1_3.rst](runs/022_release_1_3.rst))
of commit bb67aaa, whose figures equal those recorded in
[runs/signoff.csv](runs/signoff.csv). The partition's figures are those of
the 1.2 partition, which 1.3 keeps, and the function, coverage and mutants
of the top are those of the 1.3 RTL. The own checks' figures come from the
sign-off command's final netlists and parasitics.
[runs/README.rst](runs/README.rst) lists every run.

Open and known:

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
| `make ci` | The test command, its parts side by side: the testbench, coverage and mutants through the sign-off command, the 1.1 and 1.3 testbenches on the patched RTL, the proofs on the RTL, the unit bench, the partition flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks and their bad-input tests, and the 1.2 configurations read with their locked limits |
| `make place-partition`, `make place-top` | Each level through detailed placement |
| `make route-partition`, `make route-top` | Each level through routing, ECO and GDS |
| `make eco-layout`, `make gds-eco` | The release 1.1 ECO on the routed 1.0 top, from the patched RTL's synthesis |
| `make spares-partition`, `make spares-top`, `make views-spares` | The release 1.2 spare stages on the 1.0 partition and the 1.1 top, and the views of both 1.2 levels |
| `make scan-exit-layout`, `make gds-scan-exit`, `make views-scan-exit` | The release 1.3 metal change on the routed 1.2 top, its GDS and picture, and its views |
| `make signoff` | Every release from a clean checkout to GDS, the sign-off command on the newest of each level (the 1.2 partition, then the 1.3 top), and the own checks of release 1.3 (`THREADS=4` gives the recorded layouts; `SIGNOFF_JOBS` sets the sign-off runs' cores, `SIGNOFF_ARGS` passes `--record` or `--release`) |
| `make signoff-earlier` | After `make signoff`: the sign-off command on the 1.0 partition and the 1.0, 1.1 and 1.2 tops, and the own checks of those releases |
| `make handoff` | The release 1.3 views, spare maps and results for chip integration in `build/handoff`, after `make signoff` (see [doc/integration.rst](doc/integration.rst)); `make handoff-1-2` gives release 1.2's |
| `make own-checks-scan-exit` | Every own check on the 1.3 views, the spare rules with spares in use, the 1.3 spare map, equivalence with no input held, the proofs on the final netlists and the four-state exit cases; `-test` runs the bad inputs |
| `make proofs`, `make exit-cases` | The two proofs on the clamp enables, and the 29 four-state exit and rail cases (`exit-cases-release-1-2` shows the 12 that fail on 1.2) |
| `make own-checks`, `make own-checks-eco`, `make own-checks-spares` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing, clock slew, on the views of 1.0, 1.1 or 1.2 (with the equivalence of 1.1 to 1.0 in functional mode, and of 1.2 to its starts in every mode); `-test` targets run the bad inputs |
| `make spare-maps`, `make spare-pictures` | The spare map of each 1.2 level, and the pictures of its groups |
| `make hold-buffers-top` | The top's hold buffers counted by class |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
