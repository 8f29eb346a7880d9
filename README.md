# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

Release 1.1 has a reorder window of 20 entries. The requirements plan 32 and accept 8 to 40; at 32
the slices are so wide that the spine between them and the east edge cannot carry the crossbar's
traffic within a 3:2 die at the required utilizations, and 20 is the largest depth whose top routes
clean and passes sign-off (record r22).

One `make signoff` from a clean checkout of commit ec89c5d (record r25) gives SIGNOFF PASS at both
levels, the partition `fe_slice` with 28 checks and the top `maduraite_fe` with 31, among them DRC,
LVS, antennas, timing in every mode and corner, gate simulation, equivalence, crossings, IR, coverage
and mutants, and every one of the project's own checks passes: flat timing across both levels in every
mode at slow and fast, scan shift through every chain, the four-state reset runs and the four-state
bench, the SRAM path margin, clock slew, TopMetal2 spacing, IR share and the floorplan and scan check.
The die is 5.97 mm2, inside the specification's 7 mm2, and the top starts at 61.5 % utilization.
`signoff/pending` is empty. The design is signed off, with the top's worst setup path at sign-off
0.0006 ns inside the clock. Open: the planned 32-entry window, and the limits listed below.

## Targets and measured figures

Figures come from the `make signoff` run of record r25 at commit ec89c5d and from `make mbist-sim` and
`make power-corners` on its layouts, unless a row says otherwise.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.034 ns (func, mbist) | met | r25 |
| core clock 156.25 MHz at slow, setup slack, top (slices by their timing views) | +0.0006 ns, a VLAN answer into slice 3 | met, no margin | r25 |
| flat timing across both levels, extracted | setup +0.072 ns and hold +0.031 ns at worst, in func, shift and mbist at slow and fast | met | r25 |
| hold at slow and fast, slice / top | +0.018 ns / +0.031 ns | met | r25 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r25 |
| clock-path slew 0.25 ns (constraints), every clock-tree pin | worst 0.181 ns at slow (inside a slice) | met | r25 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slice ports budgeted by wire length | met | r25 |
| latency within 13 cycles | 11 cycles | met | r25 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,158 (one hot destination), 0 stalls, equal in both simulators | met | r25, r27 bench |
| reorder window of 32 entries planned, 8 to 40 accepted | 20 entries; a stall of `resN_ready` of 221 cycles is absorbed at the rated load (181 at 16 entries, 341 at 32) | within range, below plan | r22, r25 bench |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,127 cycles on RTL and on both final netlists together (`make mbist-sim`); the planted stuck and bridged cells are found | met | r25 |
| every SRAM path 0.2 ns setup slack in every mode | sram-slack passes in func, shift and mbist at slow and fast | met | r25 |
| scan chains at most 1,000 flops | 8 chains a slice of at most 661 flops, 12 at the top of at most 611; shift passes through every chain | met | r25 |
| static IR drop 1.5 % a level | 0.073 % (slice), 0.119 % (top) | met | r25 |
| outline within 7 mm2, 3:2 | 2,991.36 x 1,995.84 um, 5.97 mm2 | met | r25 |
| starting utilization 63 % slice, 62 % top, within one point | 62.4 % slice, 61.5 % top | met | r25 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r25 |
| DRC, LVS and antennas, both levels | clean | met | r25 |
| about 126,000 cells | 90,785 synthesized (17,883 a slice, 19,253 top), since the window is 20 entries | estimate | r25 |
| coverage 90 %, mutants | slice 100 % lines and branches, mutants 96.7 % and 95 %; top 99.6 % and 99.0 %, mutants 93.3 % and 95 % | met | r25 |
| power on the sustained workload (bench run workload) | 27.2 mW a slice, 155.2 mW for the top with its slices by their views (sign-off, typical); die 126.2 mW at slow and 153.2 mW at typical, an estimate | reported | r25 |

