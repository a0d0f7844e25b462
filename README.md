<!-- ======================================================================= -->
<!-- README.md : the register bank, its status and how to build it          -->
<!-- ======================================================================= -->

# Azrouk-RF register bank

The slot-ported register bank of one GPU shader execution engine, in ASAP7 at
1.0667 GHz (937.5 ps). It holds the engine's clause buffer, decodes the three
read and two write port slots of one VLIW bundle per cycle, reads 1,536 operand
bits and writes 1,024 result bits per cycle for a 16-thread warp, and writes
512-bit load/store and texture returns into the same banks. An AHB-Lite slave
on its own 400 MHz clock sets the warp bases and reads the conflict status, a
count of the bundles that met a conflict (CONFLICT_COUNT, new in release 1.3)
and any register. It is built as a decoder partition, four copies of a
lane-slice partition and a top, with 35 two-port register-file macros.
Release 1.3 adds the count as a functional ECO of the routed top of release
1.2.

![The merged layout of release 1.3: the decoder and slices 0 to 3 with their register files on the south strip, under the north strip](runs/regbank_eco1_block.png)

The specification is in [doc/](doc/index.rst): the interface and its ordering
rules in doc/interface.rst, the partitions in doc/partitions.rst, the design,
floorplan, clocking and derived sizes in doc/specification.rst, the port
budgets in doc/budgets.rst, the bus plan in doc/bus_plan.rst and the notes for
chip integration in doc/integration.rst.

## Targets and results

Each target of the specification is listed with its measured figure at
release 1.3 and the run that gave it (runs/runs.csv; a record of each deciding
run is in runs/). The top's figures come from the ECO's layout of commit
d403bbf (run 160), the partitions' from their layouts of release 1.2 (runs 157
and 158, equal to runs 144 and 145), and the same verdicts came from a clean
checkout of commit 642ceab (run 161). Slack is from sign-off's own extraction.
Power, drop and every path through a register file rest on the macros'
typical-only view and are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| throughput | 1 bundle a cycle | 1.000 bundles, 1,536 operand bits, 1,024 result bits a cycle | 160 | met |
| issue latency, west port to operands at every slice | at most 6, equal at all four | 6 at slices 0 to 3, also on the final netlists | 157, 158, 160 | met |
| return latency, east port to data in all slices | at most 5, equal at all four | 3 at slices 0 to 3, also on the final netlists | 157, 158, 160 | met |
| setup at SS, 5% OCV, 30 ps uncertainty, func and shift | 0 ps | slice +7.7, decoder +9.3, top +36.1 ps | 157, 158, 160 | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +10.9, decoder +10.1, top +7.5 ps | 157, 158, 160 | met |
| flat timing across the levels | 0 ps | setup +35.7 ps at SS, hold +9.2 ps at FF | 160 | met |
| flat clock insertion, pin to every flop and macro | 595 ps | 325.9 ps at SS with 5% late derate | 160 | met |
| flat clock skew | 100 ps (88 ps planned) | 70.5 ps at SS, 43.1 ps at FF | 160 | met |
| clock spread shares | 25 ps a level, 15 ps the top's registers and the trunk | slices 19.9, decoder 20.5, top's registers 11.9, trunk 14.2 ps | 160 | met |
| power at the workload (release 1.1 goals) | slice 36, decoder 18.5, block 172 mW | slice 32.46, decoder 17.43, block 156.30 mW | 157, 158, 160 | met |
| static drop, top share | 2.2% | 0.651% VDD, 1.044% VSS at 156.30 mW | 160 | met |
| static drop, each partition's share | 0.3% | slice 0.225%, decoder 0.148% | 157, 158 | met |
| SLVT share of all cells | 25% | 4.9% of 97,212 | 160 | met |
| starting utilization | 53% | 53.9% of the block at placement | 148 | met |
| outline, frozen | 41,214 um2 | 391.392 x 105.300 um (3.72:1) | 160 | met |
| ECO: cells moved or removed, frozen ports, pins, placement and clock tree | none | none; 178 cells added, 252 nets routed again | 160 | met |
| coverage | 90% lines and branches | 549 of 549 lines, 156 of 157 branches | 160 | met |
| mutants | 85% all, 70% control | top 29 of 30, 19 of 20; the ECO's 23 own mutants all killed | 160 | met |
| DRC and LVS | no marker | partitions clean; top LVS clean, DRC 4,165 M4.W.3 markers on the register files' own M4 bars | 157, 158, 160 | open, tool row |
| scan shift through every chain | every chain | 24 of 24 chains, chain 0 at 796 registers | 161 | met |
| four-state check after reset | no unknown control output | none | 161 | met |

## Status

