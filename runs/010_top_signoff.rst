Top sign-off, whole
===================

Three whole runs of ``signoff run --record signoff/carbon_lrc.toml`` went over
the routed top, each after the partition's passing run of
:doc:`009_partition_signoff`, which ``levels`` reads.

======= ========== ======================================= ===========================
Run     Layout     Verdict                                 Failed
======= ========== ======================================= ===========================
1       f6fc4cf    FAIL, 28 checks passed                  sdc
2       b30d9d4    FAIL, 28 checks passed                  electrical
3       d341e2d    PASS, 29 checks passed                  --
======= ========== ======================================= ===========================

First run
---------

Only the constraint check failed::

  fail output_delay/func: scan_out[10], scan_out[11], scan_out[8] and 1 more: no [[timing.port]]
       gives output_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)

The top's own chain outputs had an output delay of 0 in func and func_off,
which leaves nothing for the outside. They now keep 40% of the period, 470 ps
on clk and 4 ns on pclk, like the other ports, and the configuration gives
that budget (commit b30d9d4). The top was rebuilt from synthesis.

Second run
----------

The constraint check passed, and one net failed the slew limit::

  fail slew/func/SS: 12 pins over; worst u_ingress.u_entry_gate0.u_cell/SE 0.3756 ns (at most 0.32)
  rebuffer2050/Y   0.320000    0.370916   -0.050916 (VIOLATED)

``rebuffer2050`` is a hold-buffer cell (HB1xp67) on the scan enable tree,
driving 11 pins over 79 um. Case analysis holds ``scan_en`` in every mode, so
the flow's timer gave the net no slew at all (0 ps at the driver) and no
repair saw it. The ECO stage now lifts the scan ports' constants before its
slew repair; the flow then reads 0.399 ns on that net, resizes 9 cells and
adds 6 buffers, and finds no slew left (commit d341e2d).

Third run
---------

::

  SIGNOFF PASS carbon_lrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3,135 s with six cores, 7.4 GB at most in the command itself. Excerpts of
``report.json``:

======================== ====================================================
Item                     Figure
======================== ====================================================
setup/func/SS            +84.1 ps, SRAM read to SRAM write in the counters
setup/func_off/SS        +84.1 ps
setup/shift/SS           +602.6 ps
hold, every mode, FF     +8.3 ps, ``u_power.open_q`` to the next chain flop
hold, every mode, SS     +21.1 ps
port skew, func, SS      22.6 ps (at most 58.8), 775 port registers
clock pin slew, TT       39.3 ps (at most 60)
slew, SS                 0.1615 ns worst (at most 0.32)
drop/VDD_AON             0.820% (at most 1.8), at clkbuf_leaf_3_clk
drop/VDD_FT              0.781%, at u_part2
drop/VSS                 1.116%, at clkbuf_leaf_3_clk
power                    74.63 mW, workload run, func, SS
routing, LVS             0 of 13,057 nets open, 0 shorts
DRC                      258 rules on 232 of 1,156 windows; 240,096 markers in
                         16 rules that stock blocks break too, not judged
coverage                 lines 100% (575), branches 99.6% (239 of 240)
mutants                  all 86.7% (26 of 30), control 95% (19 of 20)
levels                   the partition's run says PASS on the same RTL and GDS
======================== ====================================================

Mutant survivors of this draw: a chain clamp's enable held at 1 (the RTL
ties the partitions' chain outputs low, so nothing passes it before scan is
stitched), the partition clock gate's clock inverted, the gating phase held
on (power only), the scan_mode term of the clamp enable, and in control
logic the core-reset test of an APB request that waits for the clk side
(``rtl/apb_regs.sv:134``). The clamps are covered by the own off-on and
scan-shift runs on the final netlist.

The uncovered branch is the ``else`` of ``rtl/apb_regs.sv:147``: a master
that drops ``apb_psel`` or ``apb_penable`` while the response is held, before
the transfer completes. APB does not allow it, and the bench never does it.

The IR figures differ from :doc:`007_top_ir` (VSS 0.94%), since the top was
placed again from synthesis after the constraint change; the worst ground
drop now lies at a leaf clock buffer in the spine.
