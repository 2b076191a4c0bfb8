# Carbon-LRC

Carbon-LRC classifies TCP retransmissions on one monitored 200GbE link. It
takes one 384-bit segment descriptor per cycle at 850 MHz, keeps the state of
2,048 flows in four flow partitions on a switched rail (VDD_FT), and sends a
64-bit event for every retransmission, classed as fast retransmit, timeout or
spurious. The top, with the descriptor ingress, event merge, service counters,
event buffer, power controller and APB port, runs on VDD_AON. The block is
built on ASAP7, from SystemVerilog RTL to GDS at both levels.

<img src="runs/carbon_lrc_eco.png" width="240" alt="Routed top of release 1.1: four partitions around the spine">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

Release 1.1 is commit 1691e1d. It changes only the top, by a functional ECO
on the routed 1.0 database: in test mode the partition clamps now follow the
rail, through a reset synchronizer cleared by `pwr_good`, instead of opening
on `scan_mode` alone. The ECO adds eight cells, moves none and routes twelve
nets again ([runs/015_eco_test_isolation.rst](runs/015_eco_test_isolation.rst)).
The RTL and test changes are patches in `eco/`, so `rtl/`, the 1.0 scripts
and `make`'s 1.0 databases are those of release 1.0 (commit 023dc14,
[runs/014_release.rst](runs/014_release.rst)), which is still rebuilt and
judged.

`make signoff` with `--release` from a clean checkout of commit 1691e1d
rebuilt the partition, the 1.0 top and the ECO, and the sign-off command's
whole runs say SIGNOFF PASS for the partition, the 1.0 top and the ECO's top,
in func, func_off and shift at every corner, with the outline goals and the
ECO's own goals met and nothing open. The project's own checks pass on the
final views of 1.0 and of the ECO, and `make handoff` delivers the 1.1 top
with the 1.0 partition. [signoff/pending](signoff/pending) is empty. Later
commits change documents (the README, `runs/`, `doc/` and the table of
steps in `tools/README.rst`) and add one step to the ECO's off-on run, which
loads the controller's open phase with its rail request at 0 through the
chains and leaves test mode by the protocol
([runs/017_eco_scan_exit.rst](runs/017_eco_scan_exit.rst)).

| Target | Limit | Measured (release 1.1 top with the 1.0 partition) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | partition +39.1 ps, top +85.9 ps (func); func_off +39.1 and +93.5 ps; shift +5.39 ns and +536.0 ps | R |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +12.8 ps, every mode | R |
| Flat timing across both levels | slack >= 0 | setup +38.9 ps (func, SS), hold +7.9 ps (FF, func and shift) | R |
| Clock-tree slew, every tree pin | 70 ps at SS (clock pins 60 ps at TT) | 61.8 ps at SS, 52.4 ps at TT; clock pins at TT 41.1 ps (partition), 36.8 ps (top) | R |
| Size | about 112,000 cells and 27 SRAMs placed | 80,671 cells at synthesis, 96,785 logic cells routed, 27 SRAMs placed | R |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | R |
| Latency, uncontended | <= 20 cycles | 13 | R |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,467 | R |
| SLVT share | <= 35% | partition 3.5%, top 7.5%, all 4.0% | R |
| Idle power, standard cells at SS | <= 15% of full load | 3.0% (1.009 of 33.12 mW) | R |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.11%; top VDD_AON 0.50%, VDD_FT 0.78%, VSS 0.94% | R |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.4 mW in all | R |
| Outline | square, partitions at 52%; die at most 20,500 and 110,700 um2 | die 332.64 x 332.64 um (110,649 um2); partition die 154.008 x 132.84 um (20,458 um2), 52.9% routed | R |
| Channel between partitions | <= 12 um | 11.448 um | R |
| Layers | partition M1-M6, top M1-M7, power M8-M9 | met | R |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | R |
| Off-on four-state run of the final netlist | nothing unknown through a clamp | pass, two full cycles and a test-mode entry from OFF with all 268 clamps held until the rail is up | R |
| Unknowns after reset, scan shift of all 12 chains | none; pwr_req high in shift | pass, shifting 3 clk edges after `pwr_good` | R |
| ECO goals | 8 cells added, none removed or moved, 12 nets routed again | 8, 0, 0, 12 | R |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | R |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | R |

R is the release run ([runs/016_release_1_1.rst](runs/016_release_1_1.rst))
of commit 1691e1d, whose figures equal those recorded in
[runs/signoff.csv](runs/signoff.csv). The top's figures are the ECO's, and
the partition's are release 1.0's, from the same layout. Run 015 gives the
ECO's figures against 1.0's, the bench cases of the design review's
findings ECO-1 to ECO-9, and the equivalence of the ECO's netlist with 1.0's
in functional mode. The own checks' figures come from the sign-off
command's final netlists and parasitics. [runs/README.rst](runs/README.rst)
lists every run.

What these figures leave out: the kit's SRAM views are typical only, so the
paths and power through them are estimates with a 10% derate; DRC is judged
on a sample of windows, and ASAP7 has no LVS deck (metal is traced to the
cells' pins); power comes from a zero-delay run. Two mutants survive at the
top and one in the partition, which by reasoning over the RTL no bench run
can show, with no proof by a tool (runs 012 and 015). The top keeps 1,814
hold buffers, most of them on the descriptor inputs, whose hold checks share
no clock path with their reference (run 012). The testbench's power runs,
simulated outside sign-off on the 1.0 netlists in four states, report an
unknown control output after their `scan_mode` pulse, which opened the
clamps onto partitions that were never reset (run 012). On the 1.1
netlists both pass in four states (run 015). The UPF is judged by no tool here. The
testbench is two-state, so its isolation cases show nonzero partition
outputs rather than unknown ones, and only the own four-state run covers
unknowns.

## Building

The tools are the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout,
Verilator and the team's synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions and steps.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench, coverage and mutants through the sign-off command, the ECO's testbench on the patched RTL, the unit bench, the partition flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks and their bad-input tests |
| `make place-partition`, `make place-top` | Each level through detailed placement |
| `make route-partition`, `make route-top` | Each level through routing, ECO and GDS |
| `make eco-layout`, `make gds-eco` | The release 1.1 ECO on the routed 1.0 top, from the patched RTL's synthesis |
| `make signoff` | Both levels and the ECO from a clean checkout to GDS, the sign-off command on the partition, the 1.0 top and the ECO, and the own checks on their final views (`THREADS=4` gives the recorded layouts; `SIGNOFF_JOBS` sets the sign-off runs' cores, `SIGNOFF_ARGS` passes `--record` or `--release`) |
| `make handoff` | The release 1.1 views and results for chip integration in `build/handoff`, after `make signoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make own-checks`, `make own-checks-eco` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing, clock slew, on 1.0's views or the ECO's (with the equivalence to 1.0 in functional mode) |
| `make hold-buffers-top` | The top's hold buffers counted by class |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
