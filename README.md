# Alzey-IQC

Alzey-IQC corrects the transmit IQ image of two 5G uplink chains whose power
amplifier runs under envelope tracking. Each chain takes one complex sample a
core_clk cycle, sends the envelope modulator a 12-bit level ten cycles later and
sends the DAC the sample plus c(e) times its conjugate, where c(e) is a complex
polynomial of the envelope level. A shared least-squares estimator learns the
polynomial from feedback captured on each chain's observation path and loads it
into a shadow coefficient bank that swaps in between two samples. The block is
one flat level, `iqc`, in ASAP7 at 1.125 GHz (releases 1.0 and 1.2) and at
1.2 GHz (release 2.3, configuration `iqc_1200`), with six SRAM macros.

![Floorplan of the routed block, run 008](doc/floorplan.png)

*The routed block of run 008 (commit 2d6c841), drawn for a floorplan review by
`make floorplan-picture`: standard cells shaded by unit, the six SRAM macros
outlined and named, pins marked and named by edge, and the M8 and M9 supply
straps drawn light. Chain 0's datapath runs along the north edge and chain 1's
along the south edge, each chain's three SRAMs stand in the half of the middle
band beside its own datapath, and the estimator with the AXI registers takes
the centre. `make readme-picture` draws the routed layers in
`doc/layout.png`.*

## Status

**Release 2.3, the 1.2 GHz grade (`iqc_1200`), is signed off.** It is
commit 1955b0b. `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of it, in the project's folder, gave SIGNOFF PASS for `iqc_1200`, `iqc`
(1.0) and `iqc_lag_eco` (1.2), with every own check passing on all three
databases and 1.0's and 1.2's files equal to their notes (run 034,
205 minutes). What is closed and what is open for the grade:

- Closed: the grade at its specified clocks. Sign-off's bench now runs
  fb_clk at 600 MHz, exactly two core periods, with a valid sample in every
  slot (the grade's own bench patch), the constraints and views time fb_clk
  at 1666.67 ps, and every one of sign-off's checks passes on the working
  build: the bench (17 of 17), coverage (98.16 % lines, 98.11 % branches),
  mutants (96.7 %, control 90 %), gate-level simulation (24 of 24), setup
  (+21.3 ps at SS), hold (+10.7 ps at FF), clocks, electrical, SDC,
  exceptions, crossings, equivalence, DRC, LVS, power (68.6 mW), IR drop
  (2.20 %), the die goal (29,509 um2), the rebuilt views and 15 of 15
  faults (run 033). Every own check passes: scan shift of sixteen chains of
  929 and 930 flops, clock insertion and skew with the SRAM clock pins
  (core_clk 246.8 ps and 21.9 ps at SS), hold buffers 2.62 %, SLVT 3.2 %,
  outline, at least 25 ps of hold at FF on every DAC and envelope output
  without the credit, and the timing models within 1.0 ps.
- Closed: pairing at every phase. The grade's RTL patch lets the pairing
  unit take a word in the grant cycle of the waiting pair, where 2.2 paired
  every fourth sample at about half of the receiver's phases. The bench's
  case `pair_phase` steps the receiver over 32 phases and two slightly fast
  steps and makes 201 pairs at every fixed phase; without the patch 32 of
  64 captures make 101 (run 033).
- Closed: the FIFO is full at its 64 words again, as in 1.2. The overflow
  steps flood at 0.9 core periods and must offer 56 words above the drain
  before OVERFLOW; within the specified rates the FIFO holds at most 5
  words (`make grade-fifo-fill`, run 033). `make grade-fb600` is retired.
- Tried and dropped: regions that kept each lag search beside its reference
  ring and FIFO lengthened the wires by 1 to 3 % and made the lag search's
  own paths worse at placement (run 033).
- Open: 1.2's limits of function stand for the grade, and mutants 4, 95 and
  105 survive and are argued (runs 007 and 015). Two takes in consecutive
  cycles occur only with a receiver off its rate, where the bench checks
  the pair count and the estimator's updates, not each pair's samples
  (review G15). The power figure is taken on `workload+pair_phase`, the
  first bench run, and the workload alone was not measured.

Release 2.2 (commit 1db4c5a, run 032) signed off the grade with its FIFO full
at 32 words against a bench that ran the feedback at 640 MHz with 15 valid
slots in 16. 2.3 supersedes it, and 2.2 stays buildable from its commit.

**Releases 1.0, 1.1 and 1.2 are signed off**, and runs 025, 032 and 034 signed off 1.0
and 1.2 again beside the grade. Release 1.2 is commit a693607: `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of it, in the project's
folder, gave SIGNOFF PASS for `iqc` (1.0,
unchanged) and for `iqc_lag_eco` (1.2), with the lock check passing and every
own check passing on both databases (run 021). It supersedes release 1.1
(commit c2f64a7, run 017), which stays buildable from its commit. Release 1.0
is commit 629bbf6 (run 010). 1.0's sign-off did not run `test=lag_image`,
which fails on 1.0: with the image of an unconverged chain the
magnitude-based lag search picks a wrong lag inside the window (6 of 18
captures at seed 1, run 012). That miss stands in 1.0. The releases are
listed in `doc/release.rst`.

