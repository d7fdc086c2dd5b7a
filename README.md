# Alzey-IQC

Alzey-IQC corrects the transmit IQ image of two 5G uplink chains whose power
amplifier runs under envelope tracking. Each chain takes one complex sample a
core_clk cycle, sends the envelope modulator a 12-bit level ten cycles later and
sends the DAC the sample plus c(e) times its conjugate, where c(e) is a complex
polynomial of the envelope level. A shared least-squares estimator learns the
polynomial from feedback captured on each chain's observation path and loads it
into a shadow coefficient bank that swaps in between two samples. The block is
one flat level, `iqc`, in ASAP7 at 1.125 GHz, with six SRAM macros.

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

**Releases 1.0 and 1.1 are signed off.** Release 1.1 is commit
c2f64a7: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
it, in the project's folder, gave SIGNOFF PASS for `iqc` (1.0, unchanged) and
for `iqc_lag_eco` (1.1), with the lock check passing and every own check
passing on both databases (run 017). Release 1.0 is commit 629bbf6 (run 010).
1.0's sign-off did not run `test=lag_image`, which fails on 1.0: with the
image of an unconverged chain the magnitude-based lag search picks a wrong
lag inside the window (6 of 18 captures at seed 1, run 012). That miss stands
in 1.0. The releases are listed in `doc/release.rst`.

Release 1.1 changes the lag search to a complex correlation, as a functional
ECO on 1.0's final database (`eco/`, `make eco-final`, configuration
`signoff/iqc_lag_eco.toml`). What is closed and what is open:

- Closed: the patched RTL and bench pass all twelve runs, `test=lag_image`
  among them with four seeds (0 of 72 captures missed, run 014). The patched
  RTL's netlist is proved equal to it with unknowns free. `make` still
  rebuilds 1.0's database exactly (run 013, and the rebuilt check of run 017).
- Closed: the ECO's layout. The new cells are placed with every cell of 1.0
  locked and routed clean; the ECO added 15,441 cells and removed 9,221, and
  the ports, pins, outline and clock tree stay 1.0's but for the lag
  registers' own sinks (run 016, commit c2f64a7). Its views are in
  `views/iqc_lag_eco/`, with their hashes in the release notes.
- Open: `test=est_errors` fails on 1.1 at seeds 10, 44 and 69 of 100, where
  an image 1.5 times the direct term makes the lag search take a wrong lag,
  and on 1.0 and 1.1 at seed 100, where too few pairs fill the top bin. Both
  are weaknesses of the bench's stimulus and a gap in the specification,
  which bounds no image; the design meets it (run 018). Sign-off runs seed 1.
- Setup margin at SS fell from +70.2 ps in 1.0 to +14.8 ps in 1.1, on a
  correlator path that the ECO carried as changed (run 016).
- Mutants 4 and 105 survive and are argued, not proved (runs 007 and 015).
- Paths through the SRAMs rest on their typical-only timing views and are
  estimates. No chip top has read the views yet.
- The logic is 71,705 cells in 1.0 and 78,053 in 1.1 against the plan's
  50,000 (sign-off's `logic_cells`, without buffers and tie cells).

The release review's findings H1 to H10 and their outcomes are in
`doc/design_review.rst`; the full list of limits is in `doc/release.rst`.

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

Release 1.1 (`iqc_lag_eco`) against the same targets, where its figures
differ from 1.0's, from its sign-off and own checks (run 016, commit c2f64a7,
the working build; run 017 repeats them from a clean checkout):

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +14.8 ps (chain 0's correlator) | sign-off slack, run 016, c2f64a7 |
| Hold at SS, TT and FF in both modes | WNS at least 0 | +10.1 ps (FF, func and shift) | sign-off slack, run 016, c2f64a7 |
| Hold buffers | under 8 % of standard-cell area | 2.82 % (360.5 um2) | project's check, run 016, c2f64a7 |
| Clock insertion, skew | at most 350 ps, 80 ps | 245.7 ps, 29.4 ps (core_clk at SS); scan_clk skew 32.6 ps | project's check, run 016, c2f64a7 |
| SLVT share of cells | at most 28 % | 8.2 % | project's check, run 016, c2f64a7 |
| Die area | 28,000 to 29,150 um2 | 28,614 um2, 1.0's outline | sign-off goals and frozen, run 016, c2f64a7 |
| Static IR drop | at most 3 % | 2.10 % | sign-off ir, run 016, c2f64a7 |
| Power, workload at TT | none | 72.0 mW | sign-off power, run 016, c2f64a7 |
| ECO size | goals of the configuration | 15,441 cells added, 9,221 removed, 30 resized, 32,037 nets rerouted | sign-off goals, run 016, c2f64a7 |
| Mutants caught, all and control | at least 85 % and 70 % | 96.7 %, 95 % | sign-off mutants, run 016, c2f64a7 |
| Logic cells | about 50,000 | 78,053 | sign-off size, run 016, c2f64a7 |

![Cells of the ECO against release 1.0, run 016](doc/eco_layout.png)

*The ECO's final layout drawn by `make eco-picture` (run 016's database at
commit c2f64a7, drawn at ce875c2): cells of release 1.0 left in place in grey,
cells that the ECO added in red, and the places of removed cells in blue. The
six SRAMs are black. The lag registers of chain 0 lie around (144, 107) um in the
north-east and those of chain 1 around (44, 38) um in the south-west, over
and beside the old ones.*

