Project checks and the top's last route violation
=================================================

The project's own checks ran on the layouts of record r17, with the whole sign-off runs' netlists and
extracted parasitics. Flat timing first read setup -0.102 ns at slow in func and mbist, inside every
slice, from the SRAM read-data capture flops to the shared-read copy (``u_bank.g_share[1].word[28]``)::

  u_slice0/u_bank.g_share[1].word[28]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.40    8.50   -0.10 (VIOLATED)

The same path timed on the slice alone with the slice's own netlist and parasitics read -0.102 ns too,
where the slice's sign-off had passed it with +0.101 ns to spare. The difference was the cell library.
The project's checks read the timing views from the PDK's own release of the cell library (revision
0.1.4), while the flow and sign-off read the platform's (revision 0.1.3), and the two differ in 7,000
lines. The checks now read the platform's views of the cells and SRAMs, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both levels, each slice's parasitics by ``read_spef -path``
     - pass in func, shift and mbist: setup +0.054 ns at slow, hold +0.035 ns at fast (was setup
       -0.639 ns and hold -0.299 ns in record r09)
   * - SRAM path margin, flat
     - pass in func, shift and mbist at slow and fast
   * - clock slew, every clock-tree pin, limit 0.25 ns
     - pass at slow and fast in every mode
   * - floorplan and scan targets
     - slice pass (62.4 %); top fails utilization only (52.7 % against 62 %)
   * - TopMetal2 spacing on the top's GDS
     - pass, 66 shapes wider than 5 um, no close pair
   * - the checks' own bad cases
     - each check fails its bad case, and the clock-slew check fails both a constraint file over the
       limit and one that sets no limit

The top's router left one violation in record r17: net1870 jogged between two TopMetal1 tracks over the
VLAN 3 SRAM at (860.06, 929.88) um, which sign-off's DRC read as two TM1.b markers. The route stage now
checks the routed layout once more, unroutes every net that still has a violation and routes it again
alone with all other wires in place. net1870 then routed clean, and the slice's route came out byte for
byte the same, so its GDS and its passing run stand. The flow's own antenna check also reads no
violation at the top after the new diode rounds, but sign-off finds three nets over the ratio on
Metal5 at the slices' VLAN answer pins (426, 349 and 271 against 200). Those nets run from the VLAN
stage to all four slices, and the flow reads the slices' pins only through their abstract.

Not run: the scan shift, four-state and IR-share checks were run again only after the top's new whole
run (record r19 in runs.csv).
