# Carbon-LRC

Carbon-LRC classifies TCP retransmissions on one monitored 200GbE link. It
takes one 384-bit segment descriptor per cycle at 850 MHz, keeps the state of
2,048 flows in four flow partitions on a switched rail (VDD_FT), and sends a
64-bit event for every retransmission, classed as fast retransmit, timeout or
spurious. The top, with the descriptor ingress, event merge, service counters,
event buffer, power controller and APB port, runs on VDD_AON. The block is
built on ASAP7, from SystemVerilog RTL to GDS at both levels.

<img src="runs/carbon_lrc.png" width="240" alt="Routed top: four partitions around the spine">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

Release 1.0 is commit 023dc14, and both levels are signed off. `make signoff`
with `--release` from a clean checkout of that commit rebuilt both levels to
GDS, and the sign-off command's whole runs say SIGNOFF PASS for the partition
and for the top, in func, func_off and shift at every corner, with the
outline goals met and nothing open. The project's own checks pass on the
final views, the clock-slew check included, and `make handoff` delivered the
views and results for integration. The RTL is frozen (see the specification,
RTL freeze), and [signoff/pending](signoff/pending) is empty. Later commits
change only the README and `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | partition +39.1 ps, top +85.9 ps (func); func_off +39.1 and +94.0 ps; shift +5.39 ns and +561.9 ps | R |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +12.8 ps, every mode | R |
| Flat timing across both levels | slack >= 0 | setup +38.9 ps (func, SS), hold +8.1 ps (FF, every mode) | R |
| Clock-tree slew, every tree pin | 70 ps at SS (clock pins 60 ps at TT) | 61.8 ps at SS, 52.4 ps at TT; clock pins at TT 41.1 ps (partition), 36.8 ps (top) | R |
| Size | about 112,000 cells and 27 SRAMs placed | 80,642 cells at synthesis, 96,777 logic cells routed, 27 SRAMs placed | R |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | R |
| Latency, uncontended | <= 20 cycles | 13 | R |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,438 | R |
| SLVT share | <= 35% | partition 3.5%, top 7.5%, all 4.0% | R |
| Idle power, standard cells at SS | <= 15% of full load | 3.0% (1.006 of 33.12 mW) | R |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.11%; top VDD_AON 0.50%, VDD_FT 0.78%, VSS 0.94% | R |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.4 mW in all | R |
| Outline | square, partitions at 52%; die at most 20,500 and 110,700 um2 | die 332.64 x 332.64 um (110,649 um2); partition die 154.008 x 132.84 um (20,458 um2), 52.9% routed | R |
| Channel between partitions | <= 12 um | 11.448 um | R |
| Layers | partition M1-M6, top M1-M7, power M8-M9 | met | R |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | R |
| Off-on four-state run of the final netlist | nothing unknown through a clamp | pass, two full cycles | R |
| Unknowns after reset, scan shift of all 12 chains | none; pwr_req high in shift | pass | R |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | R |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | R |

R is the release run ([runs/014_release.rst](runs/014_release.rst)) of commit
023dc14. Its figures equal those recorded in
[runs/signoff.csv](runs/signoff.csv) by the clean-checkout run of
[runs/013_clean_record.rst](runs/013_clean_record.rst), and its layouts are
those of [runs/012_clock_slew_hold.rst](runs/012_clock_slew_hold.rst), which
gives the clock-tree and hold-buffer work and the report excerpts. The own
checks' figures come from the sign-off command's final netlists and
parasitics. [runs/README.rst](runs/README.rst) lists every run.

What these figures leave out: the kit's SRAM views are typical only, so the
paths and power through them are estimates with a 10% derate; DRC is judged
on a sample of windows, and ASAP7 has no LVS deck (metal is traced to the
cells' pins); power comes from a zero-delay run. Three mutants survive,
which by reasoning over the RTL no bench run can show, with no proof by a
tool; run 012 lists each with its reason. The top keeps 1,814 hold buffers,
most of them on the descriptor inputs, whose hold checks share no clock path
with their reference; run 012 gives the count by class and the reason for
each.

## Building

The tools are the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout,
Verilator and the team's synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions and steps.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench, coverage and mutants through the sign-off command, the unit bench, the partition flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks and their bad-input tests |
| `make place-partition`, `make place-top` | Each level through detailed placement |
| `make route-partition`, `make route-top` | Each level through routing, ECO and GDS |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the own checks on its final views (`THREADS=4` gives the recorded layouts; `SIGNOFF_JOBS` sets the sign-off runs' cores, `SIGNOFF_ARGS` passes `--record` or `--release`; about 65 minutes with 12) |
| `make handoff` | The views and results for chip integration in `build/handoff`, after `make signoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make own-checks` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing, clock slew |
| `make hold-buffers-top` | The top's hold buffers counted by class |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
