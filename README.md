<!-- ======================================================================= -->
<!-- README.md : the register bank, its status and how to build it          -->
<!-- ======================================================================= -->

# Azrouk-RF register bank

The slot-ported register bank of one GPU shader execution engine, in ASAP7,
built once and signed off at two grades: 1.2 GHz (833.3 ps) for parts with
LPDDR5X at 9,600 MT/s and 1.0667 GHz (937.5 ps) for parts at 8,533 MT/s. It
holds the engine's clause buffer, decodes the three read and two write port
slots of one VLIW bundle per cycle, reads 1,536 operand bits and writes 1,024
result bits per cycle for a 16-thread warp, and writes 512-bit load/store and
texture returns into the same banks. An AHB-Lite slave on its own 400 MHz
clock sets the warp bases and reads the conflict status, the count of bundles
that met a conflict (CONFLICT_COUNT), which conflicts it counts
(CONFLICT_CONTROL) and any register. It is built as a decoder partition, four
copies of a lane-slice partition and a top, with 35 two-port register-file
macros. Release 3.0 has the function of release 2.1, with every level built
again at 833.3 ps and groups of spare cells, all unused, at every level. The
main line after it holds the work toward release 3.1: a testbench amendment
for any core period as a patch of tb/ (not merged, because the held testbench
is still that of release 3.0), the slice's and the top's clock trees within
their shares, minimum delays derived from the layouts, a route-stage rule
that repairs long port nets, and shift constraints that hold scan_en on the
register SE pins, so that a timer on the kit's Liberty clocks every register,
and a check that the RTL's scan outputs stay at 0.

![The merged layout of the main line after release 3.0 (runs 214, 217 and 229, the same layout): the decoder and slices 0 to 3 with their register files on the south strip, under the north strip](runs/regbank_block.png)

The specification is in [doc/](doc/index.rst): the interface and its ordering
rules in doc/interface.rst, the partitions in doc/partitions.rst, the design,
floorplan, clocking, derived sizes, spare cells and the two grades in
doc/specification.rst, the port budgets at both grades in doc/budgets.rst,
the bus plan in doc/bus_plan.rst and the notes for chip integration in
doc/integration.rst.

## Targets and results

Each target of the specification is listed with its measured figure on the
main line and the run that gave it (runs/runs.csv; a record of each deciding
run is in runs/, the main line's in runs/202-bench-clock-phase.rst,
runs/203-min-delays-traces.rst, runs/204-slice-clock-tree.rst,
runs/213-top-tree-and-station.rst and runs/226-shift-clock-gates.rst). Every
figure comes from `make signoff SIGNOFF_RECORD=--record` in a fresh clone of
commit ce76b4f with an empty build (runs 227 to 232, recorded), and the own
checks from the same run (run 233). Slack is
from sign-off's own extraction. Power, drop
and every path through a register file rest on the macros' typical-only view
and are estimates. Release 3.0's figures are in doc/release.rst, section 1.3.

