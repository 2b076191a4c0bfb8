Partition sign-off, whole, on the final RTL
===========================================

``signoff run -j 8 --record signoff/flow_partition.toml`` on the routed
partition of commit ee594b8 (layout unchanged since commit 0d874c8, RTL of
commit 042b85c and later), 1,652 s, 5.6 GB at most in the command itself::

  SIGNOFF PASS flow_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures it wrote to ``runs/signoff.csv`` equal those of the third run of
:doc:`006_partition_signoff`, so the file did not change.

Excerpts of ``report.json``::

  slack:
    setup/func/SS    0.052076 ns  u_merge.merge_valid[5]$_DFF_P_/QN to u_score1_hi.u_macro/wd_in[51]
    hold/func/FF     0.009537 ns  u_merge.writeback_score[0]$_DFF_P_/QN to u_merge.writeback_score[6]$_DFF_P_/SI
    hold/func/SS     0.025637 ns
    setup/func_off/SS 0.052076 ns, hold/func_off/FF 0.009537 ns
    setup/shift/SS   5.3879 ns,   hold/shift/FF    0.009537 ns
    output_hold/func/FF 0.059221 ns  u_egress.el_data[6] to el_data[6]
  clocks:
    port_skew/func/SS/clk  0.0139 ns (at most 0.0588), mean 0.1663 ns; 0 of 2148 port registers over
    slew/func/TT           46.365 ps (at most 60)
  ir:
    drop/VDD  0.15492 % (at most 0.6), 0.976 mV at clkbuf_sram_5
    drop/VSS  0.11825 % (at most 0.6), 0.745 mV at clkbuf_sram_3
  power:
    total     16.92 mW on the run test=workload, mode func, corner SS
  routing:    0 of 23153 signal nets open, 0 violations, 0 shorts, 0 nets above M6
  lvs:        0 shorts, 0 of 23155 nets open, 0 of 420 ports without their label
  drc:        ran 258 rules on 45 of the die's 224 windows; 26722 markers in
              10 rules that stock blocks break too, not judged
  coverage:   lines 100 % (261 of 261), branches 100 % (115 of 115)
  mutants:    all 96.667 % (29 of 30), control 95 % (19 of 20)
  bench:      12 runs of the top's bench, BENCH PASS each; the partition
              tested as carbon_lrc_tb.dut.u_part0 to u_part3

Notes that the command gives with its passes, and that stand as they are:

- equiv compares with ``scan_en`` at 0 and leaves ``scan_out`` out; the own
  scan-shift run covers the chains.
- The SRAM paths are estimates, since the kit's views are typical only (10%
  derate on them).
- Power comes from a run without cell delays, so glitch power is left out.
- DRC is judged on a sample of windows, as the command does; ``--seed``
  draws others.
- ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cells'
  pins, and no device is extracted.

Mutant survivors:

- ``rtl/sack_merge.sv:169``, bit 2 of the block's offset in the compare of
  stored interval 3 with SACK block 1, which moves the block's left edge up
  by 4 bytes in that compare. A first directed case (commit db4f735) put the
  block above the highest stored interval and did not catch it. A second one
  (commit dfcf81b) starts block 1 three bytes below the highest stored
  interval and probes those three bytes; on a copy of the RTL with the fault
  the random run with seed 1 fails there (class 1 for 3), and the sign-off
  run of :doc:`011_clean_signoff` catches all 30 mutants of this draw.
- ``rtl/part_egress.sv:22``, ``event_valid`` stuck at 1 as the load enable of
  ``el_data``. The top reads ``el_data`` only in the cycle where ``el_valid``
  is high, which is the cycle after a load in both versions. By reasoning over
  the RTL no output tells them apart; no tool has proved it. It stays a
  survivor, listed here.