Releases 1.1 and 1.2 change the lag search to a complex correlation, as a
functional ECO on 1.0's final database (`eco/`, `make eco-final`,
configuration `signoff/iqc_lag_eco.toml`). 1.2 builds that ECO again, confined
to the three units whose RTL the patch changes. What is closed and what is
open:

- Closed: the patched RTL and bench pass all twelve runs of the ECO's bench,
  `test=lag_image` among them (0 of 72 captures missed, run 012), and
  `test=est_errors` at seeds 1 to 100 on captures that the bench aligns
  (run 019), with seeds 10, 44, 69 and 100 among the bench's runs. `make`
  still rebuilds 1.0's database exactly (runs 013 and 021).
- Closed: sign-off's frozen check with `logic` and `placement` passes on
  the ECO outside `u_chain0.u_pair.u_lag`, `u_chain1.u_pair.u_lag` and
  `u_est.u_solve` (run 020). That check accepts an added buffer as no
  change, and the hold repair after routing put three cells on endpoints
  outside the units (`hold10806` and `hold10807` on address inputs of chain
  0's snapshot RAM, `hold10875` on a scan wire in chain 0's binning unit;
  runs 020 and 022). Apart from these three nets, the logic and placement
  outside the units are 1.0's. The ECO's netlist is proved equal to the
  patched RTL before the layout starts, and its size lies inside goals
  derived before the run (12,136 cells added, 6,685 removed, 4 resized, none
  moved, 25,523 nets rerouted; run 020). The goals on cells resized and
  moved are the whole set that repair may touch, and every goal was derived
  again with each trial's patch (release notes, Known limits of 1.2).
- Closed: every DAC and envelope output keeps at least 10 ps of hold at FF
  as the top reads it (16.0 ps, run 020); scan chains hold 792 to 975 flops.
- Open: at SS, 1,231 of 9,141 endpoints outside the changed units lose more
  than 5 ps of setup against 1.0 (up to 172.8 ps on a path from the solver),
  though the worst outside them stays at +76.3 ps (run 020). Most start at
  control registers such as `capture_reset`, whose fan-out trees the new lag
  cells also load.
- Open: when the feedback is mostly image (above 1 times the direct term),
  the lag search can take a wrong lag, and bins are then measured from
  unrelated pairs. An update built from three or more such bins would be
  loaded (runs 018 and 019). `test=est_errors` passes at seeds 1 to 100 only
  because its cases now align the capture before the search. On release
  1.1's bench, at 1.5 times the direct term, 3 of 100 seeds measured one or
  two such bins and the update stopped with code 2, and the search misses 5,
  40 and 417 windows in 5,000 at 1.25, 1.5 and 2 times (run 018). The
  modelled image of an unconverged chain, -29 to -32 dBc, lies far below.