| target | limit | 1.2 GHz (833.3 ps) | 1.0667 GHz (937.5 ps) | runs | status |
|---|---|---|---|---|---|
| throughput | 1 bundle a cycle | 1.000 bundles, 1,536 operand bits, 1,024 result bits a cycle | the same | 229, 232 | met |
| issue latency, west port to operands at every slice | at most 6, equal at all four | 6 at slices 0 to 3 | 6 at slices 0 to 3 | 227 to 232 | met |
| return latency, east port to data in all slices | at most 5, equal at all four | 3 at slices 0 to 3 | 3 at slices 0 to 3 | 227 to 232 | met |
| setup at SS, 5% OCV, 30 ps uncertainty, func and shift | 0 ps | slice +9.0, decoder +20.5, top +20.2 ps | slice +9.0, decoder +28.0, top +77.5 ps | 227 to 232 | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +10.8, decoder +12.4, top +8.6 ps | slice +10.8, decoder +12.4, top +8.6 ps | 227 to 232 | met |
| flat timing across the levels, func and shift, every register and register file clock pin clocked | 0 ps | setup at SS +22.5 ps func, +219.9 ps shift; hold at FF +8.9 ps in both; 16,005 clock pins, none without an edge | setup at SS +79.8 ps func, +324.1 ps shift; hold +8.9 ps | 226, 233 | met |
| flat clock insertion, pin to every flop and macro | 595 ps | 315.0 ps at SS | the same layout | 233 | met |
| flat clock skew | 100 ps (88 ps planned) | 66.2 ps at SS, 43.3 ps at FF | the same | 233 | met |
| clock spread shares | 25 ps a partition, 15 ps the top's registers and the trunk | slices 21.6, decoder 15.3, top's registers 7.5, trunk 8.6 ps | the same | 233 | met |
| power at the workload | 1.2 GHz: slice 40.5, decoder 20.8, block 193.5 mW; 1.0667 GHz: 36, 18.5, 172 mW | slice 37.06, decoder 19.71, block 178.17 mW | slice 32.92, decoder 17.48, block 158.24 mW | 227 to 232 | met |
| static drop, top share, at the 1.2 GHz power | 2.2% | 1.190% | 1.056% at its lower power | 229, 232 | met |
| static drop, each partition's share | 0.3% | slice 0.239%, decoder 0.156% | slice 0.212%, decoder 0.138% | 227, 228, 230, 231 | met |
| SLVT share of all cells | 25% | 8.6% of 99,092 | the same layout | 233 | met |
| outline, frozen at RTL freeze from 53% utilization | 41,214 um2 | 391.392 x 105.300 um (3.72:1) | the same | 229, 232 | met |
| spare groups, every cell within 25 um of one with no used cell | at every level | slice 15, decoder 10, top 59 groups, none used | the same | 233 | met |
| coverage | 90% lines and branches | lines 100%, branches 99.4% | lines 100%, branches 99.4% | 229, 232 | met |
| mutants | 85% all, 70% control | top 29 of 30, 19 of 20 (survivors 20 and 90 show at no port or register read, design review T3 and T4; the macro enable checker catches 20); the count's 23 and CONFLICT_CONTROL's 19 own mutants all killed | top 29 of 30, 19 of 20 | 229, 232, 233 | met |
| gate-level bench, random initial states | every run passes | test=registers fails at 0.8333 ns in one of three random states on the slice's and decoder's netlists and on the top's synthesized one (held bench, see Status); every run passes with the amended bench (run 202) | every run passes | 227 to 232 | open, testbench |
| DRC and LVS | no marker | partitions clean; top LVS clean, DRC 3,584 M4.W.3 markers on the register files' own M4 bars | the same | 227 to 232 | open, tool row |
| scan shift through every chain | every chain | 24 of 24 chains | the same | 233 | met |
| scan outputs of the RTL (interface, section 2.1) | 0 at every edge of both clocks | 0 at 246 edges, 84 of them in shift; each of the three bad cases fails | the same | 239 | met |
| four-state check after reset | no unknown control output | none | the same | 233 | met |

## Status

The block is not signed off. At 1.0667 GHz both partitions end SIGNOFF PASS
(runs 227 and 228), and the top passes every check of its whole sign-off but
drc (run 229). At 1.2 GHz every level passes its timing, power, drop and
layout checks on the same GDS, and ends SIGNOFF OPEN (runs 230 to 232) on
the first two items below. The third is a sensitivity of the top's
placement that no check reports.

- The top's drc marks 3,584 edges of rule M4.W.3 at both grades, all on the
  M4 supply bars of the kit's register files: the macros ship with no layout,
  so the top's deck sees the partitions' via pads without the bars under
  them. The item stands in signoff/pending as a tool row for regbank and
  regbank_1200, with the project's own check `make check-macro-pads` and
  `make check-macro-pads-1200` in its place, as in releases 1.0 to 3.0. It
  was tried again with sign-off command 1.6d in runs 217, 220, 229 and 232.
- The locked testbench's CONFLICT_CONTROL meeting check (test=registers)
  fails at 0.8333 ns in sign-off's gate-level runs under a random initial
  state (27 bundles counted where it expects 26), on the RTL as well (3 of 6
  random initial states fail at 0.8333 ns, none at 0.9375 ns). Its phase pick
  takes the fabric cycle modulo 3 as the phase of both clocks, which holds
  for the 3:8 ratio of 2.5 ns to 0.9375 ns only. The RTL acts on a read and
  a write of the same phase at one edge. The bench is locked, so the item
  stands in signoff/pending at each 1.2 GHz configuration as a testbench
  row, and the 1.2 GHz partitions are OPEN for it, which leaves the 1.2 GHz
  top open in its levels check too. The amendment is written as a patch of
  tb/ (runs/202-bench-clock-phase.patch, run 202): trials start at a fabric
  edge measured to stand clear of a core edge, and a set is judged only
  where its trials saw the same relation of the clocks. With it
  test=registers passes at every period from 0.80 to 1.00 ns under eight
  random starts, where the held bench fails at 0.80 to 0.90 ns, and
  sign-off's bench and gate-level runs pass every run at all six
  configurations. A second fault of the bench, in its count sweep, made the
  0.88 ns failure; the RTL was not at fault (design review, rows T1 and T2).
  The rows go once the amended bench is locked and merged. The held
  testbench that `signoff lock` compares is still that of release 3.0: with
  the patch applied to tb/ the lock check fails on tb/README.rst and
  tb/regbank_tb.sv, so the patch is not merged.