The RTL was frozen at commit d97afcf and changed since, with records r05, r15, r20 and r22 as the
reason: the reorder window went from 32 to 16 entries and then to 20, the bank queues from 4 to 2
entries a source, and the crossbar registers every request before it arbitrates it (latency 11
cycles), for the outline; and the VLAN table's four records are interleaved bit by bit in each word,
for the top's utilization. Each change was reviewed, and the findings are in doc/design_review.rst.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the
flow at full size through detailed routing at each level with a check of the routed layout, the
early sign-off checks of each placed layout, the equivalence of the last netlist with the RTL, the
floorplan and scan check, and `make check-cases`, which shows every project check failing on its bad
case. `make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off at
each level and then the project's own checks (scan shift through every chain, four-state outputs
after reset, the bench's runs in the four-state simulator with the occupancy probe and the tag check,
flat timing, SRAM path margin, clock slew, TopMetal2 spacing, IR share). `make model` runs the
protocol models (outside CI), `make pictures` draws the layout, placement and clock-tree pictures in
doc/, and `GLOBAL_ROUTE_ONLY=1 make route` stops a layout after global routing, whose crossings of
the spine `scripts/cut_nets.py` counts.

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

Release 1.1 is built from commit ec89c5d. One `make signoff` from a clean clone of that commit, with
its own empty build folder, passed at both levels and in every project check in 68 minutes
on eight threads (record r25). On that build both levels pass `signoff run --release`
(slice 29 checks, top 32), `make handoff` writes the views that chip integration takes and
`make handoff-check` reads them back. `make ci` passed its ten steps in a clean clone with an empty
home folder in 32 minutes and rebuilt both levels' final DEF byte for byte. Later commits change
only documents, records and the testbench, whose random draws now come in the same order in both
simulators (record r27).

What changed since release 1.0, which is built from commit 8483384:

- The reorder window has 20 entries instead of 16, and every tag is 5 bits wide instead of 4.
- Each slice is 2,720.64 x 419.58 um (109 rows) instead of 2,612.64 x 408.24 um. Chip integration
  must take the slice's abstract, timing models and GDS again.
- The die is 2,991.36 x 1,995.84 um (5.97 mm2) instead of 2,911.20 x 1,942.92 um, so the top's
  abstract, pin positions, power straps and timing models change as well; the tables of
  [doc/integration.rst](doc/integration.rst) are regenerated from the new layouts.
- The testbench fails every comparison on unknown bits, measures the longest absorbed result stall
  and checks tag reuse, and the top's routed repair aims 0.1 ns up for setup.

## Known limits

- The reorder window is 20 entries, not the planned 32 (the requirements accept 8 to 40). At 32
  entries the slices leave a spine of 198 um, which about 800 nets cross at each edge of the band,
  where the top routes clean at about 3.1 nets a micron. Six floorplans and one narrower request
  were tried at 32 entries, and 21 entries missed sign-off's setup by 0.111 ns (record r22). The
  most promising change not tried is to carry the crossbar's requests and the VLAN answers in two
  beats, which would take the uncontended latency to the bound of 13 cycles.
- The top's worst setup path at sign-off, a VLAN answer into slice 3, keeps +0.0006 ns at slow, and
  the answers into the far slices read up to 0.18 ns worse at sign-off than the flow's repair sees
  them. Flat timing across both levels keeps +0.072 ns.
- The cell count is 90,785 after synthesis against the requirements' estimate of about 126,000,
  which assumed 32 entries.
- Mutants that survive the bench (the bars are met): at the slice, the lost reset of
  `compare_vid` and the epoch of a DA lookup request kept from the request before; at the top, the
  lost resets of `capture_paired` and of the APB request synchronizer's second stage, and the
  management read data loaded in every cycle. None shows at a port of `maduraite_fe`; record r24
  gives the reasons from the RTL.
- The top's crossing check takes the memory test start at the slices' pins on the reason that each
  slice's own sign-off verifies its synchronizer there, and prints it as not verified at the top.
- The timing models of the hand-off carry no on-chip derate, so chip timing must apply its 5 %; the
  resets `rst_n` and `presetn` are not represented in them and are timed by their one-period bound.
- Power figures for the die count all four slices with slice 0's activity, and rest on the kit's SRAM
  models, so they are estimates.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: data path, latency, bank scheduling and flush budget, protection, clocks, resets, test, floorplan, power, protocol models |
| [doc/interface.rst](doc/interface.rst) | ports of both levels, registers, where requests meet, resets and their minimum lengths |
| [doc/design_review.rst](doc/design_review.rst) | failing cases found by review, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clocks, resets, modes, scan and BIST ports |
| [doc/fe_slice_placement.png](doc/fe_slice_placement.png), [doc/maduraite_fe_placement.png](doc/maduraite_fe_placement.png), [doc/fe_slice_clock.png](doc/fe_slice_clock.png), [doc/maduraite_fe_clock.png](doc/maduraite_fe_clock.png) | placement with macros and regions, and the clock trees, of both levels (`make pictures`) |
| [runs/](runs/) | the run table (`runs.csv`) and a record of each run that decided something |
