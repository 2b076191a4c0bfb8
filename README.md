# Carbon-LRC

Carbon-LRC classifies TCP retransmissions on one monitored 200GbE link. It
takes one 384-bit segment descriptor per cycle at 850 MHz, keeps the state of
2,048 flows in four flow partitions on a switched rail (VDD_FT), and sends a
64-bit event for every retransmission, classed as fast retransmit, timeout or
spurious. The top, with the descriptor ingress, event merge, service counters,
event buffer, power controller and APB port, runs on VDD_AON. The block is
built on ASAP7, from SystemVerilog RTL to GDS at both levels.

<img src="runs/carbon_lrc_spares.png" width="240" alt="Routed top of release 1.2: four partitions around the spine">
<img src="runs/spare_groups_carbon_lrc.png" width="240" alt="Spare groups of the release 1.2 top, in red, over the partitions and SRAMs in blue">
<img src="runs/spare_groups_flow_partition.png" width="240" alt="Spare groups of the release 1.2 partition, in red, over the SRAMs in blue">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Status

Release 1.2 is commit 814b909. It adds groups of spare cells to the
free sites of both routed levels, so that a later fix can be made in metal
alone: 18 groups (216 spares, each with a tie cell of its own) in the
partition and 9 groups (110 spares) at the top, one beside each unit cluster
and each partition's pin field. Each level gets one scripted stage, which
starts from the released layout (the 1.0 partition, the 1.1 top), takes a
window only where free sites hold the whole group clear of other nets'
wires on M1 to M3, and routes only the new tie nets. No function, pin,
timing path or placed cell of release 1.1 changes
([runs/018_spares_partition.rst](runs/018_spares_partition.rst),
[runs/019_spares_top.rst](runs/019_spares_top.rst)). Release 1.1 (commit
1691e1d, a functional ECO of the top) and release 1.0 (commit 023dc14) are
still rebuilt and judged from the same sources.

`make signoff` with `--release` from a clean checkout of commit
814b909 rebuilt every configuration, and the sign-off command's whole
runs say SIGNOFF PASS for the partition of releases 1.0 and 1.2 and the top
of releases 1.0, 1.1 and 1.2, in func, func_off and shift at every corner,
with the goals, frozen and levels checks passing and nothing open
([runs/020_release_1_2.rst](runs/020_release_1_2.rst)). The project's own
checks pass on the final views of each release, and `make handoff` delivers
release 1.2. [signoff/pending](signoff/pending) is empty. Later commits
change documents only.

CI (`.ci/run` on a clean clone of commit 4b0fcf3, with an empty HOME and the
machine otherwise idle) passed in 9.8 minutes. Its checks now run side by
side (`make ci` runs them with `-j 5`) and none was dropped. Run one after
another, on commit 1ba6662, they took 24.1 minutes, with two short layout
runs sharing the machine for about three of them.

| Target | Limit | Measured (release 1.2) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns, slack >= 0 | partition +39.1 ps, top +85.9 ps (func); func_off +39.1 and +93.0 ps; shift +5.39 ns and +536.0 ps | R |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +12.8 ps, every mode | R |
| Flat timing across both levels | slack >= 0 | setup +38.9 ps (func, SS), hold +7.9 ps (FF, func and shift) | R |
| Clock-tree slew, every tree pin | 70 ps at SS (clock pins 60 ps at TT) | 61.8 ps at SS, 52.4 ps at TT; clock pins at TT 41.1 ps (partition), 36.8 ps (top) | R |
| Size | about 112,000 cells and 27 SRAMs placed | 80,671 cells at synthesis, 96,785 logic cells routed and 1,950 spare cells and ties, 27 SRAMs placed | R |
| Spare cells | about 1% of each level's logic cells, in whole groups | partition 18 groups, 216 spares (1.01% of 21,362); top 9 groups, 110 spares (0.97% of 11,337); 974 in the block | R |
| Spare goals | cells added = spares and ties, none removed or moved, nets rerouted = tie nets | partition 432, 0, 0, 216; top 222, 0, 0, 112 | R |
| Throughput, flows spread evenly | >= 1.0 descriptor per cycle | 1.000 | R |
| Latency, uncontended | <= 20 cycles | 13 | R |
| Cells at synthesis | partition <= 50,000, top <= 24,000 | partition 18,801, top 5,467 | R |
| SLVT share | <= 35% | partition 3.5%, top 7.4%, all 3.9% (spares and ties counted, none SLVT) | R |
| Idle power, standard cells at SS | <= 15% of full load | 3.0% (1.010 of 33.121 mW) | R |
| Static IR drop, at the workload's power | partition 0.6%, top 1.8% | partition VDD 0.15%, VSS 0.11%; top VDD_AON 0.50%, VDD_FT 0.78%, VSS 0.94% | R |
| Power, workload at SS | -- | partition 16.9 mW each, top 74.4 mW in all; spares add 0.36 uW of leakage to a partition and 0.19 uW to the top | R |
| Outline | square, partitions at 52%; die at most 20,500 and 110,700 um2 | die 332.64 x 332.64 um (110,649 um2); partition die 154.008 x 132.84 um (20,458 um2), 53.1% routed with spares | R |
| Channel between partitions | <= 12 um | 11.448 um | R |
| Layers | partition M1-M6, top M1-M7, power M8-M9 | met | R |
| DRC and LVS | no marker beyond a stock block's | clean at both levels | R |
| Off-on four-state run of the final netlist | nothing unknown through a clamp | pass, two full cycles, a test-mode entry from OFF with all 268 clamps held until the rail is up, and the scan exit by the protocol | R |
| Unknowns after reset, scan shift of all 12 chains | none; pwr_req high in shift | pass, shifting 3 clk edges after `pwr_good` | R |
| Equivalence with the start, every mode | equal | partition with 1.0's, top with 1.1's, no input held | R |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | R |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | R |