- The top's placement of the return station is sensitive. The east column
  is 70% full, so the placer leaves about 50 station registers with their
  staging and launch registers in the north strip on every build, and six
  placement constraints that held them in the column each missed elsewhere.
  The route stage now repairs a port net whose cells stand more than 10 um
  from the pin, which let run 204's failing trial placement meet flat setup
  (+2.1 ps at 833.3 ps), so a rebuild of the top can still miss narrowly
  at 833.3 ps (runs/213-top-tree-and-station.rst, doc/release.rst 1.5).

Release 3.0 builds every level against 833.3 ps. The work list came first: the
2.1 layouts timed flat at 833.3 ps (run 185) missed in two places, the
decoder's clause buffer read into the scoreboard (-32.0 ps) and its issue
inputs (-4.0 ps), both closed by building the decoder against 833.3 ps.
Budgets are derived again for 833.3 ps (doc/budgets.rst, section 8): passes
keep their time, the shares of the registers at either end take the loss,
and minimum delays at the decoder's chain_in and ret_ctrl and the slice's
bcast_in and ret_in from the flat hold let the decoder drop the hold cell
behind chain_in. Two layout fixes came from the build (runs/186-build-833.rst):
a site of padding for the slice's eight- and nine-input AND-OR cells, without
which detailed routing left 82 markers in the lane channels, and the return
station's registers with their input gates held in the east column, which
took the east return inputs from -39 ps to a pass. No RTL changed for timing.

The slice's clock spread is 21.6 ps at SS, within its 25 ps share (release
3.0: 28.8 ps). Its tree copies each register clock gate per cluster, is
estimated on M3, where the router lays most of its wire, and hangs each
macro leaf at its feed net's driver (runs/204-slice-clock-tree.rst). The
top's registers spread 7.5 ps against their 15 ps share (16.7 ps before),
because the top's own trees are built with a skew bound of 8 ps in place of
20 ps, of which the tree builder had spent 13.5 ps for timing
(runs/213-top-tree-and-station.rst). The partitions' minimum input delays
are derived from the routed layouts by `make min-delays`, which found the
slice's two values of release 3.0 over what the layout allows by up to
6.2 ps; each now stands a few ps under it (run 203). The top's hold loss and
the return to slice 0's loss of release 3.0 are traced there, and neither
needed a fix.

The block as built has 99,092 cells, 2,064 of them spares, with
TEMPS_PER_LANE at 12, the top of its accepted range, against the first
estimate of 113,000 (run 000). That is the corrected planned size; no logic
was added to reach a size.

RTL freeze: the RTL was frozen at commit 877a3eb. Four changes followed,
each for a sign-off report: the reset bypass select is a kept AND-OR cell
(run 110); release 1.1 gates the register-file clocks, for the power report
of run 124 (commit 8c8b6cb); release 2.0 takes in the conflict count (commit
22c594d), which release 1.3 signed off as an ECO of the same function (run
160); and release 3.0 takes in CONFLICT_CONTROL (commit 8e87307), which
release 2.1 signed off as an ECO of the same function (run 178). The outline
that 53% utilization of all levels gives is 391.392 x 105.300 um
(41,213.6 um2).

