# Maduraite-FE

Maduraite-FE is the ring-protection forwarding engine of a 4x10GbE carrier access switch, in IHP SG13G2
for 156.25 MHz at the slow corner (1.08 V, 125 C). Each port has a slice that hashes its descriptors
with CRC-16, owns one bank of the forwarding database in four 256x64 SRAMs and returns results in
arrival order. The top connects the slices through a crossbar, holds the VLAN table, the ring-port
blocking state and the protection unit with 64 CCM timers, and is managed over APB3 on its own clock.
The design has two levels: the partition `fe_slice`, placed four times, and the top `maduraite_fe`,
with 21 SRAMs in all, a March C- controller in every slice and at the top, and full scan.

![Layout of maduraite_fe](doc/layout.png)

The design on main is the baseline of release 1.4, which will recover power at the same function. It
is not a release. It carries release 1.3.1's function in its own RTL and bench: a descriptor whose DA
hits an entry on its own source port gives a dropped result and still teaches its SA (the hairpin
filter, rule 3 of the forwarding decision in [doc/interface.rst](doc/interface.rst)). ID reads
0x4D46_0140 (minor release 4, metal revision 0). Both levels keep release 1.2's outline and every
pin, and the spare groups and revision ties of release 1.3. From commit 648c588 the RTL also mends
three faults of the first baseline: a flush request that reaches a bank just after its sweep has
ended no longer leaves entries of the earlier request's ports, an FDB or VLAN command ends within a
stated bound whatever the traffic, and a `clk`-register read cut by a core reset ends with PSLVERR or
with the register's value. From commit c7860eb every input of the slice drives only a short net to a
buffer of its own at its pin, so that the slice's timing model agrees with the slice.

One `make signoff` from a clean checkout of commit c7860eb builds both levels to GDS and gives SIGNOFF
PASS at both levels (`fe_slice` with 28 checks, `maduraite_fe` with 31), among them equivalence and
rtl against the RTL on main, DRC with the kit's extra rules, LVS, antennas, timing in every mode and
corner, gate simulation, coverage and mutants; every project check passes on the final layouts,
the spare report's revision ties among them (record r37). With the release bars `fe_slice` passes
29 checks and `maduraite_fe` 32. The hand-off views written from these layouts pass the hand-off
timing check: each level's model is within 0.020 ns of its block at slow, typical and fast. CI
passed at c7860eb and at 9791854, whose records and documents follow the run, with the same final
layouts.

Release 1.3.1 is the current release. Releases 1.3 and 1.3.1 are built from commit 69941aa: there
`make signoff-base` signs off release 1.3 and `make signoff` makes and signs off the metal change of
release 1.3.1 (record r34). Release 1.3.1's metal change is also kept in `eco/release_1_3_1`, outside
the build and CI; it fits only release 1.3's sources and layouts and runs at 69941aa. Release 1.2 is
built from a452321, 1.1 from ec89c5d and 1.0 from 8483384. A first build of release 1.3, at commit
19abb16 (record r32), is withdrawn with the change first made on it at f837ada (record r33).

Where the baseline's power goes, and the plan for release 1.4, are in
[doc/power_tables.rst](doc/power_tables.rst), [doc/power_activity.rst](doc/power_activity.rst) and
[doc/power_plan.rst](doc/power_plan.rst): the tables come from record r36's layouts, where the die
drew 161.0 mW at typical on the bench's workload, over a third of it in the clock trees; the
layouts of record r37 draw 164.0 mW. The plan was made on the first baseline's 161.2 mW (record r35)
and supports a target of at least 15 % below that.

## Targets and measured figures

