# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

Release 1.3.1 is current. It filters hairpin results: a descriptor whose DA hits an entry on its own
source port now gives a dropped result, and still teaches its SA. It was made as a metal-only change of
release 1.3, whose base layers carry spare cell groups at both levels and a metal revision field in
the ID register (ID reads 0x4D46_0131). The change uses five spare gates in each slice and one
restrapped tie at the top, and keeps every cell, the pins, the outline and every layer from TopVia1 up
(records r33 and r34). The pins of both levels are those of release 1.2.

One `make signoff` from a clean checkout of commit 69941aa rebuilds release 1.3 from the design's own
RTL and scripts, checks that its final layouts are byte for byte those of release 1.3, makes the metal
change, and gives SIGNOFF PASS at both levels with the change's own sign-off configurations (`fe_slice_eco` with
29 checks, `maduraite_fe_eco` with 32), among them the frozen check against
release 1.3, equivalence and rtl against the changed RTL, DRC, LVS, antennas, timing in every mode and
corner, gate simulation, coverage and mutants. Every project check passes on the changed layouts, and the mask report finds the change in metal and via layers alone; the run took 125 minutes. With the release bars the changed top passes 33 checks in this build; the changed slice's layout is byte for byte that of record r33, where it passed 30. `signoff/pending` is empty.

Releases 1.3 and 1.3.1 are both built from commit 69941aa: `make signoff-base` signs off release 1.3
and `make signoff` release 1.3.1 (record r34). A first build of release 1.3, at commit 19abb16 (record
r32), moved 410 of the top's pins from release 1.2's places and is withdrawn, with the change first
made on it at f837ada (record r33). Release 1.2 is built from a452321, 1.1 from ec89c5d and 1.0 from
8483384.

## Targets and measured figures

Figures come from the `make signoff` run of release 1.3.1 in record r34 (commit 69941aa) and from the
`eco-` hand-off targets on its layouts, unless a row names another record.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.196 ns (func, mbist) | met | r34 |
| core clock 156.25 MHz at slow, setup slack, top (slices by their timing views) | +0.186 ns | met | r34 |
| the top's flow against sign-off, its 20 worst sign-off setup paths | the routed stage read them 0.080 ns worse to 0.001 ns better at release 1.2, 11 within 0.03 ns | open: 9 paths differed by more than 0.03 ns | r30 |
| flat timing across both levels, extracted | setup +0.217 ns and hold +0.075 ns at worst, in func, shift and mbist at slow and fast | met | r34 |
| hold at slow and fast, slice / top | +0.042 ns / +0.075 ns | met | r34 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r34 |
| clock-path slew 0.25 ns (constraints), every clock-tree pin | worst 0.204 ns at slow, 0.145 ns at fast | met | r34 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slice ports budgeted by wire length | met | r34 |
| latency within 13 cycles | 12 cycles across the link, 11 within a half | met | r34 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,180 (one hot destination), 0 stalls | met | r34 bench |
| reorder window of 32 entries planned, 8 to 40 accepted | 32 entries; a stall of `resN_ready` of 341 cycles is absorbed at the rated load | met | r34 bench |
| hairpin filter (forwarding decision, rule 3) | on each port, with learning on and off, from a blocked port and a port outside the VLAN, with the drop and flood counters, in the latency run; proved by equivalence on the changed netlist | met | r33, r34 |
| ID 0x4D46_0131, ID[7:0] set in metal | read by the bench on RTL and on the final netlist; each revision tie stands within 4.3 um of its read gate (spare check, limit 10 um) | met | r34 |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,127 cycles on RTL and on both changed netlists together (`make eco-mbist-sim`); the planted stuck and bridged cells are found | met | r34 |
| every SRAM path 0.2 ns setup slack in every mode | sram-slack passes in func, shift and mbist at slow and fast; 0.617 ns at worst (read data into a slice's bank capture register) | met | r34 |
| scan chains at most 1,000 flops | 8 chains a slice of at most 845 flops, 12 of the top's own of at most 729; shift passes through every chain; the 48 spare flops of a slice and 76 of the top are on none | met | r34 |
| spare cells, about 1 to 2 % of the cells, every logic cell within about 150 um of a group | slice 24 groups, 408 cells (1.8 % of its 22,813 synthesized cells), 144.2 um at most; top 38 groups, 646 cells (2.9 % of 21,974), 149.5 um at most | met at the slice; the top above 2 % | r34 |
| metal-only change: base layers, pins, outline and TopVia1 up held | frozen check passes at both levels, no cell added, removed, resized or moved, 17 and 2 nets routed again | met | r34 |
| static IR drop 1.5 % a level | 0.079 % (slice), 0.109 % (top) | met | r34 |
| outline within 7 mm2, 3:2 | 3,226.56 x 2,154.60 um, 6.95 mm2, as release 1.2 | met | r34 |
| pins of release 1.2 kept | every pin of both levels at 1.2's place and layer (DEF compared entry by entry; pin table equal to the one written from 1.2's layout) | met | r34 |
| starting utilization 63 % slice, 62 % top, within one point, spares counted | 63.29 % slice, 62.36 % top (62.57 % and 61.36 % before the spares) | met | r34 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r34 |
| DRC, LVS and antennas, both levels | clean, with the kit's extra DRC rules in both whole runs; density not checked | met | r34 |
| about 126,000 cells | 113,226 at sign-off of the base (22,813 a slice, 21,974 top), and 2,278 spare cells | below the estimate | r32 |
| coverage 90 %, mutants | slice 100 % lines and branches, mutants 96.7 % and 100 %; top 99.6 % and 99.5 %, mutants 93.3 % and 95 % | met | r34 |
| power on the sustained workload (bench run workload) | 28.5 mW a slice, 162.8 mW for the top with its slices by their views (sign-off, typical); die 132.7 mW at slow and 160.9 mW at typical, an estimate | reported | r34 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels on the
changed design of release 1.3.1, the flow of release 1.3 at full size through detailed routing at
each level with a check of the routed layout, the early sign-off checks of each placed layout, the
equivalence of the last netlist with the RTL, the comparison of the rebuilt base with release 1.3's
layouts, the metal change of each level with its frozen check and its equivalence with the changed
RTL, the floorplan and scan check, and `make check-cases`, which shows every project check failing on
its bad case. `make signoff` rebuilds both levels from a clean checkout to GDS, compares them with
release 1.3, makes the metal change, runs the whole sign-off of each changed level and then the
project's own checks on the changed layouts (scan shift through every chain, four-state outputs
after reset, the bench's runs in the four-state simulator with the occupancy probe and the tag check,
flat timing, SRAM path margin, clock slew, TopMetal2 spacing, IR share, the spare report) and the mask
report. `make signoff-base` signs off release 1.3 itself. `make model` runs the
protocol models (outside CI), `make pictures` draws the layout, placement and clock-tree pictures in
doc/, and `GLOBAL_ROUTE_ONLY=1 make route` stops a layout after global routing, whose crossings of
the spine `scripts/cut_nets.py` counts.

