# Alzey-IQC

Alzey-IQC corrects the transmit IQ image of two 5G uplink chains whose power
amplifier runs under envelope tracking. Each chain takes one complex sample a
core_clk cycle, sends the envelope modulator a 12-bit level ten cycles later and
sends the DAC the sample plus c(e) times its conjugate, where c(e) is a complex
polynomial of the envelope level. A shared least-squares estimator learns the
polynomial from feedback captured on each chain's observation path and loads it
into a shadow coefficient bank that swaps in between two samples. The block is
one flat level, `iqc`, in ASAP7 at 1.125 GHz, with six SRAM macros.

![Routed layout, run 004](doc/layout.png)

*The routed block of run 004 (commit 8fd8a86): chain 0's datapath along the
north edge and chain 1's along the south edge, each chain's three SRAMs in the
half of the middle band beside its own datapath, and the estimator with the
AXI registers in the centre.*

## Status

**Signed off.** `make signoff` from a clean checkout of commit 983483c gave
SIGNOFF PASS in both modes at SS, TT and FF, and every one of the project's
own checks passed (run 006). RTL is frozen at commit b275ad4: a later RTL
change needs a reason from a report, a review or a failing test, given in its
commit message. The hand-off views (GDS, LEF abstract, routed netlist, SPEF
per corner, SDC per mode and timing models per mode and corner) are built by
`make views` into `build/views/`. The LEF, SDC and timing models are also
committed in `views/`, and `make check-model` holds each model to the flat
timing of the final database (Integration notes, Hand-off views). No chip top
has read them yet.

## Targets and results

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput, samples a chain a core cycle | 1.0 | 1.000 | sign-off bench, test=workload, run 006, 983483c |
| Sample in to envelope out | at most 10 cycles | 10 | same |
| Sample in to corrected sample out | at most 22 cycles | 21 | same |
| Setup at SS, 0.63 V, 100 C, 5 % OCV, 25 ps uncertainty | WNS at least 0 | +72.6 ps | sign-off slack, run 006, 983483c |
| Hold at SS, TT and FF in both modes | WNS at least 0 | +5.3 ps (FF, an SRAM address input; estimate, typical-only SRAM view) | sign-off slack, run 006, 983483c |
| Hold buffers | under 8 % of standard-cell area | 2.88 % (348 um2) | project's check, run 006, 983483c |
| Clock insertion per clock | at most 350 ps | 249 ps (core_clk at SS) | project's check, run 006, 983483c |
| Clock skew per clock, scan_clk across the three trees | at most 80 ps | 22 ps (core_clk at SS), 27 ps (scan_clk at SS) | project's check, run 006, 983483c |
| SLVT share of cells | at most 28 % | 0.9 % | project's check, run 006, 983483c |
| Outline and starting utilization | about 1.4:1, 54 % | 1.397, 53.9 % | project's check, run 006, 983483c |
| Signal layers, grid layers | M1 to M7, M8 and M9 | no signal above M7, grid to M9 | sign-off routing, run 006, 983483c |
| Static IR drop per rail | at most 3 % | 2.09 % VDD, 2.02 % VSS | sign-off ir, run 006, 983483c |
| Router and DRC markers | none | 0 and 0 | sign-off routing and drc, run 006, 983483c |
| Logic cells | about 50,000 | 71,775 | sign-off size, run 006, 983483c |

The two figures for the modem top, from the final database of run 006
(commit 983483c), in full in `doc/integration.rst`:

| Figure | Result | Run, commit |
| --- | --- | --- |
| Smallest setup margin at a port, func at SS | 103 ps (`env1_level`, 490 ps output delay) | run 006, 983483c |
| Smallest hold margin at a port, func at FF | 16 ps (AXI address and write data, 0 ps minimum) | run 006, 983483c |
| Hold margin beyond the 60 and 100 ps input minimums, FF | 78 ps (`dfe0_i`), 108 ps (`fb0_data`) | run 006, 983483c |
| Smallest hold margin at a port, shift at FF | 9 ps (`fb0_data`, 0 ps minimum) | run 006, 983483c |
| Hold buffers | 5,554 cells, 348.0 um2, 2.88 % of 12,082.6 um2 (budget 966.6 um2) | run 006, 983483c |
| Share of hold-buffer area on SRAM inputs, 60 ps and 100 ps minimums | 17.4 %, 2.8 %, 3.7 % (scan shift paths 67.6 %) | run 006, 983483c |

`make integration-tables` makes these and the other tables of the
integration notes again from the database in `build/`.

The cell count lies above the plan at every polynomial order (run 001), so the
order that comes nearest, 2, is the design's. Figures on paths through the
SRAMs rest on their typical-only timing views and are estimates.

## Building and testing

`make` rebuilds every result from the committed files: synthesis, equivalence,
the layout to GDS and the hand-off views. Each layout stage has its own target
(`make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds`,
`make views`), and a stage is redone when the content of its inputs changes. The build folder is `build/`.

The test command is `make check`. It runs what CI runs: the sign-off's lock,
design, bench, coverage and mutant checks, synthesis, the flow through placement,
equivalence of the placed netlist to the RTL, the sign-off's early check of the
placed design and the project's floorplan and scan check. CI calls it from
`.ci/run` after installing what is missing.

`make signoff` runs the whole sign-off and the project's own checks (scan shift
simulation, four-state simulation, clock insertion and skew, hold-buffer area,
SLVT share, port margins, outline).
The block is one flat level, so there is no hierarchy to time flat with a script
of the project's own: the sign-off times the whole block.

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
- `doc/integration.rst`: what the modem top provides and receives
- `runs/`: one record for each run that decided something