Figures come from the `make signoff` run of commit c7860eb in record r37, unless a row names
another record. The RTL and bench are those of record r36, whose bench figures the run of record
r37 repeated.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| core clock 156.25 MHz at slow, setup slack, slice | +0.202 ns (func, mbist) | met | r37 |
| core clock 156.25 MHz at slow, setup slack, top (slices by their timing views) | +0.222 ns | met | r37 |
| no margin given away against release 1.3 (0.03 ns) | setup +0.202 / +0.222 ns against +0.197 / +0.186 (slice / top), hold +0.042 / +0.066 against +0.040 / +0.075, flat timing +0.244 / +0.066 ns against +0.217 / +0.075 | met | r37 |
| the flow against sign-off, 20 worst sign-off setup paths of each level | the routed stage reads every path worse, by 0.008 to 0.084 ns; 15 of the slice's and 9 of the top's differ by more than 0.03 ns, each with its cause (extraction engine, the trunk's width, none from port budgets) | open: the engine that agrees with sign-off changes the layouts and is left to release 1.4; not run again on the layouts of 0b668d5 or c7860eb | r35 |
| flat timing across both levels, extracted | setup +0.244 ns and hold +0.066 ns at worst, in func, shift and mbist at slow and fast | met | r37 |
| hold at slow and fast, slice / top | +0.042 ns / +0.066 ns | met | r37 |
| hand-off: each level's timing model against its own block (check tolerance 0.020 ns) | slice model at most 0.002 ns above its block and 0.019 ns below it (the `ctl` inputs' hold at slow), top model 0.002 ns above and 0.008 ns below, at slow, typical and fast | met | r37 |
| uncertainty 0.19 / 0.05 ns, 5 % OCV, modes func, shift, mbist | constraints checked at slow, typical and fast in every mode | met | r37 |
| clock-path slew 0.25 ns (constraints), every clock-tree pin | worst 0.213 ns at slow, 0.152 ns at fast | met | r37 |
| port budgets (descriptors 2.6 ns, results 4.2 ns, OAM 3.2 ns, APB 8 ns) | constraints pass; slice ports budgeted by wire length | met | r37 |
| latency within 13 cycles | with a unicast DA, 13 cycles when the SA bank lies in the other half and 12 in the port's own half, whatever the DA bank; a group DA 12 or 11 by the SA bank | met | r36 bench |
| flush of 4,096 entries within 1,250 cycles at one descriptor per 10 cycles, no stall | 945 cycles (random), 1,180 (one hot destination), 0 stalls | met | r36 bench |
| reorder window of 32 entries planned, 8 to 40 accepted | 32 entries; at the rated load a stall of `resN_ready` from the fifth edge after an arrival is absorbed up to 342 cycles when that arrival's result is the only one in flight, as on one port alone, less 10 cycles for each further result in flight when it begins; the stall run (four ports, stall from the sixth edge after an arrival) absorbs 341 | met | r36 bench |
| every flush request ends within one sweep, and after it no entry of its ports learned before it remains | also for a request that reaches a bank just after its sweep has ended and for a join in the cycle of a step (flush_join run) | met | r36 bench |
| every APB access completes | FDB_CMD within 68 `pclk` cycles and VLAN_CMD within 16 whatever the traffic (61 and 13 under the stall run's load); a `clk`-register read cut by a core reset ends with PSLVERR or the register's value | met | r36 bench |
| hairpin filter (forwarding decision, rule 3) | on each port, with learning on and off, from a blocked port and a port outside the VLAN, with the drop and flood counters, in the latency run; equivalence and rtl against the RTL on main | met | r37 |
| ID 0x4D46_0140, ID[7:0] set in metal | read field by field by the bench on RTL and on the final netlist; each revision tie stands within 4.1 um of its read gate (spare check, limit 10 um) | met | r37 |
| MBIST of 21 macros within 6,000 cycles, RTL and final netlist | 5,126 cycles from the first edge that samples `mbist_en` high to the first that samples `mbist_done` high (the mbist run counts 5,127 from the cycle in which it raises `mbist_en`), on RTL and in gate simulation; the planted stuck and bridged cells are found | met | r37 |
| every SRAM path 0.2 ns setup slack in every mode | sram-slack passes in func, shift and mbist at slow and fast; 0.536 ns at worst (a slice's read data into its bank's capture register) | met | r37 |
| scan chains at most 1,000 flops | 8 chains a slice of at most 847 flops, 12 of the top's own of at most 729; shift passes through every chain; the 48 spare flops of a slice and 76 of the top are on none | met | r37 |
| spare cells, about 1 to 2 % of the cells, every logic cell within about 150 um of a group | slice 24 groups, 408 cells (1.8 % of its 22,597 synthesized cells), 144.8 um at most; top 38 groups, 646 cells (3.0 % of 21,716), 148.2 um at most | met at the slice; the top above 2 % | r37 |
| static IR drop 1.5 % a level | 0.080 % (slice), 0.120 % (top) | met | r37 |
| outline within 7 mm2, 3:2 | 3,226.56 x 2,154.60 um, 6.95 mm2, as release 1.2; the slice 2,966.88 x 453.60 um, as release 1.2 | met | r37 |
| pins of release 1.2 kept | every pin of both levels at 1.2's place and layer (598 and 989 DEF pins, equal to those of the e3f4399 build, which record r35 compared with release 1.2's entry by entry) | met | r37 |
| starting utilization 63 % slice, 62 % top, within one point, spares counted | 62.51 % slice, 61.20 % top before the spares, 63.23 % and 62.20 % with them | met | r37 |
| layers: slice signals to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 power | as specified; TopMetal2 spacing check passes | met | r37 |
| DRC, LVS and antennas, both levels | clean, with the kit's extra DRC rules in both whole runs; density not checked | met | r37 |
| about 126,000 cells | 112,104 synthesized (22,597 a slice, 21,716 top), and 2,278 spare cells | below the estimate | r37 |
| coverage 90 %, mutants | slice 100 % lines and branches, mutants 96.7 % and 100 %; top 99.9 % and 99.7 %, mutants 93.3 % and 95 % | met | r37 |
| power on the sustained workload (bench run workload) | 29.0 mW a slice, 164.0 mW for the die (sign-off, typical); by kind, unit, clock gate, SRAM and clock-tree stage in doc/power_tables.rst, from record r36's layouts (28.3 and 161.0 mW) | reported | r37 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels on the
design on main, the flow at full size through detailed routing at each level with a check of the
routed layout, the early sign-off checks of each placed layout, the equivalence of the last netlist
with the RTL, the floorplan and scan check, and `make check-cases`, which shows every project check
failing on its bad case. `make signoff` builds both levels from a clean checkout to GDS, runs the
whole sign-off of each level and then the project's own checks on the final layouts (scan shift
through every chain, four-state outputs after reset, the bench's runs in the four-state simulator
with the occupancy probe and the tag check, flat timing, SRAM path margin, clock slew, TopMetal2
spacing, IR share, the spare report). `make model` runs the protocol models (outside CI), `make
pictures` draws the layout, placement and clock-tree pictures in doc/, and `GLOBAL_ROUTE_ONLY=1 make
route` stops a layout after global routing, whose crossings of the spine `scripts/cut_nets.py`
counts.

