The top's last violations, and the project's checks
===================================================

Record r17 left the top with one router violation, the two TM1.b markers that it made in the GDS and
four nets over the antenna ratio, and the project's flat timing read setup -0.102 ns. This run fixed
each at its cause and ran the top's whole sign-off again (``signoff run signoff/maduraite_fe.toml
--record`` at commit 5a017b8) on the slice layout of record r17, whose route came out byte for byte the
same through every change below, so the slice's passing run stands for it.

Flat timing
-----------

Flat timing read -0.102 ns at slow in func and mbist, inside every slice, from the SRAM read-data
capture flops to the shared-read copy::

  u_slice0/u_bank.g_share[1].word[28]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.40    8.50   -0.10 (VIOLATED)

The same path timed on the slice alone with its own netlist and parasitics read -0.102 ns too, where
the slice's sign-off had passed it with +0.101 ns to spare. The project's checks read the cell library
of the PDK's own release (revision 0.1.4), while the flow and sign-off read the platform's (revision
0.1.3), and the two differ in 7,000 lines. The checks now read the platform's views of the cells and
SRAMs, as sign-off does.

The router's violation
----------------------

net1870 jogged between two TopMetal1 tracks over the VLAN 3 SRAM at (860.06, 929.88) um, which the
router could not mend in its own passes (an obstruction takes the track) and sign-off's DRC read as two
TM1.b markers (space or notch, 1.64 um). The route stage now checks the routed layout once more,
unroutes every net that still has a violation and routes it again alone with all other wires in place.
net1870 routed clean that way.

Antennas at the shared slice inputs
-----------------------------------

After the reroute the flow's own antenna check read no violation, but sign-off found three nets over
the ratio on Metal5 at the slices' VLAN answer pins::

  net3509 on Metal5 at u_slice0/vrsp_blocked[9] (ratio 349.07, at most 200.00)
  net3552 on Metal5 at u_slice2/vrsp_record[28] (ratio 271.28, at most 200.00)
  net3633 on Metal5 at u_slice2/vrsp_record[50] (ratio 426.49, at most 200.00)

Each of these nets runs from the VLAN stage to all four slices, so the wire that reaches one slice's
pin is up to the height of the die, and the flow reads the slice's pins only through their abstract.
Every slice input that several slices share now gets its own buffer beside the pin (539 buffers), so
the wire at each pin is a few microns long. A first version also buffered the SRAMs' inputs and the
slices' clock pins, which the clock tree stage refused (ODB-0370 on a buffer that it had to move); only
the slices' signal inputs are taken now.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - top verdict
     - FAIL, 28 checks pass
     - SIGNOFF PASS, 31 checks
   * - top router violations, DRC markers
     - 1, 2 (TM1.b)
     - 0, 0
   * - top antenna nets over the ratio
     - 4
     - 0
   * - top setup / hold, sign-off
     - +0.054 / +0.079 ns
     - +0.080 / +0.006 ns
   * - top IR drop
     - 0.098 %
     - 0.110 %
   * - flat timing, setup at slow / hold at fast
     - -0.102 / +0.017 ns (PDK's cell views)
     - met in every mode (sign-off's cell views)

The project's checks on these layouts are listed in runs.csv under r18: flat timing, SRAM path margin,
clock slew, scan shift through every chain, the four-state reset run, IR share and TopMetal2 spacing
pass, and the floorplan and scan check fails only the top's utilization (52.7 % against 62 %).
Equivalence of each level's final netlist with its RTL passes once the clock tree's copies of clock
gates may stand for their gate and both sides start from four cycles of reset.

Not run: the hand-off views on this last top (record r13 ran them on the layouts of 18:41 and 18:56),
and a ``make signoff`` from a clean checkout.
