# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

Both levels give SIGNOFF PASS in their whole runs: the partition `fe_slice` with 28 checks (record
r17, and 29 with `--release`) and the top `maduraite_fe` with 31 (record r19), among them DRC, LVS,
antennas, timing in every mode and corner, gate simulation, equivalence, crossings, IR, coverage and
mutants. Flat timing across both levels passes in every mode at slow and fast, and the outline is
5.81 mm2, inside the specification's 7 mm2. The design is **not signed off** as a whole, because one
of the project's own checks fails: the top starts at 52.7 % utilization against the specification's
62 % (the floorplan and scan check). That miss stands in `signoff/pending` with its figure and cause.

## Targets and measured figures

Figures come from the whole sign-off runs of record r17 (slice, commit 8a428fd) and record r19 (top,
commit b2e5f16, on the same slice layout, which later changes to the flow left byte for byte the
same) and from the project's own checks on those layouts (runs.csv, r19), unless a row says
otherwise. The "miss" row is open and listed in `signoff/pending`.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.101 ns (func, mbist) | met | r17 |
| core clock 156.25 MHz at slow, setup slack, top (slices by their timing views) | +0.257 ns | met | r19 |
| flat timing across both levels, extracted | setup and hold met in func, shift and mbist at slow and fast | met | r19 |
| hold at slow and fast, slice / top | +0.035 ns / +0.077 ns | met | r17, r19 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r17, r19 |
| clock-path slew 0.25 ns (constraints), every clock-tree pin | worst 0.228 ns at slow | met | r19 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slice ports budgeted by wire length | met | r17, r19 |
| latency within 13 cycles | 11 cycles | met | r19 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,180 (one hot destination), 0 stalls | met | r19 bench |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,127 cycles on RTL and on both final netlists together (`make mbist-sim`); the planted stuck and bridged cells are found | met | r19 |
| every SRAM path 0.2 ns setup slack in every mode | sram-slack passes in func, shift and mbist at slow and fast | met | r19 |
| scan chains at most 1,000 flops | 8 chains a slice of at most 597 flops, 12 at the top of at most 603; shift passes through every chain | met | r19 |
| static IR drop 1.5 % a level | 0.080 % (slice), 0.100 % (top) | met | r17, r19 |
| outline within 7 mm2, 3:2 | 2,948.64 x 1,969.38 um, 5.81 mm2 | met | r19 |
| starting utilization 63 % slice, 62 % top | 62.4 % slice, 52.7 % top | miss (top) | r19 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r19 |
| DRC, LVS and antennas, both levels | clean | met | r17, r19 |
| about 126,000 cells | 82,230 synthesized (15,796 a slice, 19,046 top); the 16-entry window is in the specification's range of 8 to 40 | estimate | r17, r19 |
| coverage 90 %, mutants | slice 100 % lines and branches, mutants 90 % and 95 %; top 99.6 % and 99.0 %, mutants 93 % and 95 % | met | r17, r19 |
| power on the sustained workload (bench run workload) | 25.9 mW a slice, 147.0 mW for the top with its slices by their views (sign-off, typical); die 118.8 mW at slow and 144.1 mW at typical on the layouts of record r13, an estimate | reported | r17, r19, r13 |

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

Release 1.0 is built from commit b2e5f16; later commits change only documents, records, the
generated integration tables and one comment of the clock report script, with which both levels
rebuild byte for byte the same layouts. Both levels pass `signoff run --release` there (slice 29
checks, top 32), `make ci` passes in a clean clone and rebuilds both levels' final layouts byte for byte, and
`make handoff` writes the views that chip integration takes. The release is not signed off, because
the top's starting utilization misses the specification (below). The whole sign-off runs were made on
a build folder built step by step from the same commits, not by one `make signoff` from a clean
checkout.

## Known limits

- The top starts at 52.7 % utilization against the specification's 62 %, because its region is
  sized by the spine and the strip that routing needs (records r16 to r19).
- The slices' timing views that the top's layout and its own sign-off read are extracted with the
  kit's nominal rules at every corner. On the final slice they read up to 0.30 ns optimistic in setup
  at slow and 0.10 ns in hold at fast (record r13). Flat timing across both levels, with each corner's
  own extraction, passes and covers those paths.
- The timing models of the hand-off carry no on-chip derate, so chip timing must apply its 5 %; the
  resets `rst_n` and `presetn` are not represented in them and are timed by their one-period bound.
- The cell count is 82,230 after synthesis against the requirements' estimate of about 126,000, because
  the reorder window is 16 entries (the specification's range is 8 to 40).
- Power figures for the die count all four slices with slice 0's activity, and rest on the kit's SRAM
  models, so they are estimates.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: data path, latency, bank scheduling and flush budget, protection, clocks, resets, test, floorplan, power, protocol models |
| [doc/interface.rst](doc/interface.rst) | ports of both levels, registers, where requests meet, resets and their minimum lengths |
| [doc/design_review.rst](doc/design_review.rst) | failing cases found by review, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clocks, resets, modes, scan and BIST ports |
| [runs/](runs/) | the run table (`runs.csv`) and a record of each run that decided something |