Power work reads the sign-off folders: `make power-tables` writes
[doc/power_tables.rst](doc/power_tables.rst) from both levels' power, activity and netlists, and
`make power-activity` runs the bench's workload at RTL with a counting probe and writes
[doc/power_activity.rst](doc/power_activity.rst) and the list of SRAM accesses that the function
needs (`POWER_NEEDED` passes it to the tables). `make flow-signoff-paths` times sign-off's 20 worst
setup paths of each level again in the routed stage's setting and in sign-off's, net by net.

A later metal-only change is made as release 1.3.1 was: its patches of RTL and bench, each level's
list of spare cells and edits, and the SHA-256 of the release's final layouts go in a folder of their
own, named by `ECO_CHANGE`; `make eco-signoff` then rebuilds the release, checks it against those
sums, makes the change on its routed databases (`eco/patch.tcl`) and signs it off with the
configurations `fe_slice_eco` and `maduraite_fe_eco`, which hold the release's limits and a frozen
table, and with the project's checks and the mask report. No such change of the current design
exists, so these targets stop on the missing folder.

Chip integration takes the design from `make handoff`, which writes the hand-off views of both levels
into `build/LEVEL/handoff/` from the final layouts: GDS (the top's merged with its slices and SRAMs),
the block abstract, timing models at slow, typical and fast, the netlists, SPEF at each corner and
the constraints of each mode, with a manifest of their sums. `make handoff-check` reads them back
(the abstract into a floorplan, each timing model against its own block at every corner),
`make mbist-sim` runs the memory test on both final netlists, `make power-corners` reports power at
slow and typical from the sustained workload, and `make integration-tables` writes the pin, scan,
BIST and spare tables of [doc/integration.rst](doc/integration.rst) from the final layouts. Each
target has an `eco-` twin (`make eco-handoff` and so on) for the layouts of a metal-only change.

The project needs, beside make, Tcl and Python:

- `signoff`, the machine's sign-off command, which is the project's sign-off; only SIGNOFF PASS at
  both levels signs the design off;
- the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also says which tool runs each step;
- OpenROAD and OpenSTA for pictures and the project's timing checks, KLayout for the GDS merge;
- the IHP SG13G2 PDK with its SRAM macros, as set up for OpenROAD-flow-scripts;
- rumur (Debian package) for `make model`.

## Releases

| Figure | 1.2 (r31, a452321) | 1.3 (r34, 69941aa) | 1.3.1 (r34, 69941aa) | 1.4 baseline, not a release (r37, c7860eb) |
|---|---|---|---|---|
| sign-off, slice / top | PASS 28 / 31 | PASS 28 / 31 | PASS 29 / 32 | PASS 28 / 31 |
| release bars, slice / top | PASS 29 / 32 | PASS 29 (r32, the same slice layout) / 32 | PASS 30 (r33, the same slice layout) / 33 | PASS 29 / 32 |
| cells at sign-off, slice / top, synthesized | 22,813 / 21,702 | 22,813 / 21,974 | as 1.3 (the changed RTL synthesizes to 22,542 / 21,694) | 22,597 / 21,716 |
| spare cells, slice / top (groups) | none | 408 (24) / 646 (38) | 408 / 646, of which 5 / 0 in use | 408 (24) / 646 (38), none in use |
| setup slack at sign-off, slice / top | +0.188 / +0.017 ns | +0.197 / +0.186 ns | +0.196 / +0.186 ns | +0.202 / +0.222 ns |
| hold slack at sign-off, slice / top | +0.031 / +0.070 ns | +0.040 / +0.075 ns | +0.042 / +0.075 ns | +0.042 / +0.066 ns |
| flat timing, setup / hold | +0.097 / +0.070 ns | +0.217 / +0.075 ns | +0.217 / +0.075 ns | +0.244 / +0.066 ns |
| utilization at the floorplan, slice / top | 62.57 / 61.24 % | 62.57 / 61.36 %, with spares 63.29 / 62.36 % | as 1.3 | 62.51 / 61.20 %, with spares 63.23 / 62.20 % |
| pins against release 1.2 | | the same at both levels | the same | the same at both levels |
| masks that change | all | all | Metal1 to Metal5 and Via1 to Via4 (the slices'; the top's own Metal1 to Metal3, Via1 and Via2) | all |
| nets routed again (frozen check), slice / top | | | 17 / 2, no cell added, removed, resized or moved | |
| ID register | 0x4D46_0001 | 0x4D46_0130 | 0x4D46_0131 | 0x4D46_0140 |

The first baseline (record r35, commit d217533) is superseded by the mends of record r36, and the
layouts of record r36 (commit 0b668d5) by those of record r37; their figures are in those records.

The first build of release 1.3 (record r32, commit 19abb16) is withdrawn: its top setup and hold were
+0.049 and +0.061 ns, but 410 of the top's pins had moved; the change first made on it (record r33,
commit f837ada) rerouted 17 and 7 nets.

