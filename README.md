# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

One `make signoff` from a clean checkout of commit 8483384 (record r21) gives SIGNOFF PASS at both
levels, the partition `fe_slice` with 28 checks and the top `maduraite_fe` with 31, among them DRC,
LVS, antennas, timing in every mode and corner, gate simulation, equivalence, crossings, IR, coverage
and mutants, and every one of the project's own checks passes: flat timing across both levels in every
mode at slow and fast, scan shift through every chain, the four-state reset runs, the SRAM path margin,
clock slew, TopMetal2 spacing, IR share and the floorplan and scan check. The die is 5.66 mm2, inside
the specification's 7 mm2, and the top starts at 61.6 % utilization. `signoff/pending` is empty. The
design is signed off.

## Targets and measured figures

Figures come from the `make signoff` run of record r21 at commit 8483384 and from `make mbist-sim` and
`make power-corners` on its layouts, unless a row says otherwise.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.101 ns (func, mbist) | met | r21 |
| core clock 156.25 MHz at slow, setup slack, top (slices by their timing views) | +0.054 ns | met | r21 |
| flat timing across both levels, extracted | setup +0.101 ns and hold +0.035 ns at worst, in func, shift and mbist at slow and fast | met | r21 |
| hold at slow and fast, slice / top | +0.035 ns / +0.056 ns | met | r21 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r21 |
| clock-path slew 0.25 ns (constraints), every clock-tree pin | worst 0.228 ns at slow (inside a slice) | met | r21 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slice ports budgeted by wire length | met | r21 |
| latency within 13 cycles | 11 cycles | met | r21 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,180 (one hot destination), 0 stalls | met | r21 bench |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,127 cycles on RTL and on both final netlists together (`make mbist-sim`); the planted stuck and bridged cells are found | met | r21 |
| every SRAM path 0.2 ns setup slack in every mode | sram-slack passes in func, shift and mbist at slow and fast | met | r21 |
| scan chains at most 1,000 flops | 8 chains a slice of at most 597 flops, 12 at the top of at most 603; shift passes through every chain | met | r21 |
| static IR drop 1.5 % a level | 0.080 % (slice), 0.124 % (top) | met | r21 |
| outline within 7 mm2, 3:2 | 2,911.20 x 1,942.92 um, 5.66 mm2 | met | r21 |
| starting utilization 63 % slice, 62 % top, within one point | 62.4 % slice, 61.6 % top | met | r21 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r21 |
| DRC, LVS and antennas, both levels | clean | met | r21 |
| about 126,000 cells | 82,207 synthesized (15,796 a slice, 19,023 top); the 16-entry window is in the specification's range of 8 to 40 | estimate | r21 |
| coverage 90 %, mutants | slice 100 % lines and branches, mutants 90 % and 95 %; top 99.6 % and 99.0 %, mutants 93 % and 95 % | met | r21 |
| power on the sustained workload (bench run workload) | 25.9 mW a slice, 148.5 mW for the top with its slices by their views (sign-off, typical); die 120.8 mW at slow and 146.6 mW at typical, an estimate | reported | r21 |

The RTL was frozen at commit d97afcf and changed since, with records r05, r15 and r20 as the reason:
the reorder window went from 32 to 16 entries, the bank queues from 4 to 2 entries a source, and the
crossbar registers every request before it arbitrates it (latency 11 cycles), for the outline; and
the VLAN table's four records are interleaved bit by bit in each word, for the top's utilization. Both
changes were reviewed, and the findings are in doc/design_review.rst.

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

Chip integration takes the design from `make handoff`, which writes the hand-off views of both levels
into `build/LEVEL/handoff/` from the final layouts: GDS (the top's merged with its slices and SRAMs),
the block abstract, timing models at slow, typical and fast, the netlists, SPEF at each corner and
the constraints of each mode, with a manifest of their sums. `make handoff-check` reads them back
(the abstract into a floorplan, each timing model against its own block at every corner),
`make mbist-sim` runs the memory test on both final netlists, `make power-corners` reports power at
slow and typical from the sustained workload, and `make integration-tables` writes the scan and BIST
port tables of [doc/integration.rst](doc/integration.rst) from the final netlists.

The project needs, beside make, Tcl and Python:

- `signoff`, the machine's sign-off command, which is the project's sign-off; only SIGNOFF PASS at
  both levels signs the design off;
- the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also says which tool runs each step;
- OpenROAD and OpenSTA for pictures and the project's timing checks, KLayout for the GDS merge;
- the IHP SG13G2 PDK with its SRAM macros, as set up for OpenROAD-flow-scripts;
- rumur (Debian package) for `make model`.

## Release

Release 1.0 is built from commit 8483384. One `make signoff` from a clean clone of that commit, with
its own empty build folder, passed at both levels and in every project check in 51 minutes on eight
threads (record r21). On that build both levels pass `signoff run --release` (slice 29 checks, top
32), `make handoff` writes the views that chip integration takes and `make handoff-check`
reads them back (each timing model within 0.01 ns of its block). `make ci` passed its nine steps in a
clean clone with an empty home folder in 16 minutes and rebuilt both levels' final DEF and netlists
byte for byte. Later commits change only documents and records.

## Known limits

- The top's worst setup path in sign-off, a crossbar answer to slice 3, keeps +0.054 ns at slow. A
  change of die size by one site moved the global route's overflow fourfold (record r20), so the
  floorplan at 62 % has little margin.
- The top's crossing check takes the memory test start at the slices' pins on the reason that each
  slice's own sign-off verifies its synchronizer there, and prints it as not verified at the top.
- The timing models of the hand-off carry no on-chip derate, so chip timing must apply its 5 %; the
  resets `rst_n` and `presetn` are not represented in them and are timed by their one-period bound.
- The cell count is 82,207 after synthesis against the requirements' estimate of about 126,000,
  because the reorder window is 16 entries (the specification's range is 8 to 40).
- Power figures for the die count all four slices with slice 0's activity, and rest on the kit's SRAM
  models, so they are estimates.
- In a four-state simulation a comparison with an unknown expected value cannot fail. One such case,
  in the VLAN word test, was found and fixed; the testbench's other comparisons were not audited for it.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: data path, latency, bank scheduling and flush budget, protection, clocks, resets, test, floorplan, power, protocol models |
| [doc/interface.rst](doc/interface.rst) | ports of both levels, registers, where requests meet, resets and their minimum lengths |
| [doc/design_review.rst](doc/design_review.rst) | failing cases found by review, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clocks, resets, modes, scan and BIST ports |
| [runs/](runs/) | the run table (`runs.csv`) and a record of each run that decided something |