- Mutants 4 and 105 survive and are argued, not proved (runs 007 and 015).
- Paths through the SRAMs rest on their typical-only timing views and are
  estimates. No chip top has read the views yet.
- The logic is 71,705 cells in 1.0 and 76,927 in 1.2 against the plan's
  50,000 (sign-off's `logic_cells`, without buffers and tie cells; runs 008
  and 020).

The review findings (H1 to H10 of 1.0, E1 to E9 of 1.1, F1 to F5 of 1.2,
G1 to G18 of the 1.2 GHz grade, B1 and B2 of its bench patch) and their outcomes are in
`doc/design_review.rst`; the full list of limits
is in `doc/release.rst`.

## Targets and results

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput, samples a chain a core cycle | 1.0 | 1.000 | sign-off bench, test=workload, run 008, 2d6c841 |
| Sample in to envelope out | at most 10 cycles | 10 | same |
| Sample in to corrected sample out | at most 22 cycles | 21 | same |
| Setup at SS, 0.63 V, 100 C, 5 % OCV, 25 ps uncertainty | WNS at least 0 | +70.2 ps | sign-off slack, run 008, 2d6c841 |
| Hold at SS, TT and FF in both modes | WNS at least 0 | +11.0 ps (FF, func and shift, the same scan wire between two estimator registers); +11.2 ps on an SRAM address, an estimate | sign-off slack (`hold_slack_func_FF_ns`, `hold_slack_shift_FF_ns`), run 008, 2d6c841 |
| Hold buffers | under 8 % of standard-cell area | 3.05 % (370.3 um2) | project's check, run 008, 2d6c841 |
| Clock insertion per clock | at most 350 ps | 245.0 ps (core_clk at SS) | project's check, run 008, 2d6c841 |
| Clock skew per clock, scan_clk across the three trees | at most 80 ps | 28.4 ps (core_clk at SS), 32.8 ps (scan_clk at SS) | project's check, run 008, 2d6c841 |
| SLVT share of cells | at most 28 % | 2.0 % | project's check, run 008, 2d6c841 |
| Die area, held at RTL freeze | 28,000 to 29,150 um2 | 28,614 um2 (199.21 x 143.64 um) | sign-off goals, run 008, 2d6c841 |
| Outline and starting utilization | about 1.4:1, 54 % | 1.399, 53.9 % | project's check, run 008, 2d6c841 |
| Signal layers, grid layers | M1 to M7, M8 and M9 | no signal above M7, grid to M9 | sign-off routing, run 008, 2d6c841 |
| Static IR drop per rail | at most 3 % | 2.10 % VDD, 2.03 % VSS | sign-off ir, run 008, 2d6c841 |
| Power, workload at TT | none | 70.7 mW | sign-off power, run 008, 2d6c841 |
| Router and DRC markers | none | 0 and 0 | sign-off routing and drc, run 008, 2d6c841 |
| Coverage, lines and branches | at least 90 % | 98.0 %, 98.0 % | sign-off coverage, run 008, 2d6c841 |
| Mutants caught, all and control | at least 85 % and 70 % | 96.7 %, 90 % | sign-off mutants, run 010, 629bbf6 |
| Logic cells | about 50,000 | 71,705 synthesized cells without buffers and ties (71,867 in all; 81,257 standard cells in the layout, with clock, hold and port buffers) | sign-off size (`logic_cells`, `synth_cells`, `placed_cells`), run 008, 2d6c841 |

