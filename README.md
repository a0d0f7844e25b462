<!-- ======================================================================= -->
<!-- README.md : the register bank, its status and how to build it          -->
<!-- ======================================================================= -->

# Azrouk-RF register bank

The slot-ported register bank of one GPU shader execution engine, in ASAP7 at
1.0667 GHz (937.5 ps). It holds the engine's clause buffer, decodes the three
read and two write port slots of one VLIW bundle per cycle, reads 1,536 operand
bits and writes 1,024 result bits per cycle for a 16-thread warp, and writes
512-bit load/store and texture returns into the same banks. An AHB-Lite slave
on its own 400 MHz clock sets the warp bases and reads status and any register.
It is built as a decoder partition, four copies of a lane-slice partition and a
top, with 35 two-port register-file macros.

![The routed top: the decoder and slices 0 to 3 on the south strip, the west column, the north strip and the east column](runs/regbank_final.png)

The specification is in [doc/](doc/index.rst): the interface and its ordering
rules in doc/interface.rst, the partitions in doc/partitions.rst, the design,
floorplan, clocking and derived sizes in doc/specification.rst, the port
budgets in doc/budgets.rst, the bus plan in doc/bus_plan.rst and the notes for
chip integration in doc/integration.rst.

## Targets and results

Each target of the specification is listed with its measured figure and the
run that gave it (runs/runs.csv; a record of each deciding run is in runs/).
The partitions' figures come from the layouts of commit 6d11c49 (runs 120 and
121), the top's from commit fa7cca7 (runs 119 and 122). Slack is from
sign-off's own extraction. Power, drop and every path through a register file
rest on the macros' typical-only view and are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| throughput | 1 bundle a cycle | 1.000 bundles, 1,536 operand bits, 1,024 result bits a cycle | 122 | met |
| issue latency, west port to operands at every slice | at most 6, equal at all four | 6 at slices 0 to 3, also on the final netlists | 120 to 122 | met |
| return latency, east port to data in all slices | at most 5, equal at all four | 3 at slices 0 to 3, also on the final netlists | 120 to 122 | met |
| setup at SS, 5% OCV, 30 ps uncertainty, func and shift | 0 ps | slice +6.5, decoder +4.6, top +48.3 ps | 121, 120, 122 | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +11.3, decoder +9.6, top +8.6 ps | 121, 120, 122 | met |
| flat timing across the levels | 0 ps | setup +47.7 ps at SS, hold +8.8 ps at FF | 119 | met |
| flat clock insertion, pin to every flop and macro | 595 ps | 327.6 ps at SS with 5% late derate | 119 | met |
| flat clock skew | 100 ps | 72.0 ps at SS | 119 | met |
| static drop, top share | 2.2% | 1.17% VDD, 1.50% VSS at 266.7 mW | 122 | met |
| static drop, each partition's share | 0.3% | slice 0.218%, decoder 0.215% | 121, 120 | met |
| SLVT share of all cells | 25% | 6.5% of 98,958 | 119 | met |
| starting utilization | 53% | 53.9% of the block at placement | 119 | met |
| outline, frozen | 41,214 um2 | 391.392 x 105.300 um (3.72:1) | 122 | met |
| coverage | 90% lines and branches | 540 of 540 lines, 151 of 152 branches | 122 | met |
| mutants | 85% all, 70% control | 29 of 30, 19 of 20 | 122 | met |
| DRC and LVS | no marker | partitions clean; top LVS clean, DRC 3,952 M4.W.3 markers on the register files' own M4 bars | 120 to 122 | open, tool row |
| scan shift through every chain | every chain | 24 of 24 chains | 119 | met |
| four-state check after reset | no unknown control output | none | 119 | met |

## Status

The block is not signed off. Both partitions end SIGNOFF PASS (runs 120 and
121). The top passes every check of its whole sign-off but drc (run 122),
whose 3,952 markers of rule M4.W.3 all lie on the M4 supply bars of the kit's
register files: the macros ship with no layout, so the top's deck sees the
partitions' via pads without the bars under them, and the bars' own height
is what the rule flags. That item stands in signoff/pending as a tool row,
with the project's own check `make check-macro-pads` in its place, so the top
ends SIGNOFF OPEN. The same verdicts came from `make signoff` in a fresh clone
with an empty build folder (run 124, commit 6d42c61), whose layouts are equal
byte for byte to those of runs 119 to 121, and `make handoff` built every
view there (run 125).

The block as built has 98,958 cells with TEMPS_PER_LANE at 12, the top of its
accepted range, against the first estimate of 113,000 (run 000). That is the
corrected planned size; no logic was added to reach a size.

RTL freeze: the RTL is frozen since commit 877a3eb, with one change since then
for a sign-off report: the reset bypass select is a kept AND-OR cell, because
synthesis had given the plain mux a term that took the raw reset past the
select (run 110). The outline that 53% utilization of all levels gives is
391.392 x 105.300 um (41,213.6 um2).

Release 1.0 is commit 6d42c61, with the clean-checkout sign-off of run 124:
the slice and the decoder pass the release bars (runs 126 and 127), and the top is open on the tool row above. The release note is
[doc/release.rst](doc/release.rst).

## Building and testing

The test command is `make ci`. It runs, in a fresh clone, the testbench with
coverage and mutants at the top and the bench at each partition, the slice
through placement with the flow's placement checks, equivalence of the placed
slice with its RTL, the early sign-off of every level and the floorplan and
scan rule check. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds every level from the checkout to GDS and runs the
whole sign-off of each level, then the project's own checks: the register
file pad check, the scan shift simulation through every chain, the SLVT
share, the four-state check, flat timing and flat clock insertion across the
levels, the floorplan check and utilization, and lists every verdict in
build/signoff/steps.tsv. `make handoff` builds the views for chip integration
in build/handoff (GDS, LEF, Liberty at three corners, netlist, SPEF and a
stand-alone SDC a mode, each SDC checked in a plain STA session), and
`make bus-plan` writes the bus plan's tables. Other useful targets are
`make sim` (the twelve bench runs in the simulator), `make xcheck`,
`make scan-shift`, `make slvt-share`, `make flat-timing` and `make clock-flat`.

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
| flow/ | the layout stages of every level, make rules for CI and sign-off |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks: floorplan, utilization, scan shift, SLVT, flat timing and clock, register file pads, hand-off SDC, bus plan tables |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |
| tests/cases/ | bad inputs that each own check must fail on |
