Whole sign-off of the top
=========================

The top was built from commit cf9dc44's flow (band between slices 1 and 2, 268 um spine, 120-row
slices) in the main build folder: a die of 3,343.68 x 2,230.20 um (7.46 mm2), 44.4 % utilization at
the floorplan, 56.1 % routed. Detailed routing went from 18,000 violations to 0. The flow's own
report after routing read setup -0.040 ns (TNS -0.925 ns) and hold +0.033 ns at slow. The whole
run was ``signoff run signoff/maduraite_fe.toml --record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, grid, antenna, equiv, rtl, bench, parasitics,
       corners, coverage, clocks, constrained, exceptions, sdc, routing, macros, power, ir,
       gatesim, mutants
     - pass
   * - slack
     - setup -0.175 ns at slow in func and mbist, ``u_slice3/xreq_bank[0]`` to
       ``u_crossbar.g_bank[1].request_q[13]``, 9 of 16,238 endpoints, 0.65 ns in all
   * - electrical
     - 16 pins over the 1.0 ns slew limit (worst ``rebuffer9063/A`` 1.138 ns); 565 ports meet
       logic with no buffer
   * - crossings
     - the core-reset event's handshake was not listed
   * - lvs
     - ``inside/fe_slice``: no passing run named the slice's GDS, which a rebuild had rewritten
       after the slice's whole run

The slack misses are the crossbar's request paths, which start at a slice pin and are arbitrated
after about 2 mm of wire. The top's flow did not scale wire capacitance as sign-off does, which the
slice's flow does since record r04. The crossing is listed since commit a02afc2; it was not run
again. The slice's DRC and LVS were run again on its rebuilt GDS (both pass), so that the top's
LVS can take it as clean.

Not run on this layout: the top's check after each fix (time), IR with the slices' own currents
(the slice's power enters only through Liberty, so the top's IR figure is an estimate).
