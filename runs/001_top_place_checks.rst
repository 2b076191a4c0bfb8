Top placement checks
====================

``make place-top`` stopped at global placement. The constraint check of the
flow counted two kinds of finding as unconstrained pins:

- the router's note that constants reach pins of the partitions' timing
  models (``[WARNING STA-3793] tied pins may make gates within a model switch
  as one, unseen here: u_part0/clk, u_part0/scan_in[0] ...``), in func and
  func_off;
- in func_off, 996 register clock pins (``u_merge.gen_queue[0].gen_slot[0].value[0]$_DFF_P_/CLK``
  and the rest of the event queues) and 1,392 partition input pins, whose
  clocks the mode's case analysis stops on purpose: the partition clock gates
  are held shut, and the clamps hold the queues' write enables low.

Fix
---

The check now takes two settings of the flow. ``accepted_notes`` lists notes
of the timer by code (the top lists STA-3793). ``stopped_clock_modes`` lists
the modes in which a pin may go untimed when the clock of its register or
macro is held constant by that mode's case analysis, or when every startpoint
that feeds it is such a register or a held pin. The check walks back from a
held clock pin along constant pins until it reaches a pin that the case
analysis names, so a clock that is constant for any other reason still fails.
The partition sets neither, so its check is unchanged.

Results
-------

======================== ================== =====================
Run                      Before             After
======================== ================== =====================
make clean-top place-top stops at 5          passes
func_off, accepted pins  --                 2,384 at global place, 3,427 after stitching
make flow-checks-test    4 faults stop      4 faults stop
make ci-partition        --                 passes
======================== ================== =====================

A planted fault on the top still stops the check in func_off, a mode with
accepted pins: with the output delay of ``evt_valid`` removed, the check
reports ``mode func_off is not fully constrained: evt_valid``.

Detailed placement of the top, slow corner, ideal clocks: func setup WNS
+41.0 ps, func_off +52.2 ps, shift +783.4 ps; hold WNS +31.7 ps.
