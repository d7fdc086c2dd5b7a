# Alzey-IQC

Alzey-IQC corrects the transmit IQ image of two 5G uplink chains whose power
amplifier runs under envelope tracking. Each chain takes one complex sample a
core_clk cycle, sends the envelope modulator a 12-bit level ten cycles later and
sends the DAC the sample plus c(e) times its conjugate, where c(e) is a complex
polynomial of the envelope level. A shared least-squares estimator learns the
polynomial from feedback captured on each chain's observation path and loads it
into a shadow coefficient bank that swaps in between two samples. The cell
count lies above the plan at every polynomial order (run 001), so the order
that comes nearest, 2, is the design's.

The block is one flat level, `iqc`, in ASAP7 with six SRAM macros. It is
built at 1.125 GHz (release 1.0, and release 1.2, a functional ECO of the lag
search on 1.0's routed database) and at 1.2 GHz (release 2.3, configuration
`iqc_1200`).

![Floorplan of the 1.2 GHz grade, run 044](doc/iqc_1200_floorplan.png)

*The grade's routed block of run 044, drawn by `make grade-picture` at
2ca9a43. Chain 0's datapath runs along the north edge and chain 1's along the
south edge, each chain's three SRAMs stand in the half of the middle band
beside its own datapath, and the estimator with the AXI registers takes the
centre. It is release 1.0's floorplan, derived again for the grade's netlist
and outline.*

## Releases