Release 1.2 (`iqc_lag_eco`) against the same targets, where its figures
differ from 1.0's, from its whole sign-off and own checks on the working build
(run 020, commit 16c8f68; the release run 021 repeats them from a clean
checkout):

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +28.2 ps (chain 0's lag search) | sign-off slack, run 020, 16c8f68 |
| Hold at SS, TT and FF in both modes | WNS at least 0 | +10.0 ps (FF, func and shift) | sign-off slack, run 020, 16c8f68 |
| Hold buffers | under 8 % of standard-cell area | 2.84 % (360.2 um2) | project's check, run 020, 16c8f68 |
| Clock insertion, skew | at most 350 ps, 80 ps | 246.3 ps, 29.4 ps (core_clk at SS); scan_clk skew 32.8 ps | project's check, run 020, 16c8f68 |
| SLVT share of cells | at most 28 % | 2.1 % | project's check, run 020, 16c8f68 |
| Die area | 28,000 to 29,150 um2 | 28,614 um2, 1.0's outline | sign-off goals and frozen, run 020, 16c8f68 |
| Static IR drop per rail | at most 3 % | 2.10 % VDD, 2.02 % VSS | sign-off ir, run 020, 16c8f68 |
| Power, workload at TT | none | 70.8 mW | sign-off power, run 020, 16c8f68 |
| ECO size | goals derived before the run | 12,136 cells added, 6,685 removed, 4 resized, 0 moved, 25,523 nets rerouted | sign-off goals, run 020, 16c8f68 |
| Coverage, lines and branches | at least 90 % | 98.2 %, 98.1 % | sign-off coverage, run 020, 16c8f68 |
| Mutants caught, all and control | at least 85 % and 70 % | 96.7 %, 95 % | sign-off mutants, run 020, 16c8f68 |
| Logic cells | about 50,000 | 76,927 | sign-off size, run 020, 16c8f68 |

![Cells of the ECO against release 1.0, run 020](doc/eco_layout.png)

*The ECO's final layout drawn by `make eco-picture` (run 020's database,
drawn at d2451f9 and committed in 16c8f68): cells of release 1.0 left in place
in grey, cells that the ECO added in red, and the places of removed cells in
blue. The six SRAMs are black. The change lies in the lag searches of chain 0
(north-east) and chain 1 (south-west) and in the solver in the centre.*

The figures for the modem top, from the released ECO's final database
(run 020, commit 16c8f68), in full in `doc/generated/iqc_lag_eco/` (`make
eco-tables`) and `doc/integration.rst`. The port margins are given without the
credit for the clock path that a port register shares with the reference
register, as the top reads them:

| Figure | Result | Run, commit |
| --- | --- | --- |
| Smallest setup margin at a port, func at SS | 92.9 ps (`env1_level`, credit 10.9 ps) | project's check, run 020, 16c8f68 |
| Smallest hold margin at a port, func at FF | 16.0 ps beyond the DAC's 30 ps hold (`dac0_q`, credit 16.1 ps) | project's check, run 020, 16c8f68 |
| Hold margin beyond the 60 and 100 ps input minimums, FF | 93.0 ps (`dfe0_i`), 110.4 ps (`fb0_data`) | project's check, run 020, 16c8f68 |
| Smallest hold margin at a port, shift at FF | 14.7 ps (`fb0_data`, 0 ps minimum) | project's check, run 020, 16c8f68 |
| Hold buffers | 5,720 cells, 360.2 um2, 2.84 % of standard-cell area (budget 1,013.5 um2, 8 %) | project's check, run 020, 16c8f68 |

