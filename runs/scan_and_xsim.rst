Scan shift and four-state simulations
=====================================

The gate-level checks of the block plan (section "Test", "Gate-level checks")
ran at commit 8edaea6 on the placed netlist of 3328004, whose RTL, constraints
and flow settings 8edaea6 leaves unchanged. ``make place FLOW_THREADS=4`` built
the placed DEF in 2 minutes 41 seconds, and its stage record equals run 7's
(WNS -88.6 ps, 143,161 cells, 39,212 of 39,448 flops scanned). The netlist written
from it holds 153,890 instances, tap cells included. Each simulation ran on 4
threads. The times are wall-clock times of the make targets and include the
netlist read of the trace and of the bad-case scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``gatesim-netlist``
     - netlist of the placed DEF
     - 8.3 s
   * - ``scan-sim``
     - 32 of 32 chains pass, trace and simulation
     - 11.6 s
   * - ``scan-sim-bad``
     - chain 7 fails at 662 flops, as it must
     - 14.1 s
   * - ``xsim``
     - no handshake or credit output unknown in 1,264 samples
     - 3.9 s
   * - ``xsim-bad``
     - ``s_axi_awready`` unknown in 1,243 samples, as it must
     - 12.1 s
   * - ``xsim`` with ``XSIM_ARGS=+strict``
     - fails, 6 response and last outputs unknown in every sample
     - 4 s

The chains are those of the chain file, in the same order. Chain 0 holds the
AXI4-Lite slave's 113 flops on ``cfg_clk``, chains 1 to 30 hold 1,262 flops
each and chain 31 holds 1,239, all on ``core_clk``. Every chain showed its
first known bit after exactly its length and no wrong or unknown bit after it::

  scan trace: PASS, 32 chains, 39212 of 39212 scan flops on chains, 6 s
  scan: 32 chains, longest 1262 flops, 2562 shift clocks at 10 ns, seed 1
  scan: chain  0 length  113 (chain file  113), 2450 bits compared, 0 mismatches, 0 unknown: PASS
  scan: chain  1 length 1262 (chain file 1262), 1301 bits compared, 0 mismatches, 0 unknown: PASS
  scan: chain 31 length 1239 (chain file 1239), 1324 bits compared, 0 mismatches, 0 unknown: PASS
  scan: 32 of 32 chains passed

With the scan inputs of flops 300 and 900 of chain 7 swapped, both the trace
and the simulation fail::

  scan trace: ERROR chain 7: traced 662 flops, chain file 1262, first difference at 300
  scan: chain  7 length  662 (chain file 1262), 1301 bits compared, 679 mismatches, 0 unknown, first at clock 1262: FAIL

In the four-state run, both resets and then each reset alone returned the RX
queue's 8 credits, and the ready outputs were low only around the resets::

  xsim: both resets released, 400 cycles checked, 8 RX credits returned
  xsim: core reset alone, 1264 cycles checked, 8 RX credits returned
  xsim: s_axi_awready                           0 unknown, 1243 high of 1264
  xsim: s_axil_awready                          0 unknown, 1221 high of 1264

Six outputs stay X after every reset while their valid is low:
``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rlast``, ``tx_data_last``,
``s_axil_bresp`` and ``s_axil_rresp``. Their registers have no reset (for
example ``u_cfg_slave.s_axil_bresp`` and ``u_tx_framer.tx_data_last``, both
behind clock gates). AXI allows this, so the default run accepts it and counts
it. If the GPU top's own checks need these outputs known, the RTL must reset
those registers, after which the strict run can become the default.

With the D input of ``u_axi_slave_port.rst_q`` tied to its inactive level, the
AXI4 port's handshakes are unknown from the fourth cycle after the release::

  xsim: s_axi_awready                        1243 unknown,    0 high of 1264, first at cycle 4

Tying only the reset term of the ``aw_ready_q`` register instead left every
output known, because that register is recomputed each cycle from the skid
entry that the local reset clears. The check therefore cannot see a missing
reset term on such a register.

Not run: capture with ``scan_en`` at 0, any traffic (no valid output rose, so
the checks made while a valid is high were not exercised), any timing, and
the routed netlist, which has not been built yet.