Chip integration takes the design from `make handoff`, which writes the hand-off views of both levels
into `build/LEVEL/handoff/` from the final layouts: GDS (the top's merged with its slices and SRAMs),
the block abstract, timing models at slow, typical and fast, the netlists, SPEF at each corner and
the constraints of each mode, with a manifest of their sums. `make handoff-check` reads them back
(the abstract into a floorplan, each timing model against its own block at every corner),
`make mbist-sim` runs the memory test on both final netlists, `make power-corners` reports power at
slow and typical from the sustained workload, and `make integration-tables` writes the pin, scan,
BIST and spare tables of [doc/integration.rst](doc/integration.rst) from the final layouts. Each
target has an `eco-` twin (`make eco-handoff` and so on) that works on the changed layouts of release
1.3.1 with its bench.

The project needs, beside make, Tcl and Python:

- `signoff`, the machine's sign-off command, which is the project's sign-off; only SIGNOFF PASS at
  both levels signs the design off;
- the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also says which tool runs each step;
- OpenROAD and OpenSTA for pictures and the project's timing checks, KLayout for the GDS merge;
- the IHP SG13G2 PDK with its SRAM macros, as set up for OpenROAD-flow-scripts;
- rumur (Debian package) for `make model`.

## Releases

| Figure | 1.2 (r31, a452321) | 1.3 (r34, 69941aa) | 1.3.1 (r34, 69941aa) |
|---|---|---|---|
| sign-off, slice / top | PASS 28 / 31 | PASS 28 / 31 | PASS 29 / 32 |
| release bars, slice / top | PASS 29 / 32 | PASS 29 (r32, the same slice layout) / 32 | PASS 30 (r33, the same slice layout) / 33 |
| cells at sign-off, slice / top, synthesized | 22,813 / 21,702 | 22,813 / 21,974 | as 1.3 (the changed RTL synthesizes to 22,542 / 21,694) |
| spare cells, slice / top (groups) | none | 408 (24) / 646 (38) | 408 / 646, of which 5 / 0 in use |
| setup slack at sign-off, slice / top | +0.188 / +0.017 ns | +0.197 / +0.186 ns | +0.196 / +0.186 ns |
| hold slack at sign-off, slice / top | +0.031 / +0.070 ns | +0.040 / +0.075 ns | +0.042 / +0.075 ns |
| flat timing, setup / hold | +0.097 / +0.070 ns | +0.217 / +0.075 ns | +0.217 / +0.075 ns |
| utilization at the floorplan, slice / top | 62.57 / 61.24 % | 62.57 / 61.36 %, with spares 63.29 / 62.36 % | as 1.3 |
| pins against release 1.2 | | the same at both levels | the same |
| masks that change | all | all | Metal1 to Metal5 and Via1 to Via4 (the slices'; the top's own Metal1 to Metal3, Via1 and Via2) |
| nets routed again (frozen check), slice / top | | | 17 / 2, no cell added, removed, resized or moved |
| ID register | 0x4D46_0001 | 0x4D46_0130 | 0x4D46_0131 |

The first build of release 1.3 (record r32, commit 19abb16) is withdrawn: its top setup and hold were
+0.049 and +0.061 ns, but 410 of the top's pins had moved; the change first made on it (record r33,
commit f837ada) rerouted 17 and 7 nets.

