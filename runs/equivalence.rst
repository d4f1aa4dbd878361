Equivalence of the placed and global-routed netlists
====================================================

The netlists of the flow were proved equal to the RTL by the sequential
equivalence step at commit 0523a64. The netlists come from a synthesis of the
RTL of 1d12498, which 0523a64 leaves unchanged (the checksum of the synthesis
inputs matches). The placed and global-routed DEFs of that synthesis were
built with layout settings that are not all committed, so only their
synthesis is tied to a commit. The layout settings do not change the function.
Each run used 4 threads and a wall-clock budget of 1,800 s. The bad case took
337 s in an earlier run of the same commit, so its time varies by about a
tenth.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
     - Result
     - Check time
     - Peak memory
   * - placed, scan chains stitched (``make equivalence``)
     - 158,076
     - proved equal
     - 58 s (64 s for the target)
     - 3.7 GB
   * - global route, with the clock tree (``NETLIST=`` its netlist)
     - 193,320
     - proved equal
     - 69 s (72 s for the target)
     - 3.7 GB
   * - placed, one AND2 made an OR2 (``make equivalence-bad``)
     - 158,076
     - not equal, counterexample at ``s_axil_bresp[0]``, 17 steps long
     - 372 s (386 s for the target)
     - 4.5 GB

In each proof all 1,246 functional output bits and 2,550 pins of the 22 SRAM
macros were compared. The reference holds 41,293 register bits and the
netlist 41,221, because synthesis removes register bits that are constant or
equal to another. Registers are therefore matched by behaviour, not one to
one. The 10,668 tap cells have no function and were the only instances left
out. The step printed, for the placed netlist::

  equivalence: exit 0 after 60 s
  equivalence: PASS, proved equal to the RTL

The bad case changed the gate in front of the flop that drives
``s_axil_bresp[0]``::

  swap_gate: _190792_ is now OR2x2_ASAP7_75t_L, on the data pin of the flop that drives s_axil_bresp[0]
  equivalence: exit 1 after 381 s
  equivalence: PASS, the fault was found

The placed netlist of the RTL of 3328004 (153,890 instances) was proved equal
in the same way in 49 s. The whole block fits one job, so it is not split by
unit. If a later netlist
outgrows one job, you must synthesize with the units' hierarchy kept, check
each unit's module against a reference of that unit, and check the top with
the units as black boxes.

Faults deep in a pipeline can end without an answer
---------------------------------------------------

The first version of the bad case made an AND2 an OR2 in front of
``u_write_splitter.next_burst[82]``, a bit that reaches the outputs only
through a whole write burst. The check ran for 1,022 s and ended without an
answer, because it found no relation between the registers of the two designs
from which to build a counterexample. The target counts that as a failure, so
such a fault can never pass. It does mean that a real fault far from the
outputs may show as "no answer" rather than as a counterexample, and that the
bad case proves the step on a fault one cycle from an output. The bad case now
takes the first AND2 that feeds, through buffers and inverters only, the data
pin of a flop that drives a functional output.

Not checked
-----------

- Scan. ``scan_en`` is held at 0 and ``scan_out`` is removed from both
  designs, so the scan path and the chain order are not checked here. The
  scan shift simulation covers them.
- Glitches on clocks and resets, and the crossings between ``cfg_clk`` and
  ``core_clk``. With two clocks the check runs without its rule on clock and
  reset pulses.
- Unknown values of the RTL. A read past the end of ``w_entry`` (7 entries,
  in the AXI4 port) or of ``next_slot`` (16, in the issue stage) is unknown,
  as is a constant written as x, and the check lets the netlist take any
  value there.
- The SRAM contents. The macros are compared at their pins alone.
- Power-up. Each power-up state of the netlist is shown to act as some
  power-up state of the RTL, and the reset sequence is not checked on its own.
- Timing, and the detailed-routed netlist, which has not been built yet.
