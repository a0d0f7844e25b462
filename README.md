<!-- ======================================================================= -->
<!-- README.md : the register bank, its status and how to build it          -->
<!-- ======================================================================= -->

# Azrouk-RF register bank

The slot-ported register bank of one GPU shader execution engine, in ASAP7 at
1.0667 GHz (937.5 ps). It holds the engine's clause buffer, decodes the three
read and two write port slots of one VLIW bundle per cycle, reads 1,536 operand
bits and writes 1,024 result bits per cycle for a 16-thread warp, and writes
512-bit load/store and texture returns into the same banks. An AHB-Lite slave
on its own 400 MHz clock sets the warp bases and reads the conflict status,
the count of bundles that met a conflict (CONFLICT_COUNT), which conflicts it
counts (CONFLICT_CONTROL) and any register. It is built as a decoder
partition, four copies of a lane-slice partition and a top, with 35 two-port
register-file macros. Release 2.1 is release 2.0, a base layout with groups
of spare cells at every level, with CONFLICT_CONTROL wired into the routed
top from 14 of those spares by a change of metal and vias alone.

![The merged layout of release 2.1: the decoder and slices 0 to 3 with their register files on the south strip, under the north strip](runs/regbank_eco2_block.png)

The specification is in [doc/](doc/index.rst): the interface and its ordering
rules in doc/interface.rst, the partitions in doc/partitions.rst, the design,
floorplan, clocking, derived sizes and spare cells in doc/specification.rst,
the port budgets in doc/budgets.rst, the bus plan in doc/bus_plan.rst and the
notes for chip integration in doc/integration.rst.

## Targets and results