The main line after release 3.0 is not a release, because its 1.2 GHz
levels stay open on the held testbench; its figures above come from a
clean-checkout `make signoff` of commit ce76b4f (runs 227 to 233), and `make
handoff` passed there (run 234). In the same clone `signoff run --release`
passed the slice and the decoder at 1.0667 GHz (runs 235 and 236) and failed
the 1.2 GHz slice and decoder on the held testbench's gate-level runs alone
(runs 237 and 238); the tops cannot pass the release bars while their drc
tool row stands. Commits after 4ba00ce add the scan output check of the RTL
(runs/239-scan-out.rst): a checker bound to the top that holds every
scan_out bit at 0, its short bench through both modes, three bad cases, a CI
step, and a planted fault and the checker in the mutant bench at each level.
No RTL, constraint or layout script changed. `make signoff` of commit b362565
in a working build, rebuilt from the committed files on a new machine, gave
the verdicts and figures above again, with every level's planted faults
caught (runs 244 to 250).
Release 3.0 is commit c1f3b39. Its clean-checkout sign-off is run 198 on
commit 4d77e4a, whose layout flow, constraints and configurations it keeps
(c1f3b39 mends the hand-off SDC's file name alone): the slice and the
decoder pass the release bars at 1.0667 GHz (runs 199 and 200), and `make
handoff` built every view and both grades' SDCs there (run 201); later
commits change documents and run records only. Release 2.1 is commit
275ab12 (runs 181 to 184), release
2.0 is commit dd5b8fd (runs 170 to 173), release 1.3 is commit 642ceab (runs
161 to 164), release 1.2 is commit a68b866 (runs 148 to 151), release 1.1 is
commit 2c2179e (runs 134 to 137) and release 1.0 is commit 6d42c61 (run 124);
`git checkout c1f3b39`, `git checkout 275ab12`, `git checkout dd5b8fd`, `git checkout 642ceab`, `git
checkout a68b866`, `git checkout 2c2179e` or `git checkout 6d42c61` and then
`make signoff` rebuild any of them, release 2.1 with its ECO of the top. All
are described in [doc/release.rst](doc/release.rst).

## Building and testing

The test command is `make ci`. It runs, in a fresh clone, the testbench with
coverage and mutants at the top, the bench at each partition, the lock and
the bench at 0.8333 ns of the three 1.2 GHz configurations, the slice
through placement with the flow's placement checks, equivalence of the placed
slice with its RTL, the early sign-off of every level and of the placed slice
at 1.2 GHz, the floorplan and scan rule check, and the scan output check of
the RTL with its bad cases. `.ci/run` installs what is
missing and calls it.

`make signoff` rebuilds every level from the checkout to GDS at 833.3 ps and
runs the whole sign-off of both partitions and of the top at both grades,
then the project's own checks: the register file pad check of both tops, the
spare check and its bad cases, the decoder channel check and its bad case,
the scan shift simulation through every chain, the SLVT share, the bench
runs with the macro checkers, the faulty memory wrappers that the macro clock
checker must catch, the mutants of the conflict count's and of
CONFLICT_CONTROL's lines with their bad cases, sign-off's mutant 20 against
the macro enable checker, the four-state check, the scan output check and
its bad cases, flat timing (which also
fails on a register or register file clock pin without an edge) and flat
clock insertion, skew and spreads across the levels at both periods, the
flat checks' bad cases, the minimum delay check and its bad case, the
floorplan checks and utilization. `make signoff SIGNOFF_RECORD=--record`
also renews runs/signoff.csv after a rebuild whose figures moved on purpose. It lists every verdict in
build/signoff/steps.tsv. `make handoff` builds the views for chip integration
in build/handoff (GDS, LEF, Liberty at three corners, netlist, SPEF and a
stand-alone SDC for each grade and mode, each SDC checked in a plain STA
session), and `make bus-plan` writes the bus plan's tables. The flow reads
the core_clk period from CORE_CLK_PERIOD (833.3 by default); the sign-off
configurations set it per grade. Other useful targets are `make sim` (the
twelve bench runs in the simulator, with the macro clock, macro enable and
scan output checkers), `make xcheck`, `make count-mutants`, `make control-mutants`, `make
min-delays` (each partition's minimum input delays against the flat hold of
the layouts), `make bench-periods` (the held and amended testbench at core
periods from 0.80 to 1.00 ns under random starts), `make
spares`, `make channel-jogs`, `make spare-pictures`, `make scan-shift`, `make
slvt-share`, `make flat-timing`, `make clock-flat`, `make flat-cases`, `make
sim-gate-cases`,
`make sim-enable-mutant` (the workload on rtl/ and on sign-off's mutant 20,
which the macro enable checker must catch), `make scan-out` (the RTL through
both modes with the scan output checker, and its bad cases),
`make macro-paths` (the gate enables and register file paths of each
partition) and `make clock-gates` (each clock gate's sinks, spread and slew,
and the paths to the earliest and latest clock sinks of each partition).

Required tools: the machine's `signoff` command, which is the project's
sign-off and is not part of this repository; OpenROAD and KLayout with its
Python module for pictures and the GDS merge; Verilator; Python 3.11; and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
one runs. The ASAP7 platform is read where it is installed ($FLOW_HOME).

Build results go to build/, which is best made a link to a folder that
survives between sessions. Stages are stamped by the content of their inputs
and the period, so a stage reruns only when what it reads has changed.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, and the macro simulation models in rtl/models |
| tb/ | the top-level testbench, its reference model, the four-state and scan shift benches |
| doc/ | specification, interface, partitions, budgets, design review, integration notes, releases |
| constraints/ | one SDC per level, by clock and interface, with the mode from SIGNOFF_MODE and the period from CORE_CLK_PERIOD |
| flow/ | the layout stages of every level, the spare stage, make rules for CI, sign-off, hand-off and the spare and channel checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks: floorplan, utilization, spares, decoder channel, scan shift, SLVT, flat timing and clock, register file pads, hand-off SDC, the used and unused spare state, bus plan tables |
| signoff/ | sign-off configurations of both grades, their settings in common, the locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads, at 0.9375 ns and at 0.8333 ns |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |
| tests/cases/ | bad inputs that each own check must fail on, the planted faults of sign-off, and the mutants of the conflict count's and of CONFLICT_CONTROL's lines |
| tests/bench/ | the macro clock, macro enable and scan output checkers, which run with the testbench, and the scan output check's own short bench |