Release 2.3, the 1.2 GHz grade (`iqc_1200`), against its own targets, from
its whole sign-off and own checks on the working build (run 033, layout of
commit b6741c1 with the views of 641795f) and from the runs named in each
row:

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput, samples a chain a core cycle | 1.0 | 1.000 at 833.33 ps, feedback at 600 MHz with every slot valid | sign-off bench, test=workload, run 033, 641795f |
| Sample in to envelope out, to corrected sample out | at most 10 and 22 cycles | 10 and 21 | same |
| Pairing at every receiver phase, PAIR_SPACING 2 | full rate | 201 pairs in each of 64 captures over 32 phases | sign-off bench, test=pair_phase, run 033, 641795f |
| Setup at SS, 833.33 ps | WNS at least 0 | +21.3 ps (chain 0's lag search) | sign-off slack, run 033, 641795f |
| Hold at SS, TT and FF in both modes | WNS at least 0 | +10.7 ps (FF, shift), +13.4 ps (FF, func) | sign-off slack, run 033, 641795f |
| Hold buffers | under 8 % of standard-cell area | 2.62 % (328.8 um2) | project's check, run 033, 641795f |
| Clock insertion, skew, with the SRAM clock pins | at most 350 ps, 80 ps | 246.8 ps, 21.9 ps (core_clk at SS); scan_clk skew 27.5 ps across the three trees | project's check, run 033, 641795f |
| SLVT share of cells | at most 28 % | 3.2 % | project's check, run 033, 641795f |
| Die area | 28,000 to 31,770 um2 | 29,509 um2 (202.39 x 145.80 um) | sign-off goals, run 033, 641795f |
| Outline and starting utilization | about 1.4:1, 54 % | 1.400, 54.0 % | project's check, run 033, 641795f |
| Scan chains | sixteen, balanced | 929 to 930 flops, 2 lockup latches | flow record, run 033, 641795f |
| Static IR drop | at most 3 % | 2.20 % | sign-off ir, run 033, 641795f |
| Power, sign-off's workload at TT | none | 68.6 mW on workload+pair_phase | sign-off power, run 033, 641795f |
| Router and DRC markers | none | 0 and 0 | sign-off routing and drc, run 033, 641795f |
| Coverage, lines and branches | at least 90 % | 98.16 %, 98.11 % | sign-off coverage, run 033, 641795f |
| Mutants caught, all and control | at least 85 % and 70 % | 96.7 %, 90 % | sign-off mutants, run 033, 641795f |
| Timing models against the database | within 5 ps | within 1.0 ps at every mode and corner | project's check, run 033, 641795f |
| Feedback FIFO fill within the specified rates | none | at most 5 words; the flood fills 64 and drops | `make grade-fifo-fill`, run 033, 6281bfe |
| Synchronizer MTBF at SS | none | 2.0e11 years (worst write pointer), 6.5e10 years (block) | `make mtbf` on run 033's database |
| Logic cells | about 50,000 | 76,414 | sign-off size, run 033, 641795f |

![Floorplan of the 1.2 GHz grade, run 033](doc/iqc_1200_floorplan.png)

*The grade's routed block of run 033, drawn by `make grade-picture` at
641795f: the floorplan of release 1.0 derived again for the grade's netlist
and outline, with the same bands, macro groups and pin edges.*

The grade's figures for the modem top (run 033, commit 641795f; in full in
`doc/generated/iqc_1200/` and `doc/integration.rst`), without the clock path
credit:

| Figure | Result | Run, commit |
| --- | --- | --- |
| Smallest setup margin at a port, func at SS | 61 ps (`env0_level`) | project's check, run 033, 641795f |
| Smallest DAC or envelope hold margin, func at FF | 25 ps beyond the DAC's 30 ps hold (`dac1_i`) | project's check, run 033, 641795f |
| Hold margin beyond the 60 and 100 ps input minimums, FF | 79 ps (`dfe0_i`), 127 ps (`fb0_data`) | project's check, run 033, 641795f |
| Smallest hold margin at a port, shift at FF | 14 ps (`scan_in`, 0 ps minimum) | project's check, run 033, 641795f |
| Hold buffers | 5,233 cells, 328.8 um2, 2.62 % of standard-cell area (budget 1,003.0 um2, 8 %) | project's check, run 033, 641795f |

`make integration-tables` makes the tables of the integration notes again
from 1.0's database in `build/`, and `make eco-tables` from the ECO's. `make grade-tables` makes the grade's.

The cell count lies above the plan at every polynomial order (run 001), so the
order that comes nearest, 2, is the design's.

## Building and testing

`make` rebuilds every result from the committed files: for release 1.0
synthesis, equivalence, the layout to GDS and the hand-off views, then the
lag-search ECO on 1.0's database (`make eco-final`, `build/eco`) and the
1.2 GHz grade (`make grade-final`, `build/iqc_1200`). Each layout stage has its own target
(`make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds`),
and a stage is redone when the content of its inputs changes. After routing,
the routed wires are extracted as sign-off extracts them and hold is repaired
where routing took an endpoint below 10 ps. The build folder is `build/`.