Chip integration takes for release 1.3 the GDS, netlists, SPEF, timing models and abstracts of both
levels, and for release 1.3.1 the nine masks above and the hand-off views written from the changed
layouts, all built from 69941aa ([doc/integration.rst](doc/integration.rst) there). On the release
build of 69941aa the hand-off targets passed for release 1.3 and their `eco-` twins for release 1.3.1
(record r34). The baseline is not handed off.

What changed in the baseline since 1.3.1 (records r35 to r37):

- The RTL and bench carry release 1.3.1's function, as its patches gave it, and ID reads
  0x4D46_0140. Release 1.3.1's patch files left main, and the metal-change stage and its
  configurations wait for a later change (`ECO_CHANGE`).
- Both levels keep release 1.2's outline as a setting, whatever their cell area: the hairpin
  filter's synthesis came out 2,158 um2 smaller, and the derived outline had moved the top's listed
  pins off the die.
- The top's routed repair aims 0.15 ns of setup up. With no margin a first build left a crossbar
  answer register of drive 1 on a 105 fF net and read +0.044 ns at sign-off.
- Three bench checks for the power work: a refused result stays offered unchanged, the `clk`
  settings read their reset values after a core reset, and lookups of a rewritten VLAN record get the
  new record while its neighbours are looked up. The bench is held fixed for release 1.4.
- Power tables, workload activity, the plan for release 1.4 and its review.
- Three faults of the RTL mended, each with a bench check that fails on the first baseline (record
  r36): each flush step compares with the ports of its own sweep, an FDB command ends within 68
  `pclk` cycles and a VLAN command within 16 whatever the traffic, and the answer of a register
  access is kept through a core reset. The top's qualified crossing names only the request and
  answer registers of the register crossing, so the crossing check judges the rest of the register
  block.
- Placement fixes each revision tie pair's read gate beside the pair, so that later legalization
  cannot move it away (the layouts of e3f4399 had three pairs 10.5 to 16.1 um from their gates).
- Each input of the slice has a buffer of its own at its pin, which placement fixes and repair
  leaves as it is (record r37). Timing-driven placement had buffered 14 input nets where their
  loads lie and kept those buffers up to 982 um from the pins, and the slice's timing model, which
  holds such a wire as one pin capacitance, read the `breq` inputs' hold 0.054 ns better than the
  slice itself.

## Known limits

