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
[doc/floorplan.rst](doc/floorplan.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

Both levels are signed off. `make signoff` from a clean checkout of commit
6c06630 rebuilt both levels to GDS, and the sign-off command's whole runs say
SIGNOFF PASS for the partition and for the top, in func, func_off and shift
at every corner. The project's own checks pass on the final views. The RTL
is frozen (see the specification, RTL freeze), and
[signoff/pending](signoff/pending) is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | partition +52.1 ps, top +84.1 ps (func and func_off); shift +5.39 ns and +602.6 ps | C |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +9.5 ps, top +8.3 ps, every mode | C |
| Flat timing across both levels | slack >= 0 | setup +50.5 ps (func, SS), hold +8.3 ps (FF, every mode) | C |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | C |
| Latency, uncontended | <= 20 cycles | 13 | C |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,451 | C |
| SLVT share | <= 35% | partition 4.7%, top 6.9%, all 5.0% | C |
| Idle power, standard cells at SS | <= 15% of full load | 3.2% (1.063 of 33.40 mW) | C |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.12%; top VDD_AON 0.82%, VDD_FT 0.78%, VSS 1.12% | C |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.6 mW in all | C |
| Outline | square, partitions at 52% | die 332.64 x 332.64 um (110,650 um2); partition core 152.28 x 129.60 um, 52.2% placed, 53.1% routed | C |
| Channel between partitions | <= 12 um | 11.448 um | C |
| Layers | partition M1-M6, top M1-M7, power M8-M9 | met | C |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | C |
| Off-on four-state run of the final netlist | nothing unknown through a clamp | pass, two full cycles | C |
| Unknowns after reset, scan shift of all 12 chains | none; pwr_req high in shift | pass | C |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | C |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 26 of 30 and 19 of 20 | C |

C is the clean-checkout run ([runs/011_clean_signoff.rst](runs/011_clean_signoff.rst)).
Its layouts are those of the runs in
[runs/009_partition_signoff.rst](runs/009_partition_signoff.rst) and
[runs/010_top_signoff.rst](runs/010_top_signoff.rst), which give the report
excerpts, and its figures are in [runs/signoff.csv](runs/signoff.csv). The
own checks' figures come from the sign-off command's final netlists and
parasitics. [runs/README.rst](runs/README.rst) lists every run.

What these figures leave out: the kit's SRAM views are typical only, so the
paths and power through them are estimates with a 10% derate; DRC is judged
on a sample of windows, and ASAP7 has no LVS deck (metal is traced to the
cells' pins); power comes from a zero-delay run; no clock-path slew limit is
set, so the own clock-slew check measures nothing. Six mutants survive,
which by reasoning over the RTL no bench run can show, with no proof by a
tool; run 011 lists each with its reason.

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
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the own checks on its final views (`THREADS=4` gives the recorded layouts; `SIGNOFF_JOBS` sets the sign-off runs' cores; about 66 minutes with 12) |
| `make own-checks` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
