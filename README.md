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

![The routed block: decoder at the west end, slices 0 to 3, the top's north strip and east column](runs/regbank_final.png)

The specification is in [doc/](doc/index.rst): the interface and its ordering
rules in doc/interface.rst, the partitions in doc/partitions.rst, the design,
floorplan, clocking and derived budgets in doc/specification.rst.

## Targets and results

Each target of the specification is listed with its measured figure and the
run that gave it (runs/runs.csv; a record for each deciding run is in runs/).
Slack is from sign-off's own extraction. Power and drop rest on the macros'
typical-only view and are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| throughput | 1 bundle a cycle | 1.000 bundles, 1,536 operand bits, 1,024 result bits a cycle | 081 | met |
| issue latency, west port to operands at every slice | at most 6, equal at all four | 6, spread 0 | 081 | met |
| return latency, east port to data in all slices | at most 5, equal at all four | 3, spread 0 | 081 | met |
| setup at SS, 5% OCV, 30 ps uncertainty, func and shift | 0 ps | slice +8.0, decoder +8.4, top +51.1 ps | 053, 055, 067 | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +8.2, decoder +8.0, top +2.1 ps | 053, 055, 067 | met |
| flat timing across the levels | 0 ps | setup +62.8 ps at SS, hold +0.4 ps at FF | 064 | met, hold thin |
| flat clock insertion, pin to every flop and macro | 595 ps | 335.0 ps at SS with 5% late derate | 065 | met |
| flat clock skew | 100 ps | 86.4 ps at SS | 065 | met |
| SLVT share of all cells | 25% | 9.6% of 90,763 | 092 | met |
| static drop, top share | 2.2% | 3.02% VDD, 2.57% VSS | 067 | open |
| static drop, each partition's share | 0.3% | slice 0.40%, decoder 0.72%; 0.22% and 0.23% on the grid since run 100 (trial) | 053, 055, 101, 103 | open |
| starting utilization | 53% | 53.4% of the block at placement | 023 | met |
| outline | about 4:1 | 391.392 x 105.300 um (3.72:1) | 023 | see doc/specification.rst 5.1 |
| coverage | 90% lines and branches | 541 of 541 lines, 153 of 154 branches | 083 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 083, 067 | met |
| router violations, DRC, LVS | none | 0 at every level; DRC and LVS pass | 053, 055, 067 | met |
| scan shift through every chain | every chain | 24 chains, 15,883 flops | 090-092 | met |
| four-state check after reset | no unknown control output | none in 37,059 samples | 086 | met |

## Status

The block is not signed off. Both partitions end SIGNOFF OPEN (runs 053 and
055), with only the static drop open. The top ends SIGNOFF FAIL (run 067):
its drop, the reset crossing through the test-mode bypass, the parasitics and
port buffers of the 2,780 ports that lie on the partitions' pins, and the
first record are open. Every miss stands in signoff/pending with its figure
and cause.

The figures above come from the layouts of commits 40e60c7 (partitions) and
acef356 (top). Since then flow/pdn.tcl feeds the partition macros from their
own M5 straps, which brings the partitions' drop within 0.3% in trial builds
(runs 101 and 103) at the cost of about 7 ps of setup and hold slack; the
signed-off layouts and the top have not yet been rebuilt on that grid, and
`make signoff` has not yet been run from a clean checkout.

The block is smaller than planned: 90,763 cells as laid out against about
113,000, with TEMPS_PER_LANE at 12, the top of its accepted range (run 000).

RTL freeze: the RTL is frozen as it stands since commit 877a3eb, and the outline that 53%
utilization of all levels gives is 391.392 x 105.300 um (41,213 um2). From
here an RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command is `make ci`. It runs, in a fresh clone, the testbench with
coverage and mutants at the top and the bench at each partition, the slice
through placement with the flow's placement checks, equivalence of the placed
slice with its RTL, the early sign-off of every level and the floorplan and
scan rule check. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds every level from the checkout to GDS and runs the
whole sign-off of each level, then the project's own checks: the scan shift
simulation through every chain, the SLVT share, the four-state check, flat
timing and flat clock insertion across the levels, the floorplan check and
utilization, and lists every verdict in build/signoff/steps.tsv. The top's
whole sign-off alone took about 17 minutes on 4 threads (run 067). Other useful targets are `make sim` (the twelve bench
runs in the simulator), `make xcheck`, `make scan-shift`, `make slvt-share`,
`make flat-timing` and `make clock-flat`.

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
| scripts/ | the project's own checks: floorplan, utilization, scan shift, SLVT, flat timing and clock |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |
| tests/cases/ | bad inputs that each own check must fail on |