Release 2.5 is signed off (run 046), in four configurations: `iqc` and
`iqc_1200` as new layouts with the capture restart after a feedback reset
(Specification, Resets), and the lag-search and lag-fit ECOs carried into
them. A capture that meets the FIFO's clear in its first five cycles starts
again once the FIFO has been cleared, and `make fb-start` holds a START
accepted after `fb_rst_n` falls to the model's result in every
configuration. Releases 1.0, 1.2 and 2.3 were signed off by their own release
runs and keep the reset faults of run 040. Each release stays buildable from
its commit. A release is signed off when `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of its commit gives SIGNOFF PASS for every
configuration and every own check passes. The notes, hashes and known limits
of each release are in the [release notes](doc/release.rst).

The working build is release 2.5 (commit acba193). `iqc` and `iqc_1200` are
new layouts from the RTL of commit ca18ba3, and the two ECOs are carried into
them with the ECO patch of commit d693089, which times the outputs again
against the register that the patched tree puts nearest the mean clock
arrival. On the working build run 044 gave SIGNOFF PASS for `iqc`,
`iqc_lag_eco` and `iqc_1200`, and run 045 for `iqc_1200_fit_eco`; the
release run rebuilt every file of the four configurations equal to those.

| Release | Commit | Release run | Verdict | Open |
| --- | --- | --- | --- | --- |
| 1.0, `iqc` at 1.125 GHz | 629bbf6 | 010 | SIGNOFF PASS | `test=lag_image` fails, since the lag search picks a wrong lag under the image of an unconverged chain, and was not run at sign-off; a reset pulse that one clock samples and another misses can lose an OKAY access's event, hang the estimator or load wrong coefficients (run 040) |
| 1.1, lag-search ECO on 1.0 | c2f64a7 | 017 | SIGNOFF PASS, superseded by 1.2 | `test=est_errors` fails at seeds 10, 44, 69 and 100 |
| 1.2, `iqc_lag_eco` | a693607 | 021 | SIGNOFF PASS | the lag search can take a wrong lag when the feedback is mostly image, 1,231 endpoints outside the changed units lose setup against 1.0, and the short reset pulses of 1.0 |
| 2.0, `iqc_1200` at 1.2 GHz | 3f050a8 | 025 | SIGNOFF FAIL for `iqc_1200`, not signed off | the bench's overflow step at 833.33 ps, with coverage, mutants and gate-level simulation behind it, and `fb_rst_n`'s timing model 5.0 ps off |
| 2.1 | 0204b32 | 028 | SIGNOFF FAIL for `iqc_1200`, not signed off | the same four sign-off items as 2.0 |
| 2.2 | 1db4c5a | 032 | SIGNOFF PASS, superseded by 2.3 | FIFO full at 32 words, and sign-off's bench runs the feedback at 640 MHz with 15 valid slots in 16 |
| 2.3 | 1955b0b | 034 | SIGNOFF PASS, superseded by 2.4 | its documents landed after the release commit; its bench, power figure and own checks were corrected after the release without a layout change (J3 to J8, K1 to K6, run 036), the lag search can still take a wrong lag when the image is comparable to the direct term (F1), and the short reset pulses of 1.0 |
| 2.4, the lag-fit ECO `iqc_1200_fit_eco` and the reset mend in all four configurations | 4a46cca | 043 | SIGNOFF PASS for `iqc`, `iqc_lag_eco`, `iqc_1200` and `iqc_1200_fit_eco`, every own check passing; the four databases equal to run 041's working build; superseded by 2.5 | the lag search can still take a wrong lag beyond -4 to +4 on slowly varying references, narrow-band references are often refused, and a capture that starts just after a feedback reset is aborted instead of waiting for the clear (release notes, Known limits of 2.4) |
| 2.5, the capture restart after a feedback reset in all four configurations | acba193 | 046 | SIGNOFF PASS for `iqc`, `iqc_lag_eco`, `iqc_1200` and `iqc_1200_fit_eco`, every own check passing; the four databases equal to the working build of runs 044 and 045 | the lag search can still take a wrong lag beyond -4 to +4 on slowly varying references, narrow-band references are often refused, and a capture that started in the two core cycles before a feedback reset can start again instead of ending with code 2 (release notes, Known limits of 2.5) |

Releases 2.0 to 2.3 keep 1.2's limits of function. Paths through the SRAMs rest
on their typical-only timing views and are estimates, and no chip top has
read the views yet.

## Targets and results

Each figure of `iqc`, `iqc_lag_eco` and `iqc_1200` comes from run 044, the
sign-off of the working build's layouts, built from the RTL of ca18ba3 with
the flow of 0716feb, and each of `iqc_1200_fit_eco` from run 045, with the
flow of d693089, unless its cell names another run. Release run 046 rebuilt
the same files and gave the same sign-off figures, all but the RTL
simulation's time. The figures of the releases are in the [release
notes](doc/release.rst). The limits are the specification's, locked in
`signoff/*.limits.toml`.

| Target | Limit | Measured by | `iqc` | `iqc_lag_eco` | `iqc_1200` | `iqc_1200_fit_eco` |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | `signoff run` | SIGNOFF PASS, 30 items | SIGNOFF PASS, 31 | SIGNOFF PASS, 30 | SIGNOFF PASS, 31 items, faults 29 of 29 |
| Throughput, samples a chain a core cycle | 1.0 | sign-off bench, test=workload | 1.000 | 1.000 | 1.000 at 833.33 ps, feedback at 600 MHz with every slot valid | 1.000 |
| Sample in to envelope out, to corrected sample out | at most 10 and 22 cycles | sign-off bench | 10 and 21 | 10 and 21 | 10 and 21 | 10 and 21 |
| Setup at SS, 0.63 V, 100 C, 5 % OCV, 25 ps uncertainty | WNS at least 0 | sign-off slack | +50.9 ps | +14.8 ps (chain 1's lag search) | +42.5 ps at 833.33 ps | +13.6 ps (chain 1's lag search) |
| Hold at SS, TT and FF in both modes | WNS at least 0 | sign-off slack (`hold_slack_func_FF_ns`, `hold_slack_shift_FF_ns`) | +10.5 ps (FF) | +10.2 ps (FF) | +5.0 ps (shift at FF; func +11.0 ps) | +9.8 ps (shift at FF) |
| Hold buffers | under 8 % of standard-cell area | project's check | 2.83 % (343.4 um2) | 2.68 % (337.7 um2) | 2.65 % (333.9 um2) | 2.24 % (351.4 um2) |
| Clock insertion and skew per clock | at most 350 ps and 80 ps | project's check | 233.9 ps, 23.0 ps (core_clk at SS), scan_clk skew 23.0 ps | 236.9 ps, 27.6 ps, scan_clk 27.6 ps | 270.4 ps, 12.3 ps, scan_clk 34.9 ps | 293.3 ps, 34.3 ps, scan_clk 56.1 ps |
| SLVT share of cells | at most 28 % | project's check | 0.6 % | 2.2 % | 1.5 % | 5.5 % |
| Die area | 28,000 to 29,150 um2, held at RTL freeze (grade: 28,000 to 31,770) | sign-off goals (ECOs: and frozen) | 28,614 um2 (199.21 x 143.64 um) | `iqc`'s outline | 29,501 um2 (202.34 x 145.80 um) | `iqc_1200`'s outline |
| Outline and starting utilization | about 1.4:1, 54 % | project's check | 1.399, 54.0 % | as `iqc` | 1.400, 54.0 % | as `iqc_1200` |
| Signal layers, grid layers | M1 to M7, M8 and M9 | sign-off routing | no signal above M7, grid to M9 | as `iqc` | as `iqc` | as `iqc` |
| Scan chains | sixteen, balanced | scan shift check | 931 to 932 flops | 761 to 976 flops | 930 to 931 flops | 930 to 1,279 flops |
| Static IR drop per rail | at most 3 % | sign-off ir | 2.08 % VDD, 2.03 % VSS | 2.08 %, 2.01 % | 2.21 %, 2.16 % | 2.21 %, 2.16 % |
| Power, sign-off's workload at TT | none | sign-off power | 70.8 mW | 71.1 mW | 75.2 mW on test=workload alone | 85.5 mW |
| Router and DRC markers | none | sign-off routing and drc | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | at least 90 % | sign-off coverage | 98.0 %, 98.0 % | 98.2 %, 98.1 % | 98.2 %, 98.0 % | 98.2 %, 98.1 % |
| Mutants caught, all and control | at least 85 % and 70 % | sign-off mutants | 96.7 %, 90 % | 96.7 %, 90 % | 96.7 %, 90 % | 96.7 %, 95 % |
| Reset pulses that one clock samples | taken by every domain or by none | `make reset-pulses` | passes | passes | passes | passes |
| START accepted after `fb_rst_n` falls | the capture waits for the FIFO's clear and runs | `make fb-start` | passes, 21 of 21 starts | passes, 21 of 21 | passes, 21 of 21 at half core_clk and with `+slot_gaps` | passes, 21 of 21 at half core_clk and with `+slot_gaps` |
| Timing models against the database | within 5 ps | project's check | within 1.1 ps in func, 3.9 ps in shift (`test_mode` setup at FF) | within 1.0 ps in func, 4.1 ps in shift (`test_mode`) | within 1.1 ps | within 1.1 ps |
| ECO size | goals derived before the run | sign-off goals | - | 11,957 cells added, 6,698 removed, 66 resized, 25 moved, 25,705 nets rerouted | - | 31,623 cells added, 13,082 removed, 336 resized, 211 moved, 52,768 nets rerouted |
| Feedback FIFO fill within the specified rates | none | `make grade-fifo-fill` | - | - | at most 5 words, and the flood fills 64 and drops (run 033, 6281bfe) | - |
| Synchronizer MTBF at SS | none | `make mtbf` | - | - | 6.8e10 years (worst write pointer), 3.3e10 years (block), averaged over the phase; 3.0e8 and 1.4e8 years at the worst fixed phase (run 033, synchronizers unchanged since) | - |
| Logic cells | about 50,000 | sign-off size (`logic_cells`, `synth_cells`, `placed_cells`) | 71,675 (71,862 synthesized, 80,827 placed) | 76,435 | 76,265 | 92,766 |

The figures for the modem top come from the final databases, in full in
`doc/generated/` and the [integration notes](doc/integration.rst). The port
margins are given without the credit for the clock path that a port register
shares with the reference register, as the top reads them:

| Figure | `iqc` | `iqc_lag_eco` | `iqc_1200` | `iqc_1200_fit_eco` |
| --- | --- | --- | --- | --- |
| Smallest setup margin at a port, func at SS | 68.0 ps (`env1_level`) | 66.8 ps (`env1_level`) | 42.8 ps (`env0_valid`) | 27.4 ps (`env1_level`) |
| Smallest DAC or envelope hold margin, func at FF, beyond the DAC's 30 ps hold | 25.8 ps (`dac1_i`) | 24.9 ps (`dac1_i`) | 13.1 ps (`dac0_i`) | 19.6 ps (`dac1_q`); `dac0_i[11]` 20.9 ps with its delay cell |
| Hold margin beyond the 60 and 100 ps input minimums, FF | 75.7 ps (`dfe0_q`), 119.6 ps (`fb0_data`) | 78.1 ps, 119.0 ps | 72.7 ps, 97.1 ps | 73.1 ps, 99.4 ps |
| Smallest hold margin at a port, shift at FF, 0 ps minimum | 11.7 ps (`fb0_data`) | 13.2 ps (`fb0_data`) | 5.1 ps (`fb0_data`) | 9.8 ps (`dfe1_q`) |
| Tolerated skew of axi_clk against core_clk, late and early | 24.9 and 18.7 ps | 23.8 and 18.0 ps | 23.3 and 17.9 ps | 25.9 and 10.5 ps |

## Building and testing

`make` rebuilds every result from the committed files: for `iqc`
synthesis, equivalence, the layout to GDS and the hand-off views, then the
lag-search ECO on its database (`make eco-final`, `build/eco`), the 1.2 GHz
grade (`make grade-final`, `build/iqc_1200`) and the lag-fit ECO on the
grade's database (`make fit-eco-final`, `build/iqc_1200_fit_eco`). Each
layout stage has its own target
(`make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds`),
and a stage is redone when the content of its inputs changes. After routing,
the routed wires are extracted as sign-off extracts them and hold is repaired
where routing took an endpoint below 10 ps. The build folder is `build/`.

The test command is `make check`. It runs what CI runs: the sign-off's lock,
design, bench, coverage and mutant checks for all four configurations' sources
(`iqc`'s, the lag-search ECO's, the 1.2 GHz grade's and the lag-fit ECO's),
the reset-pulse cases and the capture-start case on each of them (`make
reset-pulses`, `make fb-start`), synthesis and the
flow through placement for `iqc` and the grade, equivalence of each placed
netlist to the RTL, the sign-off's early check of each placed design, the
project's floorplan and scan check, and the grade's FIFO fill check (`make
grade-fifo-fill`). CI calls it from `.ci/run` after installing what is
missing.

`make signoff` runs the whole sign-off and the project's own checks (scan
shift simulation, four-state simulation, clock insertion and skew, SRAM clock
pins, hold-buffer area, SLVT share, port margins, outline, the timing-model
check, the reset-pulse cases and the capture-start case) for `iqc`, for the
lag-search ECO (`make eco-checks` on its database), for the grade (`make
grade-checks`) and for the lag-fit ECO (`make fit-eco-checks`), whose layouts
are built beside `iqc`'s sign-off. `SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Every project check is
seen to fail on a damaged input through the `[[fault]]` entries of
`signoff/iqc.toml` and `signoff/iqc_1200.toml`, which the sign-off plants and
runs. Other targets:

| Target | Result |
| --- | --- |
| `make grade-place` | the grade's flow through placement |
| `make eco-update-views`, `make grade-update-views` | `views/iqc_lag_eco/` and `views/iqc_1200/` renewed |
| `make integration-tables`, `make eco-tables`, `make grade-tables` | the integration tables of `iqc`, the lag-search ECO and the grade in `doc/generated/` |
| `make eco-slack`, `make eco-except` | every endpoint's slack in the ECO against `iqc`'s, and the ECO's frozen exceptions by rule |
| `make grade-fifo-fill` | the feedback FIFO's fill in the grade's bench runs that drive it |
| `make mtbf` | the synchronizers' MTBF for the grade and `iqc` in `doc/generated/` |
| `make grade-picture`, `make floorplan-picture`, `make readme-picture`, `make eco-picture` | the floorplans of the grade and of `iqc`, `iqc`'s routed layers in `doc/layout.png` and the ECOs' cells against their start |
| `make grade-do-TARGET` | any target of the flow or of the checks, run in the grade's folder |

## Hand-off views

`make views` writes the LEF abstract, the timing models (func at SS, TT and
FF, shift at SS and FF), the SDC per mode, the routed netlist, the SPEF per
corner and their SHA-256 into `build/views/`, each corner in a session of its
own. The LEF, SDC and Liberty files are committed in `views/` (`make
update-views` copies them), and the sign-off compares each with a fresh build.
`make check-model` times a small top with each model against the flat port
margins of the final database. Each model's check values are aligned with
the timer's own margins, and its reset and scan port arcs take the clock slew
of their own registers (Integration notes, Timing models). The ECO's views are
in `views/iqc_lag_eco/`, the grade's in `views/iqc_1200/` and the lag-fit
ECO's in `views/iqc_1200_fit_eco/`. What the top provides and receives is in
the [integration notes](doc/integration.rst).

## Tools

The project needs the installed sign-off command, `signoff`, configured in
`signoff/iqc.toml`, `signoff/iqc_lag_eco.toml`, `signoff/iqc_1200.toml` and `signoff/iqc_1200_fit_eco.toml`
with the specification's limits beside each. Only its SIGNOFF PASS counts as
signed off. Synthesis, placement and routing, simulation and equivalence
checking run on the tools that [tools/README.rst](tools/README.rst) lists
with their versions and steps, and `tools/tools.mk` holds their commands.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers, resets and every case where requests meet
- [Capture rules](doc/capture.rst) and [estimator rules](doc/estimator.rst)
- [Design review](doc/design_review.rst): findings H1 to H10 of 1.0, E1 to E9 of 1.1, F1 to F5 of 1.2, G1 to G18 of the grade, B1 and B2 of its bench patch, J1 to J8 and K1 to K6 of the grade's hand-off, and P1 to P7 and L1 to L10 of the lag fit, with their outcomes and the tests that cover them
- [Integration notes](doc/integration.rst): what the modem top provides and receives, with the port margins and hold-buffer figures
- [Release notes](doc/release.rst): the notes, hashes and known limits of every release
- [Runs](runs/README.rst): the table of runs and one record for each run that decided something
