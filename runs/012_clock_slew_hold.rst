Clock-path slew limit, tree repairs and the top's hold buffers
==============================================================

Every mode's constraints at both levels now set ``set_max_transition 70
-clock_path`` on ``clk`` and ``pclk``. The figure is derived in the
specification (Clocks and resets). The own clock-slew check reads every pin
that a clock passes, at SS, TT and FF in each mode, on the flat netlists of
both levels, and fails a mode whose constraints set no limit. Its bad input
(a limit of 1 ps) still fails it.

Clock-pin slew before
---------------------

On the views of run 011, read with the 1 ps limit so that every pin is
listed::

  clock slew func SS: clock clk, 20638 pins, worst 110.6 ps at u_part1/clkbuf_sram_4/A, limit 1 ps
  clock slew func SS: clock pclk, 60 pins, worst 50.5 ps at u_apb.held_addr[0]$_SDFFE_PP0P_/CLK, limit 1 ps

- Partition: the six SRAM clock buffers were hung on the input net of the
  leaf nearest each SRAM. All six took the same net, which then spanned the
  SRAM row, 237 um with 19 pins, and the buffers' inputs read 104 to 111 ps
  at SS. The two leaves on that net read 84 ps. The wire dominates, so TT
  and FF were hardly better (102 and 100 ps).
- Top: the partitions' trunk, 166 um from the clk pin to the spine, was
  routed on M2 (164.7 um of it), and read 83 ps at SS at the spine buffer.
  Each partition clock gate (ICGx1) read 77 ps at its output, and the
  partitions' root buffers 77 ps at their input. The register tree's upper
  nets reached 89 ps, and two SRAM buffers (BUFx4) 85 ps at their outputs.

Fixes
-----

- Partition: the SRAMs get a branch of their own, one buffer at the centre
  of the SRAM row driving one buffer at each SRAM's clock pin.
- Both levels: clock nets route on M4 and above (``set_routing_layers
  -clock``), and the tree aims at 60 ps, 10 ps under the limit.
- Top: a repeater halfway up the partitions' trunk, a buffer after each
  partition clock gate at the partition's pin, and root-size (BUFx12) SRAM
  clock buffers.

The partition with the new stitch script (below) is byte for byte the
partition built without it, since the partition has no clock gate.

Clock-pin slew after
--------------------

Worst pin of each level, on the sign-off command's final views of both
layouts (run 011 before, the runs below after):

========= ====== ===================================== =====================================
Level     Corner Before                                After
========= ====== ===================================== =====================================
Partition SS     110.6 ps, ``clkbuf_sram_4/A``         61.8 ps, ``clkbuf_sram_branch/A``
Partition TT     102.0 ps                              52.0 ps
Partition FF     100.3 ps                              48.5 ps
Top, clk  SS     89.1 ps, ``clkbuf_leaf_2_clk/A``      49.6 ps, an ``entry0`` register
Top, clk  TT     77.9 ps, ``clkbuf_partitions_spine/A`` 43.8 ps, ``clkbuf_1_0_0_clk/A``
Top, clk  FF     75.9 ps                               41.9 ps
Top, pclk SS     50.5 ps                               57.6 ps, ``clkbuf_1_0__f_pclk/A``
========= ====== ===================================== =====================================

The ``pclk`` tree was rebuilt at the 60 ps target and came out with fewer,
longer nets; it stays 12 ps under the limit.

Top hold buffers by class
-------------------------

``scripts/hold_buffers.tcl`` (``make hold-buffers-top``) follows each hold
buffer to the endpoint of its worst path, on extracted wires with the
constraints as written. On the layout of run 011:

===================== ======= ========== ==============================================
Class                 Buffers Endpoints  Clock window past the common point, at FF
===================== ======= ========== ==============================================
descriptor inputs     1,222   451        28.3 ps (no common point)
other inputs          9       4          27.0 ps
skid registers        0       0          --
chain links           898     791        13.8 ps, most 25.5
other                 163     85         29.9 ps, most 123.4
total                 2,292
===================== ======= ========== ==============================================

The skid and broadcast registers are clocked at the register mean (+0.0 to
+1.4 ps at FF and SS), so the late gated branches that run 002 named are no
longer the cause. Each class was taken on its own:

- Chain links. A link between flops of two clock gates shares only the
  tree above the gates, and 5% OCV on the rest with 8 ps of uncertainty and
  the library hold outweighed the 38 ps of a QN-to-SI link. The chains now
  visit the flops behind each clock gate in turn (``scan_stitch.tcl``), so
  most links share the clock path down to their gate.
- Descriptor inputs. A port's hold path has no common clock path with its
  reference register, so it takes the whole OCV spread of the tree, 25 to
  28 ps at FF, plus 8 ps of uncertainty, about 6 ps of library hold, the
  6 ps hold margin and the ECO's 14 ps for the flat reading, against a
  20 ps path from the pin. Moving the skid registers' gates one level up the
  tree, so that they are clocked one stage early on purpose, was tried and
  not kept (below). The LVT delay chain raised the flat reading (below), but
  not by the 14 ps that the ECO adds, which stays.
- Other inputs. ``evt_ready`` into the event buffer's flags and read port:
  the SRAM model's hold time. Left as it is.
- Other. The event buffer's SRAM inputs (50 ps of hold in the kit's model)
  and the east partitions' event outputs into the top's event queues, whose
  launch runs through the partition's own tree, which no top register
  shares. Left as they are.

Trials at the top, each from synthesis on the partition above, hold buffers
after the ECO:

===== =============================================== ======= =========== ========= ============
Trial Change                                          Total   Descriptor  Chain     Skid regs
===== =============================================== ======= =========== ========= ============
v1    slew fixes only, RVT delay chain                3,020   1,773       955       0
v2    v1, chains by gate, skid gates one level up     2,303   1,381       7         610
v3    v1, chains by gate                              2,074   1,740       11        0
v4    v3 with LVT delay buffers (kept)                1,814   1,464       10        0
v5    v4 with an ICGx3 gate in place of its buffer    1,816   1,502       11        1
===== =============================================== ======= =========== ========= ============

- v2: the skid registers clocked one stage early took 610 buffers on their
  paths into the broadcast register, for 392 fewer on the inputs.
- v3 against v4: with RVT delay buffers the balance made at SS left the top's
  registers late at FF, and flat timing read +6.6 ps of hold at the
  descriptor inputs; with LVT ones it reads +14.1 ps. The top alone reads
  them about 20 ps better than flat, which is why the ECO's 14 ps stays.
- v5: no fewer buffers, and setup at SS fell from +86.7 to +61.3 ps in the
  flow's own reading, so the gate keeps its x1 cell and a buffer.

On the kept layout (v4, the layouts of the runs below):

===================== ======= ========== ==============================================
Class                 Buffers Endpoints  Worst hold at FF with the buffers
===================== ======= ========== ==============================================
descriptor inputs     1,464   631        +38.7 ps
other inputs          6       2          +37.2 ps
skid registers        0       0          --
chain links           10      7          +26.1 ps
other                 334     163        +16.8 ps
total                 1,814
===================== ======= ========== ==============================================

Chain links fell from 898 to 10. The other class rose from 163 to 334, all
of it on the east partitions' event outputs (252 against 30), whose launch
now reads 13 ps earlier against the register mean at FF. The descriptor
inputs end 18 ps above what the ECO aims at, since each round of repair
works on estimated wires for the buffers it adds; that excess is not
recovered here.

Mutant survivors
----------------

The bench gained two checks (commit 0f069de), each seen to fail on its
mutant in a copy of the RTL:

- No event may leave before the 12th edge after its descriptor is
  accepted, which the pipeline of the specification (Latency) rules out.
  With ``rtl/clock_gate.sv:9`` (a partition's gate clock inverted) the
  partition samples half a cycle early::

    BENCH FAIL at 1527.036 ns (cycle 1299): event for flow 37705869 left 11 cycles after its descriptor, earlier than the pipeline allows

- In the idle run each partition is stopped by ``rst_n`` with an event in
  its event register, at the 6th and at the 7th edge after the accept. The
  stopped clock keeps the event, and it must pass the clamps exactly once
  when ``scan_mode`` rises. With ``rtl/carbon_lrc.sv:124`` (the gating phase
  held on) the clock keeps running and the event is lost; with
  ``rtl/clamp_or.sv:8`` (``scan_mode`` held at 0 in the clamp enable's OR
  gate, ``u_power.u_open_or``) the clamps stay shut::

    BENCH FAIL at 17953.992 ns (cycle 15267): partition 2: the event held when rst_n stopped its clock came out 0 times with scan_mode high, expected once
    BENCH FAIL at 9455.040 ns (cycle 8040): partition 0: the event held when rst_n stopped its clock came out 0 times with scan_mode high, expected once

The drawn ``clamp_or`` mutant is on the clamp enable, not on ``pwr_req``,
whose OR gate the power runs already check (a copy with that input held at
0 fails with ``pwr_req low with scan_mode high``).

========== ============== ==============
Level      Before         After
========== ============== ==============
Partition  30/30, 19/20   30/30, 19/20
Top        26/30, 19/20   29/30, 19/20
========== ============== ==============

All mutants, then control mutants. What still survives, by reasoning over
the RTL, with no tool's proof:

- Top, ``rtl/clamp_and.sv:8``: a chain-output clamp forced open. The RTL
  ties the partitions' ``scan_out`` to 0, so the clamp's output is 0 either
  way; the chains exist only in the netlist, where the own off-on and scan
  runs watch these clamps.
- Top, ``rtl/apb_regs.sv:134``: the value that ``pslverr_q`` holds while a
  request waits for the clk side, replaced by 0. ``pslverr_q`` is set only
  on the way into the response state and cleared on the way out, so it is
  already 0 there. The uncovered branch at ``apb_regs.sv:147`` is the same
  hold in the response state, which APB does not reach.
- Partition, ``rtl/part_egress.sv:22``: ``el_data`` loaded every cycle. The
  top reads ``el_data`` only with ``el_valid``, when both versions hold the
  event.

Coverage is unchanged: the partition 100% of lines and branches, the top
100% of lines and 99.6% of branches. The bench's power runs, taken in the
simulator's four-state mode on copies of the final netlists outside
sign-off, report an unknown control output from about 3,100 ns, with the
bench as it was before these checks too: the ``scan_mode`` pulse of those
runs opens the clamps onto partitions that were never reset. Sign-off's
gate-level runs start from random values and pass, and the own off-on and
reset runs, which have benches of their own, pass.

Sign-off of the layouts
-----------------------

Whole runs of the sign-off command on the working build, the partition
with six cores and the top with twelve::

  SIGNOFF PASS flow_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL carbon_lrc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  fail cell_area_um2: 1623.1, recorded as 1666.1 (within 33.3)

The top's only failure is ``record``: the cell area fell by 2.6% with the
hold buffers, against figures recorded from run 011. The clean-checkout
run of :doc:`013_clean_record` records the new figures. The partition took
2,196 s and the top 1,675 s.

============================== ==================== ====================
Figure (sign-off)              Run 011              These layouts
============================== ==================== ====================
Partition setup, func, SS      +52.1 ps             +39.1 ps
Partition hold, FF             +9.5 ps              +8.1 ps
Partition routed cells         21,843               21,362
Partition power, workload, SS  16.92 mW             16.87 mW
Partition clock power          0.750 mW             0.750 mW
Partition clock slew, TT       46.4 ps              41.1 ps
Top setup, func, SS            +84.1 ps             +85.9 ps
Top hold, FF                   +8.3 ps              +12.8 ps
Top routed cells               12,101               11,329
Top cell area                  1,666.1 um2          1,623.1 um2
Top power, workload, SS        74.63 mW             74.44 mW
Top clock power                0.437 mW             0.461 mW
Top clock slew, TT             39.3 ps              36.8 ps
Top IR drop, worst net         1.12% (VSS)          0.94% (VSS)
============================== ==================== ====================

The partition's worst setup path is now the compare chain from
``u_lookup.lookup_bypass_score`` to ``u_classify.holds_q`` (+39.1 ps), a
placement change, where it was the SRAM write data before. The top's is
``u_part2/busy`` to its clock gate's enable (+85.9 ps). The trees' extra
buffers add 0.024 mW of clock power at the top and none that shows in the
partition. Synthesis of the top now gives 5,438 cells against 5,451, since
its constraints changed.