The two figures for the modem top, from the final database of run 008
(commit 2d6c841), in full in `doc/integration.rst`. The port margins are
given without the credit for the clock path that a port register shares with
the reference register, as the top reads them, and come from the reports of
`make port-margins` with the script as changed after release 1.0:

| Figure | Result | Run, commit |
| --- | --- | --- |
| Smallest setup margin at a port, func at SS | 93.5 ps (`env1_level[9]`, credit 10.8 ps) | run 008's database |
| Smallest hold margin at a port, func at FF | 1.8 ps beyond the DAC's 30 ps hold (`dac1_i[10]`, credit 8.6 ps); the sign-off's slack, counted from the reference register's early arrival, is 22.6 ps | run 008's database |
| Hold margin beyond the 60 and 100 ps input minimums, FF | 93.0 ps (`dfe0_i`), 109.2 ps (`fb0_data`) | run 008's database |
| Smallest hold margin at a port, shift at FF | 13.6 ps (`fb0_data[8]`, 0 ps minimum); sign-off 13.5 ps | run 008's database |
| Hold buffers | 5,890 cells, 370.3 um2, 3.05 % of standard-cell area (budget 972.1 um2, 8 %) | run 008, 2d6c841 |
| Share of hold-buffer area on SRAM inputs, 60 ps and 100 ps minimums, scan shift | 19.6 %, 2.8 %, 3.0 %, 66.6 % | run 008, 2d6c841 |

`make integration-tables` makes these and the other tables of the
integration notes again from the database in `build/`.

The cell count lies above the plan at every polynomial order (run 001), so the
order that comes nearest, 2, is the design's.

## Building and testing

`make` rebuilds every result from the committed files: synthesis, equivalence,
the layout to GDS and the hand-off views. Each layout stage has its own target
(`make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds`),
and a stage is redone when the content of its inputs changes. After routing,
the routed wires are extracted as sign-off extracts them and hold is repaired
where routing took an endpoint below 10 ps. The build folder is `build/`.

The test command is `make check`. It runs what CI runs: the sign-off's lock,
design, bench, coverage and mutant checks for 1.0 and for the ECO's patched
sources, synthesis, the flow through placement,
equivalence of the placed netlist to the RTL, the sign-off's early check of the
placed design and the project's floorplan and scan check. CI calls it from
`.ci/run` after installing what is missing.

`make signoff` runs the whole sign-off and the project's own checks (scan shift
simulation, four-state simulation, clock insertion and skew, SRAM clock pins,
hold-buffer area, SLVT share, port margins, outline, and the timing-model
check) for release 1.0 (`signoff/iqc.toml`) and then for the lag-search ECO
(`signoff/iqc_lag_eco.toml`, `make eco-checks` on its database).
`make signoff SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. For the ECO, `make
eco-final` builds its database, GDS and views in `build/eco`, `make
eco-update-views` renews `views/iqc_lag_eco/`, `make eco-tables` writes its
integration tables into `doc/generated/iqc_lag_eco/`, and `make eco-picture`
draws `doc/eco_layout.png`. Every project check is seen
to fail on a damaged input through the `[[fault]]` entries of
`signoff/iqc.toml`, which the sign-off plants and runs.

## Hand-off views

`make views` writes the LEF abstract, the timing models (func at SS, TT and
FF, shift at SS and FF), the SDC per mode, the routed netlist, the SPEF per
corner and their SHA-256 into `build/views/`, each corner in a session of its
own. The LEF, SDC and Liberty files are committed in `views/` (`make
update-views` copies them), and the sign-off compares each with a fresh build.
`make check-model` times a small top with each model against the flat port
margins of the final database. What the top provides and receives is in
`doc/integration.rst`.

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
- `doc/release.rst`: the releases, with the notes and known limits of 1.1 and 1.0
- `runs/`: one record for each run that decided something