The block is not signed off. Both partitions end SIGNOFF PASS (runs 157 and
158). The ECO's top passes every check of its whole sign-off but drc (run
160), whose 4,165 markers of rule M4.W.3 all lie on the M4 supply bars of
the kit's register files: the macros ship with no layout, so the top's deck
sees the partitions' via pads without the bars under them, and the bars'
own height is what the rule flags. That item stands in signoff/pending as a
tool row, with the project's own check `make check-macro-pads-regbank_eco1`
in its place, so the top ends SIGNOFF OPEN, as the top of release 1.2 did.

Release 1.3 adds CONFLICT_COUNT at 0x0024 (doc/interface.rst, section 7.3)
as a functional ECO of the routed top of release 1.2 (doc/specification.rst,
section 6). The patch in eco/ changes two RTL files, the model and the
testbench in a copy under build/, and flow/eco1/eco.tcl adds 178 cells to the
routed top, moving, sizing or removing none; the sign-off's frozen check
holds the ports, pins, outline, placement and clock tree to those of 1.2.
The count stands beside the registers that it feeds, and every net that the
ECO does not touch keeps its wires through the route, since the router had
moved the clock trunk's wires and made every clock 7 ps later (run record
152). Open beside the drc row: the frozen check cannot list the parent
clock net of the new leaf, the top's hold fell from 8.7 to 7.5 ps, the
bench cannot tell from the ports on which side of a read's edge a counted
bundle falls, and the items of release 1.2 in doc/release.rst section 2.4.

The block as built has 97,212 cells with TEMPS_PER_LANE at 12, the top of its
accepted range, against the first estimate of 113,000 (run 000). That is the
corrected planned size; no logic was added to reach a size.

RTL freeze: the RTL was frozen at commit 877a3eb. Two changes followed, each
for a sign-off report: the reset bypass select is a kept AND-OR cell (run
110), and release 1.1 gates the register-file clocks, for the power report
of run 124 (commit 8c8b6cb). Release 1.2 changes no RTL, and release 1.3
changes it only through the patch in eco/, which make applies to a copy. The
outline that 53% utilization of all levels gives is 391.392 x 105.300 um
(41,213.6 um2).

Release 1.3 is commit 642ceab, with the clean-checkout sign-off of run 161:
the slice and the decoder pass the release bars (runs 162 and 163), the
ECO's top is open on the tool row above, and `make handoff` built every view
there (run 164). Release 1.2 is commit a68b866 (runs 148 to 151), release 1.1
is commit 2c2179e (runs 134 to 137) and release 1.0 is commit 6d42c61 (run
124); `git checkout a68b866`, `git checkout 2c2179e` or `git checkout
6d42c61` and then `make signoff` rebuild any of them. All four are described
in [doc/release.rst](doc/release.rst).

## Building and testing

The test command is `make ci`. It runs, in a fresh clone, the testbench with
coverage and mutants at the top and the bench at each partition, the lock,
design and bench checks of the ECO's top on the patched copy, the slice
through placement with the flow's placement checks, equivalence of the placed
slice with its RTL, the early sign-off of every level and of the ECO's
synthesized top, and the floorplan and scan rule check. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds every level of release 1.2 from the checkout to GDS,
applies the ECO of release 1.3 to the top (`make eco1`), and runs the whole
sign-off of both partitions and of the ECO's top (signoff/regbank_eco1.toml),
then the project's own checks: the register file pad check, the scan shift
simulation through every chain, the SLVT share, the patched bench, the
mutants of the ECO's new lines and their bad case, the four-state check, the
faulty memory wrappers that the macro clock checker must catch, flat timing
and flat clock insertion across the levels, the floorplan check and
utilization, and lists every verdict in build/signoff/steps.tsv. `make handoff` builds the views for chip integration
in build/handoff (GDS, LEF, Liberty at three corners, netlist, SPEF and a
stand-alone SDC a mode, each SDC checked in a plain STA session), and
`make bus-plan` writes the bus plan's tables. Other useful targets are
`make sim` (the twelve bench runs of release 1.2 in the simulator, with the
macro clock and enable checkers), `make sim-eco1`, `make xcheck-eco1` and
`make eco1-mutants` (the same on the patched copy of release 1.3, and the
mutants of its new lines), `make xcheck`,
`make scan-shift`, `make slvt-share`, `make flat-timing`, `make clock-flat`,
`make sim-gate-cases` (the faulty memory wrappers that the macro clock checker
must catch), `make macro-paths` (the gate enables and register file paths
of each partition) and `make clock-gates` (each clock gate's sinks, spread and
slew, and the paths to the earliest and latest clock sinks of each
partition).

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
| flow/ | the layout stages of every level, the ECO of release 1.3 in flow/eco1, make rules for CI and sign-off |
| eco/ | the patch of release 1.3 to the RTL, the reference model and the testbench, which make applies to a copy |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks: floorplan, utilization, scan shift, SLVT, flat timing and clock, register file pads, hand-off SDC, bus plan tables |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |
| tests/cases/ | bad inputs that each own check must fail on, the planted faults of sign-off, and the mutants of the ECO's new lines |
| tests/bench/ | the macro clock and enable checkers, which run with the testbench |