The test command is `make check`. It runs what CI runs: the sign-off's lock,
design, bench, coverage and mutant checks for 1.0 and for the ECO's patched
sources, synthesis, the flow through placement,
equivalence of the placed netlist to the RTL, the sign-off's early check of the
placed design and the project's floorplan and scan check, and for the 1.2 GHz
grade its lock, design and bench checks, its synthesis and placement, both
equivalence proofs, the early check, the floorplan check and its FIFO fill
check (`make grade-fifo-fill`). CI calls it from
`.ci/run` after installing what is missing.

`make signoff` runs the whole sign-off and the project's own checks (scan shift
simulation, four-state simulation, clock insertion and skew, SRAM clock pins,
hold-buffer area, SLVT share, port margins, outline, and the timing-model
check) for release 1.0 (`signoff/iqc.toml`), for the lag-search ECO
(`signoff/iqc_lag_eco.toml`, `make eco-checks` on its database) and for the
1.2 GHz grade (`signoff/iqc_1200.toml`, `make grade-checks`), whose layouts
are built beside 1.0's sign-off.
`make signoff SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. For the ECO, `make
eco-final` builds its database, GDS and views in `build/eco`, `make
eco-update-views` renews `views/iqc_lag_eco/`, `make eco-tables` writes its
integration tables into `doc/generated/iqc_lag_eco/`, `make eco-slack`
compares every endpoint's slack with 1.0's, `make eco-except` writes the
ECO's frozen exceptions by rule, and `make eco-picture` draws
`doc/eco_layout.png`. For the grade, `make grade-place` runs its flow
through placement, `make grade-update-views` renews `views/iqc_1200/`, `make
grade-tables` writes `doc/generated/iqc_1200/`, `make grade-picture` draws
`doc/iqc_1200_floorplan.png`, `make grade-fifo-fill` measures the feedback
FIFO's fill in the grade's bench runs that drive it, and `make
grade-do-TARGET` runs any target of the flow or of the checks in its folder.
`make mtbf` writes the synchronizers' MTBF for the grade and 1.0 into
`doc/generated/mtbf.rst`. Every project check is seen
to fail on a damaged input through the `[[fault]]` entries of
`signoff/iqc.toml` and `signoff/iqc_1200.toml`, which the sign-off plants and
runs.

## Hand-off views

`make views` writes the LEF abstract, the timing models (func at SS, TT and
FF, shift at SS and FF), the SDC per mode, the routed netlist, the SPEF per
corner and their SHA-256 into `build/views/`, each corner in a session of its
own. The LEF, SDC and Liberty files are committed in `views/` (`make
update-views` copies them), and the sign-off compares each with a fresh build.
`make check-model` times a small top with each model against the flat port
margins of the final database. The ECO's views are in `views/iqc_lag_eco/`
and the 1.2 GHz grade's in `views/iqc_1200/`, whose reset and scan port arcs
take the clock slew of their own registers (`MODEL_BOUND_SLEW=endpoint`). What the top provides and
receives is in `doc/integration.rst`.

## Tools

The sign-off is the installed `signoff` command, configured in
`signoff/iqc.toml` with the specification's limits in `signoff/iqc.limits.toml`.
Only its SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and equivalence checking run on the tools that `tools/README.rst`
lists with their versions; `tools/tools.mk` holds their commands.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, resets and every case where requests meet
- `doc/capture.rst` and `doc/estimator.rst`: the exact capture and estimator rules
- `doc/design_review.rst`: the plan's review findings and the tests that cover them
- `doc/integration.rst`: what the modem top provides and receives, with the
  port margins and hold-buffer figures
- `doc/release.rst`: the releases, with the notes and known limits of 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0
- `runs/`: one record for each run that decided something
