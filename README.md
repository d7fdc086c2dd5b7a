# Alzey-IQC

Alzey-IQC corrects the transmit IQ image of two 5G uplink chains whose power
amplifier runs under envelope tracking. Each chain takes one complex sample a
core_clk cycle, sends the envelope modulator a 12-bit level ten cycles later and
sends the DAC the sample plus c(e) times its conjugate, where c(e) is a complex
polynomial of the envelope level. A shared least-squares estimator learns the
polynomial from feedback captured on each chain's observation path and loads it
into a shadow coefficient bank that swaps in between two samples. The block is
one flat level, `iqc`, in ASAP7 at 1.125 GHz, with six SRAM macros.

![Placed layout, run 003](doc/layout.png)

*Placement of run 003 (commit e6a6cc1): chain 0's datapath along the north
edge, chain 1's along the south edge, the six SRAMs, both capture units and the
estimator in the middle band.*

## Status

The block is **not signed off**. The trial netlist is complete: full-size RTL
at POLY_ORDER 2, a self-checking testbench, constraints for both modes, and the
flow through placement, which meets setup at the slow corner within 18 ps.
Clock trees, routing, GDS and the whole sign-off run are the open work; the
table says which figures exist and which do not.

## Targets and results

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput, samples a chain a core cycle | 1.0 | 1.000 | bench test=workload, b275ad4 |
| Sample in to envelope out | at most 10 cycles | 10 | bench test=workload, b275ad4 |
| Sample in to corrected sample out | at most 22 cycles | 21 | bench test=workload, b275ad4 |
| Setup at SS, 0.63 V, 100 C, 5 % OCV, 25 ps uncertainty | WNS at least 0 | -18.3 ps after placement (not routed) | run 003, e6a6cc1 |
| Hold at SS, TT and FF in both modes | WNS at least 0 | not measured on a routed design | |
| Hold buffers | under 8 % of standard-cell area | not measured on a routed design | |
| Clock insertion and skew per clock | 350 ps, 80 ps | not measured on a routed design | |
| SLVT share of cells | at most 28 % | 16.6 % after synthesis | tools/log/synthesis.txt, 731e6a5 |
| Outline and starting utilization | about 1.4:1, 54 % | 1.40, 54.0 % | run 003, e6a6cc1 |
| Signal layers, grid layers | M1 to M7, M8 and M9 | set in the flow; not routed yet | |
| Static IR drop per rail | at most 3 % | not measured | |
| Logic cells | about 50,000 | 71,595 | run 003, e6a6cc1 |

The cell count lies above the plan at every polynomial order (run 001), so the
order that comes nearest, 2, is the design's.

## Building and testing

Everything is rebuilt from the committed files by `make` (synthesis and
equivalence) and by the layout targets (`make place`, `make cts`, `make groute`,
`make route`, `make final`, `make gds`). Stages are redone when the content of
their inputs changes. The build folder is `build/`.

The test command is `make check`. It runs what CI runs: the sign-off's lock,
design, bench and mutant checks, synthesis, the flow through placement,
equivalence of the placed netlist to the RTL, the sign-off's early check of the
placed design and the project's floorplan and scan check. CI calls it from
`.ci/run` after installing what is missing.

`make signoff` runs the whole sign-off and the project's own checks (scan shift
simulation, four-state simulation, clock insertion and skew, hold-buffer area,
SLVT share, port margins, outline).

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
