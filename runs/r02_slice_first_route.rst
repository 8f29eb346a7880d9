First routed slice
==================

``fe_slice`` went from synthesis to detailed routing in one pass with the flow's first settings: the 2x2
SRAM cluster at the west end with facing pins, 63 % starting utilization, eight scan chains stitched by
location, a clock tree with leaves of at most eight sinks, and repair at the slow and fast corners with
0.1 ns of extra hold margin at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - placement
     - -0.479
     - -50.5
     - -0.761
     - 69.4 %
   * - clock tree
     - -0.138
     - -6.6
     - 0.013
     - 74.1 %
   * - routed, extracted
     - 0.010
     - 0.000
     - 0.007
     - 74.9 %

The router left no DRC violation and no antenna violation, and the routed netlist was proved equal to
the RTL. Scan chains came out at 910 and 911 flops. These figures are the flow's own timing with
extracted parasitics at the slow corner; the sign-off run on this layout is recorded separately.

The first whole sign-off run on this layout (``signoff run signoff/fe_slice.toml``) ended in SIGNOFF FAIL
with 20 checks passed. DRC (862 KLayout rules), LVS, routing, antenna, grid, placement, IR, power
(31.8 mW), equivalence with the synthesized netlist and with the RTL, clocks, constraints and exceptions
passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - slack
     - setup -0.247 ns at slow in func and mbist, ``u_window.g_entry[8].vlan_stored[12]`` to
       ``ctl_learn_epochs[2]``, 272 of 15,317 endpoints
     - sign-off takes maximum RC as the extracted capacitance times 1.12, which the flow's own timing
       did not
   * - electrical
     - slew 1.095 ns on one repair buffer against the 1.0 ns limit; 162 ports meet logic with no buffer
     - no port buffering in the slice flow
   * - structure
     - ``breq_mac[40]`` unread
     - the bank never compares the MAC's group bit, which the entry uses as its valid flag
   * - crossings
     - ``mbist_en`` matches no listed crossing
     - configuration
   * - bench, mutants
     - the protection run sees no R-APS request for instance 1; the flush_join run mismatches one result
     - under investigation
   * - gatesim
     - counters read random values from the first random start
     - the testbench's reset has no falling edge when the simulator starts it at 0, so flops on gated
       clocks are never reset in simulation
   * - coverage
     - the hot run, built for coverage, saw 81 descriptor stalls during the flush
     - under investigation

The bench figures from this run: flush 948 cycles with 0 stalls (random addresses), 1,173 cycles with
0 stalls (one hot destination), latency 10 cycles, MBIST 5,126 cycles.
