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
the count of bundles that met a conflict (CONFLICT_COUNT) and any register.
It is built as a decoder partition, four copies of a lane-slice partition and
a top, with 35 two-port register-file macros. Release 2.0 is a new base
layout of every level with the function of release 1.3 in the RTL and groups
of spare cells at every level for fixes in metal alone.

![The merged layout of release 2.0: the decoder and slices 0 to 3 with their register files on the south strip, under the north strip](runs/regbank_block.png)

The specification is in [doc/](doc/index.rst): the interface and its ordering
rules in doc/interface.rst, the partitions in doc/partitions.rst, the design,
floorplan, clocking, derived sizes and spare cells in doc/specification.rst,
the port budgets in doc/budgets.rst, the bus plan in doc/bus_plan.rst and the
notes for chip integration in doc/integration.rst.

## Targets and results

Each target of the specification is listed with its measured figure at
release 2.0 and the run that gave it (runs/runs.csv; a record of each deciding
run is in runs/, this release's in runs/165-spare-cells.rst). The figures come
from the layouts of commit 9bccb3e's flow (runs 166 to 169), and the same
verdicts and layouts, byte for byte, came from a clean checkout of commit
dd5b8fd (run 170). Slack is from sign-off's own extraction. Power,
drop and every path through a register file rest on the macros'
typical-only view and are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| throughput | 1 bundle a cycle | 1.000 bundles, 1,536 operand bits, 1,024 result bits a cycle | 168 | met |
| issue latency, west port to operands at every slice | at most 6, equal at all four | 6 at slices 0 to 3, also on the final netlists | 166 to 168 | met |
| return latency, east port to data in all slices | at most 5, equal at all four | 3 at slices 0 to 3, also on the final netlists | 166 to 168 | met |
| setup at SS, 5% OCV, 30 ps uncertainty, func and shift | 0 ps | slice +6.2, decoder +11.8, top +51.0 ps | 166 to 168 | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +10.3, decoder +10.4, top +8.5 ps | 166 to 168 | met |
| flat timing across the levels | 0 ps | setup +53.0 ps at SS, hold +9.1 ps at FF | 169 | met |
| flat clock insertion, pin to every flop and macro | 595 ps | 336.4 ps at SS with 5% late derate | 169 | met |
| flat clock skew | 100 ps (88 ps planned) | 63.4 ps at SS, 40.2 ps at FF | 169 | met |
| clock spread shares | 25 ps a level, 15 ps the top's registers and the trunk | slices 15.1, decoder 15.5, top's registers 9.6, trunk 8.6 ps | 169 | met |
| power at the workload (release 1.1 goals) | slice 36, decoder 18.5, block 172 mW | slice 32.71, decoder 17.38, block 157.24 mW | 166 to 168 | met |
| static drop, top share | 2.2% | 0.656% VDD, 1.038% VSS at 157.24 mW | 168 | met |
| static drop, each partition's share | 0.3% | slice 0.235%, decoder 0.160% | 166, 167 | met |
| SLVT share of all cells | 25% | 5.5% of 99,659 | 169 | met |
| starting utilization | 53% | 54.5% of the block at placement, spares 0.56% of the outline | 169 | met |
| outline, frozen | 41,214 um2 | 391.392 x 105.300 um (3.72:1) | 168 | met |
| spare groups, every cell within 25 um of one | at every level | slice 15, decoder 10, top 59 groups; farthest cell 21.9 um | 169 | met |
| coverage | 90% lines and branches | 549 of 549 lines, 156 of 157 branches | 168 | met |
| mutants | 85% all, 70% control | top 29 of 30, 19 of 20; the count's 23 own mutants all killed | 168, 170 | met |
| DRC and LVS | no marker | partitions clean; top LVS clean, DRC 3,664 M4.W.3 markers on the register files' own M4 bars | 166 to 168 | open, tool row |
| scan shift through every chain | every chain | 24 of 24 chains | 169, 170 | met |
| four-state check after reset | no unknown control output | none | 170 | met |

## Status

The block is not signed off. Both partitions end SIGNOFF PASS (runs 166 and
167). The top passes every check of its whole sign-off but drc (run 168),
whose 3,664 markers of rule M4.W.3 all lie on the M4 supply bars of the
kit's register files: the macros ship with no layout, so the top's deck sees
the partitions' via pads without the bars under them, and the bars' own
height is what the rule flags. That item stands in signoff/pending as a tool
row, with the project's own check `make check-macro-pads` in its place, so
the top ends SIGNOFF OPEN, as in releases 1.0 to 1.3. It was tried again with
the current sign-off command in run 168.

Release 2.0 rebuilds every level. The conflict count of release 1.3 is now in
the RTL, and eco/, the ECO's script and its configuration have left the main
line. Every level carries groups of 16 spare cells (two scan flops, eleven
gates, a hold buffer and a tie cell) on a 20 um grid over its rows, 129
groups and 2,064 cells in the block, 0.56% of the outline, placed after
global placement and fixed from then on (doc/specification.rst, section 7;
doc/integration.rst, section 12). Every project script that lists registers,
clock pins or scan flops leaves them out and says how many, and `make spares`
checks the groups of every level. The decoder's east pins now stand at the
heights of slice 0's west pins, so all 259 nets across that channel run
straight, where 243 jogged in release 1.3 (`make channel-jogs`). The slice's
least setup slack is +6.2 ps on its return pass (+7.7 ps in 1.3); the other
open items are in doc/release.rst.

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

Release 2.0 is commit dd5b8fd, with the clean-checkout sign-off of run 170:
the slice and the decoder pass the release bars (runs 171 and 172), the top
is open on the tool row above, and `make handoff` built every view there
(run 173); later commits change documents and pictures only. Release 1.3 is
commit 642ceab (runs 161 to 164), release 1.2 is commit
a68b866 (runs 148 to 151), release 1.1 is commit 2c2179e (runs 134 to 137)
and release 1.0 is commit 6d42c61 (run 124); `git checkout 642ceab`,
`git checkout a68b866`, `git checkout 2c2179e` or `git checkout 6d42c61` and
then `make signoff` rebuild any of them. All are described in
[doc/release.rst](doc/release.rst).

## Building and testing

The test command is `make ci`. It runs, in a fresh clone, the testbench with
coverage and mutants at the top and the bench at each partition, the slice
through placement with the flow's placement checks, equivalence of the placed
slice with its RTL, the early sign-off of every level, and the floorplan and
scan rule check. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds every level from the checkout to GDS and runs the
whole sign-off of both partitions and of the top, then the project's own
checks: the register file pad check, the spare check and its bad cases, the
decoder channel check and its bad case, the scan shift simulation through
every chain, the SLVT share, the bench runs with the macro checkers, the
faulty memory wrappers that the macro clock checker must catch, the mutants
of the conflict count's lines and their bad case, the four-state check, flat
timing and flat clock insertion across the levels, the floorplan check and
utilization. It lists every verdict in build/signoff/steps.tsv. `make
handoff` builds the views for chip integration in build/handoff (GDS, LEF,
Liberty at three corners, netlist, SPEF and a stand-alone SDC a mode, each
SDC checked in a plain STA session), and `make bus-plan` writes the bus
plan's tables. Other useful targets are `make sim` (the twelve bench runs in
the simulator, with the macro clock and enable checkers), `make xcheck`,
`make count-mutants`, `make spares`, `make channel-jogs`, `make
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
| flow/ | the layout stages of every level, the spare stage, make rules for CI, sign-off and the spare and channel checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks: floorplan, utilization, spares, decoder channel, scan shift, SLVT, flat timing and clock, register file pads, hand-off SDC, bus plan tables |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |
| tests/cases/ | bad inputs that each own check must fail on, the planted faults of sign-off, and the mutants of the conflict count's lines |
| tests/bench/ | the macro clock and enable checkers, which run with the testbench |
