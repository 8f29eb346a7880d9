# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

The design is **not signed off**. Closed: the partition `fe_slice` gives SIGNOFF PASS in its whole run
(28 checks, among them DRC, LVS, timing in every mode and corner, gate simulation, equivalence,
crossings, IR, coverage and mutants). The outline is 5.81 mm2, inside the specification's 7 mm2. At
the top every check but one passes in the whole run, DRC, LVS, routing, crossings, electrical and
slack among them, and flat timing across both levels passes in every mode at slow and fast. Open:
three nets at the top over the antenna ratio (sign-off's antenna check), and the top's starting
utilization (52.7 % against 62 %). Both stand in `signoff/pending` with their figures and causes.

## Targets and measured figures

Figures come from the whole sign-off runs of record r17 (slice at commit 8a428fd, top at 59ae27c) and
from the project's own checks of record r18 on the same layouts, unless a row says otherwise. "Miss"
rows are open and listed in `signoff/pending`.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.101 ns (func, mbist) | met | r17 |
| core clock 156.25 MHz at slow, setup slack, top (slices by their timing views) | +0.054 ns | met | r17 |
| flat timing across both levels, extracted | setup -0.102 ns at slow inside the slices (u_bank shared-read copy), hold +0.017 ns at fast | miss | r18 |
| hold at slow and fast, slice / top | +0.035 ns / +0.079 ns | met | r17 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r17 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slice ports budgeted by wire length | met | r17 |
| latency within 13 cycles | 11 cycles | met | r17 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,180 (one hot destination), 0 stalls | met | r17 bench |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,127 cycles; gate simulation of both final netlists passes | met | r17 |
| every SRAM path 0.2 ns setup slack in every mode | sram-slack passes in func, shift and mbist at slow and fast | met | r18 |
| scan chains at most 1,000 flops | 8 chains a slice of at most 597 flops, 12 at the top of at most 603 | met | r17 |
| static IR drop 1.5 % a level | 0.080 % (slice), 0.098 % (top) | met | r17 |
| outline within 7 mm2, 3:2 | 2,948.64 x 1,969.38 um, 5.81 mm2 | met | r17 |
| starting utilization 63 % slice, 62 % top | 62.4 % slice, 52.7 % top | miss (top) | r17, r18 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r18 |
| DRC and LVS, slice | clean | met | r17 |
| DRC and LVS, top | LVS clean; DRC 2 TM1.b markers at one notch | miss | r17 |
| about 126,000 cells | 82,230 synthesized (15,796 a slice, 19,046 top); the 16-entry window is in the specification's range of 8 to 40 | estimate | r17 |
| coverage 90 %, mutants | slice 100 % lines and branches, mutants 90 % and 95 %; top 99.6 % and 99.0 %, mutants 93 % and 95 % | met | r17 |
| power | 25.9 mW a slice, 146.0 mW for the top with its slices by their views | reported | r17 |

The RTL was frozen at commit d97afcf and changed since for the outline, with records r05 and r15 as
the reason: the reorder window went from 32 to 16 entries, the bank queues from 4 to 2 entries a
source, and the crossbar registers every request before it arbitrates it (latency 11 cycles). The
change was reviewed as the plan was (doc/design_review.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the
flow at full size through detailed routing at each level with a check of the routed layout, the
early sign-off checks of each placed layout, the equivalence of the last netlist with the RTL, and
the floorplan and scan check. `make signoff` rebuilds both levels from a clean checkout to GDS, runs
the whole sign-off at each level and then the project's own checks (scan shift through every chain,
four-state outputs after reset, flat timing, SRAM path margin, clock slew, TopMetal2 spacing, IR
share). `make model` runs the protocol models (outside CI).

The project needs, beside make, Tcl and Python:

- `signoff`, the machine's sign-off command, which is the project's sign-off; only SIGNOFF PASS at
  both levels signs the design off;
- the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also says which tool runs each step;
- OpenROAD and OpenSTA for pictures and the project's timing checks, KLayout for the GDS merge;
- the IHP SG13G2 PDK with its SRAM macros, as set up for OpenROAD-flow-scripts;
- rumur (Debian package) for `make model`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: data path, latency, bank scheduling and flush budget, protection, clocks, resets, test, floorplan, power, protocol models |
| [doc/interface.rst](doc/interface.rst) | ports of both levels, registers, where requests meet, resets and their minimum lengths |
| [doc/design_review.rst](doc/design_review.rst) | failing cases found by review, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clocks, resets, modes, scan and BIST ports |
| [runs/](runs/) | the run table (`runs.csv`) and a record of each run that decided something |
