# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

The design is **not signed off**. Closed: the partition `fe_slice` is signed off, with SIGNOFF PASS
in its whole run (record r10: 28 checks, among them DRC, LVS, timing in every mode and corner, gate
simulation, equivalence, crossings, IR, coverage and mutants). At the top the bench, coverage and
mutants pass, and so do 25 of its checks. Open: the top's slack (-0.175 ns), slew and port buffers,
DRC and LVS evidence, flat timing across the levels (setup -0.639 ns, hold -0.299 ns), and the
outline, 7.46 mm2 against the specification's 7 mm2 with the top at 43.8 % utilization. Every open
item stands in `signoff/pending` with its figure and cause.

## Targets and measured figures

Figures come from the sign-off runs of records r06 (slice, commit 6c7953d) and r07 (top, commit
cf9dc44's flow on the RTL of d97afcf) and from the project's own checks of record r09, unless a row
says otherwise. "Miss" rows are open and listed in `signoff/pending`.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.023 ns (func, mbist) | met | r06 |
| core clock 156.25 MHz at slow, setup slack, top (slice by its Liberty) | -0.175 ns, 9 crossbar request paths | miss | r07 |
| flat timing across both levels, extracted | setup -0.639 ns at slow, hold -0.299 ns at slow and -0.199 ns at fast | miss | r09 |
| hold at slow and fast, slice / top | +0.006 ns / +0.061 ns | met | r06, r07 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r06, r07 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slack at the top as above | met in constraints | r07 |
| latency within 13 cycles | 10 cycles | met | r07 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,180 (one hot destination), 0 stalls | met | r07 bench |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,126 cycles; gate simulation of both final netlists passes | met | r06, r07 |
| every SRAM path 0.2 ns setup slack in every mode | at least 1.05 ns across both levels, flat, in func, shift and mbist at slow; hold met at slow and fast | met | r09 |
| scan chains at most 1,000 flops | 922 (slice), 609 to 610 and 101 (top) | met | r06, r07 |
| scan shift through every chain of the final netlists | pass at both levels | met | r09 |
| static IR drop 1.5 % a level | 0.10 % (slice), 0.09 % (top, slices by Liberty) | met | r06, r07 |
| outline within 7 mm2, 3:2 | 3,343.68 x 2,230.20 um, 7.46 mm2 | miss | r05, r07 |
| starting utilization 63 % slice, 62 % top | 62.6 % slice, 43.8 % top | miss (top) | r04, r07 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r09 |
| DRC and LVS, slice | clean | met | r06 |
| DRC and LVS, top | 28 M1.e markers, off-grid Metal1 pin markers; LVS lacked the slice's evidence | miss | r07 |
| about 126,000 cells | 115,224 synthesized (23,753 a slice, 20,212 top) | estimate | r06, r07 |
| coverage 90 %, mutants | slice 100 % lines and branches; top 99.6 % and 99.0 %; mutants pass at the top (90 %, 90 %) | met | r06, r07 |

RTL freeze is declared at commit d97afcf (record r09), with the outline that the layouts give: a die of
3,343.68 x 2,230.20 um (7.46 mm2), slices of 3,069.6 x 461.16 um. Later RTL changes need a reason
from a report, a review or a failing test.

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