Each target of the specification is listed with its measured figure at
release 2.1 and the run that gave it (runs/runs.csv; a record of each deciding
run is in runs/, this release's in runs/174-conflict-control-eco.rst). The
partitions' figures come from release 2.0's sign-off of the same layouts
(runs 166 and 167), the top's from the ECO's layout of commit 1dc159d (runs
178 and 179), and the same verdicts and layouts, byte for byte, came from a
clean checkout of commit 275ab12 (run 181). Slack is from sign-off's own
extraction. Power, drop and every path through a register file rest on the
macros' typical-only view and are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| throughput | 1 bundle a cycle | 1.000 bundles, 1,536 operand bits, 1,024 result bits a cycle | 178 | met |
| issue latency, west port to operands at every slice | at most 6, equal at all four | 6 at slices 0 to 3, also on the final netlists | 166, 167, 178 | met |
| return latency, east port to data in all slices | at most 5, equal at all four | 3 at slices 0 to 3, also on the final netlists | 166, 167, 178 | met |
| setup at SS, 5% OCV, 30 ps uncertainty, func and shift | 0 ps | slice +6.2, decoder +11.8, top +53.7 ps | 166, 167, 178 | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +10.3, decoder +10.4, top +8.2 ps | 166, 167, 178 | met |
| flat timing across the levels | 0 ps | setup +53.3 ps at SS, hold +9.1 ps at FF | 179 | met |
| flat clock insertion, pin to every flop and macro | 595 ps | 336.5 ps at SS with 5% late derate | 179 | met |
| flat clock skew | 100 ps (88 ps planned) | 63.6 ps at SS, 40.1 ps at FF | 179 | met |
| clock spread shares | 25 ps a level, 15 ps the top's registers and the trunk | slices 15.1, decoder 15.5, top's registers 9.3, trunk 8.8 ps | 179 | met |
| power at the workload (release 1.1 goals) | slice 36, decoder 18.5, block 172 mW | slice 32.71, decoder 17.38, block 157.24 mW | 166, 167, 178 | met |
| static drop, top share | 2.2% | 0.656% VDD, 1.038% VSS at 157.24 mW | 178 | met |
| static drop, each partition's share | 0.3% | slice 0.235%, decoder 0.160% | 166, 167 | met |
| SLVT share of all cells | 25% | 5.5% of 99,659 | 179 | met |
| outline, frozen at RTL freeze from 53% utilization | 41,214 um2 | 391.392 x 105.300 um (3.72:1), derived from 53% of the synthesized block and the partition row's height (runs 001, 003 and 020) | 178 | met |
| utilization of the block now | none set; 53% was the figure that sized the outline | 54.5% at placement (2.0, run 169) and 60.5% final (run 179), spares 0.56% of the outline; above 53%, so not a 'met' against it | 169, 179 | reported |
| spare groups, every cell within 25 um of one with no used cell | at every level | slice 15, decoder 10, top 59 groups, 2 of them used; farthest cell 21.9 um | 179 | met |
| metal-only ECO | no cell added, removed, resized or moved; nets routed again within the estimate | 0, 0, 0, 0; 32 nets (estimate 32, goal 35); base layers, placement and tree frozen but for the used flop | 178 | met |
| coverage | 90% lines and branches | 556 of 556 lines, 160 of 161 branches | 178 | met |
| mutants | 85% all, 70% control | top 29 of 30, 19 of 20; the ECO's 19 own mutants and the count's 23 all killed | 178, 179 | met |
| DRC and LVS | no marker | partitions clean; top LVS clean, DRC 3,664 M4.W.3 markers on the register files' own M4 bars | 166, 167, 178 | open, tool row |
| scan shift through every chain | every chain | 24 of 24 chains, chain 0 at 787 | 179 | met |
| four-state check after reset | no unknown control output | none, on the RTL of 2.0 and on the patched RTL | 179 | met |

## Status

The block is not signed off. Both partitions end SIGNOFF PASS (runs 166 and
167, on the same layouts that release 2.1 uses). The ECO's top, regbank_eco2,
passes every check of its whole sign-off but drc (run 178), with its [frozen]
table and its goals passing, and the drc's 3,664 markers of rule M4.W.3 all
lie on the M4 supply bars of the kit's register files: the macros ship with
no layout, so the top's deck sees the partitions' via pads without the bars
under them, and the bars' own height is what the rule flags. That item
stands in signoff/pending as a tool row, with the project's own check `make
check-macro-pads-regbank_eco2` in its place, so the top ends SIGNOFF OPEN,
as in releases 1.0 to 2.0. It was tried again with the current sign-off
command (1.6d) in run 178.

Release 2.1 adds CONFLICT_CONTROL at 0x0028, whose bit READ_CONFLICTS
restricts CONFLICT_COUNT to bundles with a read conflict (doc/interface.rst,
section 7.4). It goes into the routed top of release 2.0 as a metal-only ECO
(doc/specification.rst, section 8): eco/regbank_eco2.patch changes the RTL
and testbench in a copy under build/, and `make eco2` wires 14 spare cells of
groups 48 and 50 in the top's north strip, adds, removes, moves and resizes
no cell, keeps the fill, and routes again only the 32 nets whose pins
changed. Sign-off's equivalence matches the used spare flop to the patched
RTL's register. rtl/ and tb/ on the main line stay as in release 2.0. From
this release every project script tells a used spare from an unused one by
its connections and treats a used spare as an ordinary cell, and `make
spares` checks that every placed cell stays within 25 um of a group with no
used cell. The open items are in doc/release.rst.

Release 2.0 rebuilt every level with groups of 16 spare cells (two scan
flops, eleven gates, a hold buffer and a tie cell) on a 20 um grid over its
rows, 129 groups and 2,064 cells in the block, 0.56% of the outline, placed
after global placement and fixed from then on (doc/specification.rst,
section 7; doc/integration.rst, section 12), and the decoder's east pins at
the heights of slice 0's west pins, so all 259 nets across that channel run
straight (`make channel-jogs`).

The block as built has 99,659 cells, 2,064 of them spares, with
TEMPS_PER_LANE at 12, the top of its accepted range, against the first
estimate of 113,000 (run 000). That is the corrected planned size; no logic
was added to reach a size.

RTL freeze: the RTL was frozen at commit 877a3eb. Three changes followed,
each for a sign-off report: the reset bypass select is a kept AND-OR cell
(run 110); release 1.1 gates the register-file clocks, for the power report
of run 124 (commit 8c8b6cb); and release 2.0 takes in the conflict count
(commit 22c594d), which release 1.3 signed off as an ECO of the same
function (run 160). The outline that 53% utilization of all levels gives is
391.392 x 105.300 um (41,213.6 um2).

Release 2.1 is commit 275ab12, with the clean-checkout sign-off of run 181:
the slice and the decoder pass the release bars (runs 182 and 183), the ECO's
top is open on the tool row above, and `make handoff` built every view there,
the top's from the ECO (run 184); later commits change documents, pictures
and run records only. Release 2.0 is commit dd5b8fd (runs 170 to 173). A first clean run of
release 2.1 (run 180) failed on the ECO's sign-off alone, because its make
rule did not build the patched RTL's synthesis in a new build folder.
Release 1.3 is commit 642ceab (runs 161 to 164), release 1.2 is commit
a68b866 (runs 148 to 151), release 1.1 is commit 2c2179e (runs 134 to 137)
and release 1.0 is commit 6d42c61 (run 124); `git checkout dd5b8fd`, `git
checkout 642ceab`, `git checkout a68b866`, `git checkout 2c2179e` or `git
checkout 6d42c61` and then `make signoff` rebuild any of them. All are described in
[doc/release.rst](doc/release.rst).

## Building and testing

The test command is `make ci`. It runs, in a fresh clone, the testbench with
coverage and mutants at the top, the bench at each partition and on the
ECO's patched copy, the slice
through placement with the flow's placement checks, equivalence of the placed
slice with its RTL, the early sign-off of every level, and the floorplan and
scan rule check. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds every level of release 2.0 from the checkout to GDS,
applies the ECO to the routed top and runs the whole sign-off of both
partitions and of the ECO's top, then the project's own checks on the ECO's
top: the register file pad check, the spare check and its bad cases, the
decoder channel check and its bad case, the scan shift simulation through
every chain, the SLVT share, the bench runs with the macro checkers on the
main line and on the patched copy, the faulty memory wrappers that the macro
clock checker must catch, the mutants of the conflict count's lines and of
the ECO's lines with their bad cases, the four-state check on both RTLs, the
paths that the ECO joins, flat timing and flat clock insertion across the
levels, the floorplan checks and utilization. It lists every verdict in build/signoff/steps.tsv. `make
handoff` builds the views for chip integration in build/handoff (GDS, LEF,
Liberty at three corners, netlist, SPEF and a stand-alone SDC a mode, each
SDC checked in a plain STA session), and `make bus-plan` writes the bus
plan's tables. Other useful targets are `make sim` (the twelve bench runs in
the simulator, with the macro clock and enable checkers), `make xcheck`,
`make count-mutants`, `make eco2` (the ECO stage), `make sim-eco2`, `make
eco2-mutants`, `make eco2-paths` and `make eco2-paths-base` (the joined paths
on the ECO's top and on that of 2.0), `make spares`, `make channel-jogs`, `make
spare-pictures`, `make scan-shift`, `make slvt-share`, `make flat-timing`,
`make clock-flat`, `make sim-gate-cases`, `make macro-paths` (the gate
enables and register file paths of each partition) and `make clock-gates`
(each clock gate's sinks, spread and slew, and the paths to the earliest and
latest clock sinks of each partition).

Required tools: the machine's `signoff` command, which is the project's
sign-off and is not part of this repository; OpenROAD and KLayout with its
Python module for pictures and the GDS merge; Verilator; Python 3.11; and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
one runs. The ASAP7 platform is read where it is installed ($FLOW_HOME).

Build results go to build/, which is best made a link to a folder that
survives between sessions. Stages are stamped by the content of their inputs,
so a stage reruns only when what it reads has changed.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, and the macro simulation models in rtl/models |
| tb/ | the top-level testbench, its reference model, the four-state and scan shift benches |
| doc/ | specification, interface, partitions, budgets, design review, integration notes |
| constraints/ | one SDC per level, by clock and interface, with the mode from SIGNOFF_MODE |
| flow/ | the layout stages of every level, the spare stage, the ECO stage of release 2.1 (flow/eco2), make rules for CI, sign-off and the spare and channel checks |
| eco/ | the patch of release 2.1 to the RTL and testbench, which make applies to a copy under build/ |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks: floorplan, utilization, spares, decoder channel, scan shift, SLVT, flat timing and clock, register file pads, hand-off SDC, the paths that the ECO joins, the used and unused spare state, bus plan tables |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |
| tests/cases/ | bad inputs that each own check must fail on, the planted faults of sign-off, and the mutants of the conflict count's lines and of the ECO's lines |
| tests/bench/ | the macro clock and enable checkers, which run with the testbench |