- The flow comparison with sign-off comes from d217533 (record r35), whose slice pins and top
  descriptor pins had moved, and was not run again on the layouts of 0b668d5 or c7860eb.
- The hand-off timing check is not part of `make signoff`; it was run after it (record r37). The
  slice's model reads the hold slack of the `ctl` inputs 0.019 ns below the block's at slow, within
  the check's tolerance, which costs the chip that margin; its cause was not looked into.
- The bench's twelve runs lie near the 40 s above which sign-off notes that gate simulation and
  mutants slow down: in record r36 the command noted 41 s, and in record r37 it gave no such note.
- The slice draws 0.78 mW more than in record r36 (29.03 mW at typical), most of it in its clock
  tree, which the new placement built differently; why was not looked into. The power tables are
  those of record r36's layouts (record r37).
- The slice's release bars were not run again for releases 1.3 and 1.3.1 in record r34: the slice's
  layouts, RTL, bench and configurations are byte for byte those of records r32 and r33, where they
  passed (29 and 30 checks). Its whole sign-off was run again at both releases.
- The top's hold slack at sign-off is +0.066 ns against release 1.3's +0.075 ns, and flat timing's
  hold +0.066 ns against +0.075 ns, within the 0.03 ns that the baseline may give away (record r37).
- The top's pin list holds release 1.2's places for its present ports; a change of the top's ports
  needs a new list, and the floorplan stops on a port that the list leaves out.
- The slice's metal change reaches Metal4 and Metal5: the nets that it taps (the DA port, the hit and
  the drop's next state) already run there, and the router routes a changed net again whole. A trial
  that tapped only nets on Metal1 to Metal3 held Metal5 but lost 0.15 ns of setup on the slice's
  worst paths (record r33).
- The top's spare groups are 3.0 % of its synthesized cells, above the plan's 1 to 2 %, because its
  port column, strip and spine are long and narrow (1.8 % of its placed cells).
- The routed stage reads each level's 20 worst sign-off setup paths 0.008 to 0.084 ns worse than
  sign-off, 15 of the slice's and 9 of the top's by more than 0.03 ns (record r35). The layout
  tool's extraction engine reads wires 2 to 3 % heavier than sign-off's extractor; an older engine
  agrees within about 1 % but changes the layouts, so it is left to release 1.4, which builds both
  levels again. The clock trunk's doubled width, which sign-off's rules file reads at the least
  width, accounts for the rest and has no fix in the flow. `scripts/flow_signoff_paths.tcl` was seen
  to fail on bad inputs by hand and has no committed bad case.
- The power plan's savings are estimates from the baseline's per-instance power, with an assumed
  load fraction for the load-enable registers; none of its changes has been built. At the fixed
  outline its changes lower the starting utilization below the requirements' 63 % and 62 % (about
  62.1 % and 60.7 % by the review's estimate), which goes to the customer before release 1.4's design
  work.
- The workload probe (`tb/fe_power_probe.sv`) binds to signal names inside the bank, the VLAN stage
  and the protection unit, so a renamed signal stops `make power-activity`.
- About 200 more nets cross each edge of the band than the estimate of about 440 (record r29).
- The cell count is 112,104 synthesized (22,597 a slice, 21,716 top, record r36) against the
  requirements' estimate of about 126,000.
- Mutants that survive the bench (the bars are met): the lost reset of `compare_vid` at the slice;
  at the top the lost reset of the APB request synchronizer's second stage and the management read
  data loaded in every cycle (records r24 and r28), and from record r36 a bank's management wait
  counter that restarts at 4 (all again in record r37), so that the access goes first after 12 cycles instead of 16. The
  bench checks the bound on the whole command, which holds either way, and no port shows the four
  cycles.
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
| [doc/power_plan.rst](doc/power_plan.rst) | the plan for release 1.4: where the baseline's power goes, the changes ranked by saving, their costs |
| [doc/power_tables.rst](doc/power_tables.rst), [doc/power_activity.rst](doc/power_activity.rst) | generated tables of the baseline's power by kind, unit, clock gate, SRAM and clock-tree stage, and the workload's activity at RTL |
| [doc/fe_slice_placement.png](doc/fe_slice_placement.png), [doc/maduraite_fe_placement.png](doc/maduraite_fe_placement.png), [doc/fe_slice_clock.png](doc/fe_slice_clock.png), [doc/maduraite_fe_clock.png](doc/maduraite_fe_clock.png) | placement with macros and regions, and the clock trees, of both levels (`make pictures`) |
| [runs/](runs/) | the run table (`runs.csv`) and a record of each run that decided something |
