Release 1.1: scan exit from a loaded open phase
===============================================

The bench case of ECO-3 could not load the state that the finding names, the
controller's open phase at 1 with its ``pwr_req`` flop at 0, because the RTL
has no chains (:doc:`015_eco_test_isolation`). The ECO's off-on four-state
run on the final netlist now loads exactly that state through the chains and
leaves test mode by the protocol. This check was added after the release run
(:doc:`016_release_1_1`) and was run on the same final views, which are byte
for byte the release's.

The two flops sit on chain 8 (793 flops on ``clk``, starting with an
inverter), ``u_power.open_q`` at bit 408 and ``u_power.pwr_req_q`` at bit
426 counted from ``scan_in``. A rule of ``scripts/checks_eco.mk`` finds them
by name in the top's chain order and stops on a missing or repeated name.
The bench reads both flops' QN in OFF, where the RTL holds both registers at
0, to learn each flop's polarity, shifts the pattern in, and checks the
probed QN after the load. With ``open_q``'s position moved by one bit the
load check fails ("scan load gave QN 1 on open_q and 1 on pwr_req_q,
expected 0 and 1").

On the ECO's final netlist::

  4471.2 ns: scan load, open_q 1 at chain 8 bit 408 (shifted in as 0), pwr_req_q 0 at chain 8 bit 426 (1)
  4526.2 ns: scan exit by reset_first, clamps shut at 4525.248 ns, pwr_req fell at 4525.248 ns
  5513.4 ns: off after the scan exit, STATUS 00000000
  5532.5 ns: power-up, every clamp output 0 since pwr_req fell in the scan exit
  off-on: 4 isolations, 4 releases, 151 events, 268 clamp cells watched

Its bad input lowers ``scan_mode`` before ``rst_n`` is asserted
(``make own-test-eco-scan-exit``) and fails::

  OFF-ON FAIL at 4471.153 ns: 260 of 268 clamps not shut with output 0 when pwr_req fell at 4471.152 ns in the scan exit

The 260 are the functional clamps, held open by the loaded open phase. The
eight chain clamps follow ``scan_mode`` and the rail term and close with
``scan_mode``. The other bad inputs of the off-on run still fail with their
own messages. The positions assume that each link of the chain inverts once,
as the scan shift run does. A link that inverted otherwise would fail the
load check rather than pass it.
