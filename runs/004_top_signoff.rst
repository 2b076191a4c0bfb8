Top sign-off, partial
=====================

The routed top (``12_eco.def`` and ``carbon_lrc.gds``, against the routed
partition's views) was judged in partial runs of the sign-off command. No
whole run of the top has been made. The layout was rebuilt after the change
that opens the partitions' chain clamps only in test mode, and the first and
second rows below were run again on it; the third row is from the layout
before that change.

========================================= ======= ==============================================
Checks                                    Result  Figures
========================================= ======= ==============================================
slack, electrical, placement, routing,    pass    setup +141.9 ps (func, SS), hold +8.2 ps
grid                                                (FF); 0 router markers
structure, crossings, macros, clocks,     pass    after the fixes below
sdc, constrained, exceptions
drc, lvs, ir, power, corners, parasitics  pass    0 DRC violations on 232 of 1,156 windows;
                                                  drop 0.94% VDD_AON, 0% VDD_FT, 1.76% VSS;
                                                  6.89 mW on the workload
antenna                                   N/A     the kit has no antenna rules
========================================= ======= ==============================================

Setup and hold slack by mode, in ps:

========= ============ ============
Mode      setup SS     hold FF
========= ============ ============
func      +141.9       +8.2
func_off  +146.7       +8.2
shift     +364.9       +8.2
========= ============ ============

The first run of the logic checks failed twice:

- ``unread_input: 30 unread inputs not listed``: bits 31:2 of
  ``apb_pwdata``. CMD is the only writable register and reads bits 1:0, so
  they are listed under ``[[allow]]`` with the unused descriptor bits.
- ``unlisted/func: u_clk_reset.reset_out_n (clk) to
  u_apb.u_core_reset_sync.first (pclk)``. The pclk side watches the clk
  domain's synchronized reset, not rst_n itself, through a reset
  synchronizer of its own. The entry now names that source, as a reset
  crossing.

What the figures leave out
--------------------------

- The partitions draw no power at the top yet. Their timing views carry no
  power, and the top counts a hardened block at its own run's power, which
  the partition's last whole run did not produce. VDD_FT then shows no drop,
  and the VSS drop of 1.76%, against 1.8%, lacks the partitions' share of the
  ground current. The drop must be judged again once the partition's run
  gives its power.
- Paths through the SRAMs rest on their typical views, and the partitions are
  timed by their Liberty views, not flat, so the slack is an estimate.
- bench, coverage, mutants, gatesim, equiv, rtl and levels were not run on
  the top.
