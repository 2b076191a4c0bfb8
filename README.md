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

Not signed off. Both levels are routed with GDS, and the figures below come
from the runs named in each row. What is still open stands in
[signoff/pending](signoff/pending), one row per miss with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | partition +52.1 ps, top +141.9 ps (func); func_off and shift positive at both levels | P1, T1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +9.5 ps, top +8.2 ps, every mode | P1, T1 |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | F1 |
| Latency, uncontended | <= 20 cycles | 13 | F1 |
| Cells | partition <= 50,000, top <= 24,000 | partition 18,798, top 5,442 (80,634 in all) | P1, S1 |
| SLVT share | <= 35% | partition 4.7%, top 8.4%, all 5.1% | O1 |
| Idle power, standard cells at SS | <= 15% of full load | 3.2% (1.09 of 33.7 mW) | O1 |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition 0.15%; top VDD_AON 0.62%, VDD_FT 0.78%, VSS 0.94% | P1, T2 |
| Outline | square, partitions at 52% | 332.64 x 332.64 um; partition core 152.28 x 129.60 um at 52.2% placed, 53.1% routed | P1, O1 |
| Channel between partitions | <= 12 um | 11.45 um | O1 |
| Layers | partition M1-M6, top M1-M7, power M8-M9 | met | P1, T1 |
| DRC and LVS | no marker beyond a stock block's | partition clean; top clean on the layout before the chain clamp change | P1, T1 |
| Off-on four-state run | nothing unknown through a clamp | open, see pending | O1 |
| Flat timing across levels | slack >= 0 | setup +34.7 ps; hold open at -2.4 ps (FF) | O2 |

Runs: P1 is the partition's whole sign-off run at commit 0d874c8, recorded in
[runs/006_partition_signoff.rst](runs/006_partition_signoff.rst) (FAIL on the
top bench's resets run only, fixed since in 042b85c; bench, gatesim,
coverage and mutants then passed on the fixed RTL). T1 is the top's sign-off run with
`--only slack,electrical,placement,routing,grid,structure,crossings` on the
layout rebuilt at commit 48d1440 ([runs/004_top_signoff.rst](runs/004_top_signoff.rst)).
T2 is the top's `--only power,ir` run on the routed top with the grid of
commit 0af0bfd, with each partition at the power of its own whole run
([runs/007_top_ir.rst](runs/007_top_ir.rst); 1.77% on VSS with the first grid). F1 is the testbench through the sign-off command at commit 042b85c. S1 is the
top's synthesis at 042b85c. O1 is the own checks on the routed layouts as
extracted by the project, at commit ce8b2fa. O2 is the flat-timing check on the same routed layouts
after the derate change of the partition instances. The top's whole sign-off
run has not been made.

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
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the own checks |
| `make own-checks` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