R is the release run ([runs/020_release_1_2.rst](runs/020_release_1_2.rst))
of commit 814b909, whose figures equal those recorded in
[runs/signoff.csv](runs/signoff.csv). The figures are those of the 1.2
configurations; the function, coverage and mutants are those of the 1.1
RTL, which 1.2 keeps. The own checks' figures come from the sign-off
command's final netlists and parasitics. [runs/README.rst](runs/README.rst)
lists every run.

Open and known:

- The scan-exit hazard of release 1.1 stays in the design. If `scan_mode`
  is lowered before `rst_n` is asserted, a loaded open phase leaves 260 of
  the 268 clamps open while `pwr_req` falls
  ([runs/017_eco_scan_exit.rst](runs/017_eco_scan_exit.rst)). Only the test
  protocol's exit order prevents it. It is the first candidate for a
  metal-only fix on the spares, and release 1.2 does not fix it.
- Six of the 27 spare groups moved more than 5 um from their grid point or
  anchor, the furthest 25.7 um, because the dense areas under the
  partition's descriptor pins and along the top's spine held no clear
  window. The moves are listed in [doc/floorplan.rst](doc/floorplan.rst).
- The sign-off command's logic and clock-tree items of the frozen check
  count each spare flop as an added register and clock sink, though its
  clock is tied low, so both configurations except `spare_*` there, with
  that reason.
- The kit's SRAM views are typical only, so the paths and power through
  them are estimates with a 10% derate; DRC is judged on a sample of
  windows, and ASAP7 has no LVS deck (metal is traced to the cells' pins);
  power comes from a zero-delay run.
- Two mutants survive at the top and one in the partition, which by
  reasoning over the RTL no bench run can show, with no proof by a tool
  (runs 012 and 015).
- The top keeps 1,814 hold buffers, most of them on the descriptor inputs,
  whose hold checks share no clock path with their reference (run 012).
- The UPF is judged by no tool here. The testbench is two-state, so its
  isolation cases show nonzero partition outputs rather than unknown ones,
  and only the own four-state run covers unknowns. The testbench's power
  runs, simulated outside sign-off on the 1.0 netlists in four states,
  report an unknown control output after their `scan_mode` pulse (run 012).
  On the 1.1 netlists they pass (run 015); they were not run on the 1.2
  netlists.

## Building

The tools are the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout,
Verilator and the team's synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions and steps.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command, its parts side by side: the testbench, coverage and mutants through the sign-off command, the ECO's testbench on the patched RTL, the unit bench, the partition flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan checks and their bad-input tests, and the 1.2 configurations read with their locked limits |
| `make place-partition`, `make place-top` | Each level through detailed placement |
| `make route-partition`, `make route-top` | Each level through routing, ECO and GDS |
| `make eco-layout`, `make gds-eco` | The release 1.1 ECO on the routed 1.0 top, from the patched RTL's synthesis |
| `make spares-partition`, `make spares-top`, `make views-spares` | The release 1.2 spare stages on the 1.0 partition and the 1.1 top, and the views of both 1.2 levels |
| `make signoff` | Every configuration from a clean checkout to GDS, the sign-off command on the partitions of 1.0 and 1.2 and the tops of 1.0, 1.1 and 1.2, and the own checks on each release's final views (`THREADS=4` gives the recorded layouts; `SIGNOFF_JOBS` sets the sign-off runs' cores, `SIGNOFF_ARGS` passes `--record` or `--release`) |
| `make handoff` | The release 1.2 views, spare maps and results for chip integration in `build/handoff`, after `make signoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make own-checks`, `make own-checks-eco`, `make own-checks-spares` | Scan shift, off-on and reset four-state runs, idle power, SLVT share, floorplan targets, flat timing, clock slew, on the views of 1.0, 1.1 or 1.2 (with the equivalence of 1.1 to 1.0 in functional mode, and of 1.2 to its starts in every mode); `-test` targets run the bad inputs |
| `make spare-maps`, `make spare-pictures` | The spare map of each 1.2 level, and the pictures of its groups |
| `make hold-buffers-top` | The top's hold buffers counted by class |
| `make model` | The protocol models (outside CI) |

`build/` holds every result and is never committed.
