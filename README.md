# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

Release 1.2 has the planned reorder window of 32 entries. Its crossbar is built in two halves, one
for the slices and banks 0 and 1 and one for 2 and 3, joined by one link each way across the band, so
that a single request bus crosses each edge of the band (record r29). A request between the halves
takes one cycle more, and the uncontended latency is 12 cycles across a link and 11 within a half.

One `make signoff` from a clean checkout of commit a452321 (record r31) gives SIGNOFF PASS at both
levels, the partition `fe_slice` with 28 checks and the top `maduraite_fe` with 31, among them DRC,
LVS, antennas, timing in every mode and corner, gate simulation, equivalence, crossings, IR, coverage
and mutants, and every one of the project's own checks passes: flat timing across both levels in every
mode at slow and fast, scan shift through every chain, the four-state reset runs and the four-state
bench, the SRAM path margin, clock slew, TopMetal2 spacing, IR share and the floorplan and scan check.
Both levels pass `signoff run --release`. The die is 6.95 mm2, inside the specification's 7 mm2, and
the top starts at 61.2 % utilization. `signoff/pending` is empty. The design is signed off; the top's
worst setup path at sign-off keeps +0.017 ns. Open: the limits listed below.

## Targets and measured figures

Figures come from the `make signoff` run of record r31 at commit a452321 and from `make mbist-sim` and
`make power-corners` on its layouts, unless a row says otherwise.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.188 ns (func, mbist) | met | r31 |
| core clock 156.25 MHz at slow, setup slack, top (slices by their timing views) | +0.017 ns, a crossbar answer into slice 3 | met, thin margin | r31 |
| the top's flow against sign-off, its 20 worst sign-off setup paths | the routed stage reads them 0.080 ns worse to 0.001 ns better, 11 within 0.03 ns | open: 9 paths differ by more than 0.03 ns | r30 |
| flat timing across both levels, extracted | setup +0.097 ns and hold +0.070 ns at worst, in func, shift and mbist at slow and fast | met | r31 |
| hold at slow and fast, slice / top | +0.031 ns / +0.070 ns | met | r31 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r31 |
| clock-path slew 0.25 ns (constraints), every clock-tree pin | worst 0.218 ns at slow, 0.155 ns at fast (inside slice 0) | met | r31 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slice ports budgeted by wire length | met | r31 |
| latency within 13 cycles | 12 cycles across the link, 11 within a half | met | r31 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,180 (one hot destination), 0 stalls, equal in both simulators | met | r31 bench, r27 |
| reorder window of 32 entries planned, 8 to 40 accepted | 32 entries; a stall of `resN_ready` of 341 cycles is absorbed at the rated load, and one of 342 holds a descriptor for a cycle | met | r31 bench |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,127 cycles on RTL and on both final netlists together (`make mbist-sim`); the planted stuck and bridged cells are found | met | r31 |
| every SRAM path 0.2 ns setup slack in every mode | sram-slack passes in func, shift and mbist at slow and fast; 0.587 ns at worst (read data into slice 1's capture register) | met | r31 |
| scan chains at most 1,000 flops | 8 chains a slice of at most 845 flops, 12 of the top's own of at most 729; shift passes through every chain | met | r31 |
| static IR drop 1.5 % a level | 0.079 % (slice), 0.134 % (top) | met | r31 |
| outline within 7 mm2, 3:2 | 3,226.56 x 2,154.60 um, 6.95 mm2 | met | r31 |
| starting utilization 63 % slice, 62 % top, within one point | 62.6 % slice, 61.2 % top | met | r31 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r31 |
| DRC, LVS and antennas, both levels | clean; the kit's extra DRC rules run on the slice at sign-off and on the top in a run of the drc check alone; density not checked | met | r31 |
| about 126,000 cells | 112,954 at sign-off (22,813 a slice, 21,702 top) | below the estimate | r31 |
| coverage 90 %, mutants | slice 100 % lines and branches, mutants 96.7 % and 100 %; top 99.6 % and 99.5 %, mutants 93.3 % and 95 % | met | r31 |
| power on the sustained workload (bench run workload) | 28.2 mW a slice, 160.1 mW for the top with its slices by their views (sign-off, typical); die 130.8 mW at slow and 158.3 mW at typical, an estimate | reported | r31 |

The RTL was frozen at commit d97afcf and changed since, with records r05, r15, r20, r22 and r29 as the
reason: the reorder window went from 32 to 16 entries, then to 20 and back to 32, the bank queues from
4 to 2 entries a source, the crossbar registers every request before it arbitrates it, and it is now
built in two halves joined by a link, for the outline; and the VLAN table's four records are
interleaved bit by bit in each word, for the top's utilization. Each change was reviewed, and the
findings are in doc/design_review.rst.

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

Release 1.2 is built from commit a452321. One `make signoff` from a clean clone of that commit, with
its own empty build folder, passed at both levels and in every project check in 81
minutes on eight threads (record r31). On that build both levels pass `signoff run --release`
(slice 29 checks, top 32), `make handoff` writes the views that chip integration
takes, `make handoff-check` reads them back, `make mbist-sim` runs the memory test on both final
netlists, `make power-corners` reports power at slow and typical, and `make integration-tables`
writes the tables of [doc/integration.rst](doc/integration.rst). `make ci` passed its ten steps in a
clean clone of a452321 with an empty home folder in 24 minutes and rebuilt both levels' final DEF
byte for byte. Later commits change only documents, records and the top's sign-off configuration,
which now turns on the kit's extra DRC rules.

Release 1.1 is built from commit ec89c5d and release 1.0 from commit 8483384. What changed since 1.1:

- The crossbar protocol. The crossbar is built in two halves. A slice's request for a bank of the
  other half waits in an outbound queue of its own half, and one link arbiter a half moves one such
  request a cycle into an inbound queue of two entries at the far bank's arbiter, against a credit
  for each inbound queue, returned through a register (a loop of 3 cycles). The slice's credits for a
  bank of the other half count its outbound queue. The uncontended latency is 12 cycles instead of 11
  (11 within a half). The slice's ports are unchanged
  ([doc/interface.rst](doc/interface.rst), [doc/specification.rst](doc/specification.rst), data path
  and crossbar).
- The reorder window has 32 entries instead of 20, and every value of the 5-bit tag is issued. A stall
  of `resN_ready` of 341 cycles is absorbed at the rated load, instead of 221.
- The outline. Each slice is 2,966.88 x 453.60 um (118 rows) instead of 2,720.64 x 419.58 um (109
  rows), and the die is 3,226.56 x 2,154.60 um (6.95 mm2) instead of 2,991.36 x 1,995.84 um
  (5.97 mm2), with a spine of 227.4 um. The slice's and the top's pins, abstracts, power straps,
  timing models, netlists and GDS all change, so chip integration must take both levels' hand-off
  views again; the tables of [doc/integration.rst](doc/integration.rst) are regenerated from the new
  layouts.
- The flow extracts the vias at the technology LEF's resistance (it took a tenth of it before), and the
  top's routed repair no longer aims 0.1 ns up for setup (record r26).
- The testbench's random draws come in the same order in both simulators, so the hot flush takes the
  same 1,180 cycles in each (record r27), and it checks the crossbar's new queues, credits and latency
  (record r28).

## Known limits

- The top's worst setup path at sign-off, a crossbar answer into slice 3
  (`u_crossbar.g_answer[0].answer[7]` to `u_slice3/xrsp_tag[2]`), keeps +0.017 ns at slow; flat
  timing across both levels keeps +0.097 ns. The flow reads the top's 20 worst sign-off setup
  paths 0.080 ns worse to 0.001 ns better than sign-off, 11 of them within 0.03 ns (record r30). The
  rest comes from the extraction of the clock trunk, where the flow reads about 17 % more capacitance
  and 20 % less resistance, and from coupling, 503 pF in the flow against 375 pF at sign-off. Why
  sign-off gives the nets with a non-default rule almost no coupling was not looked into.
- About 200 more nets cross each edge of the band than the estimate of about 440 (604 and 688 routed,
  record r29), because each half's queues spread into the band beside both of its slices. The top
  routes clean at 2.6 and 3.0 nets a micron of spine.
- The cell count is 112,954 at sign-off (22,813 a slice, 21,702 top) against the requirements'
  estimate of about 126,000, which assumed slices of about 24,000 cells and a top of about 30,000.
- Mutants that survive the bench (the bars are met): at the slice, the lost reset of `compare_vid`; at
  the top, the lost resets of `capture_paired` and of the APB request synchronizer's second stage, and
  the management read data loaded in every cycle. None shows at a port of `maduraite_fe`; records r24
  and r28 give the reasons from the RTL.
- The top's crossing check takes the memory test start at the slices' pins on the reason that each
  slice's own sign-off verifies its synchronizer there, and prints it as not verified at the top.
- The timing models of the hand-off carry no on-chip derate, so chip timing must apply its 5 %; the
  resets `rst_n` and `presetn` are not represented in them and are timed by their one-period bound.
- No metal fill is drawn, and the kit's density rules are not checked at either level; chip
  integration fills. The kit's extra DRC rules, which the release bars leave out of designs of over
  10,000 cells, ran on the slice in the release's `make signoff`; the top's configuration turned them
  off there, and the drc check alone with them on passed on the same build (record r31). The top's
  configuration now turns them on.
- The protocol models are small: two slices, one bank, two buckets, a window of one entry and queues
  of one, as the specification's protocol model section lists.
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