Chip integration takes again for release 1.3 the GDS, netlists, SPEF, timing models and abstracts of
both levels. Every pin stands at release 1.2's place on its layer, and the outline is 1.2's; the
abstracts change only in the wires that they show at the pins and in the pins' antenna figures. For release 1.3.1 it
takes the nine masks above and the hand-off views written from the changed layouts; the pins, the
abstracts and every other mask are those of release 1.3 ([doc/integration.rst](doc/integration.rst)).
On the release build of 69941aa, `make handoff handoff-check mbist-sim power-corners integration-tables`
passed for release 1.3 and their `eco-` twins for release 1.3.1 (record r34).

What changed since 1.2:

- Spare groups of 17 cells (NAND, NOR, two inverters, AOI, OAI, MUX2, XOR, XNOR, buffers of two sizes,
  two reset scan flops and four tie cells of their own) stand on a lattice over every region where
  logic sits, no logic cell farther than 149.5 um from one. They are inserted on the global placement
  after repair and the scan chains, fixed, dont_touch and on no chain
  ([doc/specification.rst](doc/specification.rst), spare cells and revision field).
- ID[7:0] is a metal revision field: each bit has its own tie-high and tie-low cell, fixed after
  legalization within 4.3 um of the read multiplexer's gate that it drives. ID[7:4] is the minor release and ID[3:0] the metal
  revision.
- The top's floorplan sets the pins that its pin placer would set from a committed list of release
  1.2's places, and the floorplan check compares them (record r34).
- The top's route stage checks the block pins with the open antenna checker, which sign-off's agrees
  with, and buffers a pin over the ratio (record r32).
- Release 1.3.1: the hairpin filter (forwarding decision, rule 3, of
  [doc/interface.rst](doc/interface.rst)), as `eco/rtl.patch` and `eco/tb.patch` applied to a copy of
  the RTL and bench, and `eco/patch.tcl` with the spare lists `eco/fe_slice.tcl` and
  `eco/maduraite_fe.tcl` on 1.3's routed databases. `make signoff-base` signs off the base.

## Known limits

- The slice's release bars were not run again for releases 1.3 and 1.3.1 in record r34: the slice's
  layouts, RTL, bench and configurations are byte for byte those of records r32 and r33, where they
  passed (29 and 30 checks). Its whole sign-off was run again at both releases.
- The top's pin list holds release 1.2's places for its present ports; a change of the top's ports
  needs a new list, and the floorplan stops on a port that the list leaves out.
- The slice's metal change reaches Metal4 and Metal5: the nets that it taps (the DA port, the hit and
  the drop's next state) already run there, and the router routes a changed net again whole. A trial
  that tapped only nets on Metal1 to Metal3 held Metal5 but lost 0.15 ns of setup on the slice's
  worst paths (record r33).
- The top's spare groups are 2.9 % of its synthesized cells, above the plan's 1 to 2 %, because its
  port column, strip and spine are long and narrow (1.8 % of its placed cells).
- The flow reads the top's worst sign-off setup paths up to 0.080 ns worse than sign-off (record r30),
  from the extraction of the clock trunk and from coupling; why sign-off gives the nets with a
  non-default rule almost no coupling was not looked into.
- About 200 more nets cross each edge of the band than the estimate of about 440 (record r29).
- The cell count is 113,226 at sign-off (22,813 a slice, 21,974 top) against the requirements'
  estimate of about 126,000.
- Mutants that survive the bench (the bars are met) are those of release 1.2: the lost reset of
  `compare_vid` at the slice; at the top the lost resets of `capture_paired` and of the APB request
  synchronizer's second stage, and the management read data loaded in every cycle (records r24 and
  r28). The hairpin lines drew no mutant; five planted faults of the filter fail the new checks.
- The spare flops are on no scan chain, so a flop taken into use by a later change is not covered by
  scan test.
- The top's crossing check takes the memory test start at the slices' pins on the reason that each
  slice's own sign-off verifies its synchronizer there.
- The timing models of the hand-off carry no on-chip derate, so chip timing must apply its 5 %.
- No metal fill is drawn, and the kit's density rules are not checked at either level; chip
  integration fills. The release bars leave the kit's extra DRC rules out of designs of over 10,000
  cells; the whole runs check them at both levels.
- The protocol models are small, as the specification's protocol model section lists.
- Power figures for the die count all four slices with slice 0's activity and rest on the kit's SRAM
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
