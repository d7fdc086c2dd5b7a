006 Sign-off from a clean checkout, and RTL freeze
==================================================

``make signoff`` was run in a fresh clone of commit 983483c with an empty
build folder: synthesis, equivalence, the layout flow to GDS, the whole
sign-off run in both modes at SS, TT and FF, and the project's own checks.
It took 25 minutes on eight threads and ended with exit status 0.

The sign-off's last lines::

   PASS  mutants      2 of 2 items passed, 1056 s
   PASS  rtl          7 of 7 items passed, 1201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks, on the same database::

   SCAN SHIFT PASS: 16 chains of 928 to 929 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   core_clk func  SS  insertion  248.6 ps (limit 350)  skew  22.2 ps (limit 80)  11432 sinks
   ok   scan_clk shift SS  insertion  248.6 ps (limit 350)  skew  27.2 ps (limit 80)  14870 sinks
   ok   hold buffers 348.0 um2 are 2.88 % of standard-cell area, budget 8 % (966.6 um2)
   ok   SLVT 733 of 80622 standard cells, 0.9 % against at most 28 %
   ok   aspect 1.397 against 1.40 +- 0.05, core 194.67 x 139.32 um, die 198.99 x 143.64 um
   ok   starting utilization 53.9 % against 54 % +- 2, 14619 um2 of cells and macros in scan.def over 27121 um2

The figures equal those of run 005 (setup +72.6 ps, hold +5.3 ps, 70.6 mW,
2.09 % IR drop), because the layout flow is deterministic and only the
sign-off configuration changed between the two. The record check compared
18 figures with runs/signoff.csv and found every one within 2 %.

Not applicable, with the sign-off's reasons: frozen (no ECO yet), antenna
(ASAP7 has no antenna rules), rebuilt (no committed views yet), levels (one
flat level) and faults (no project-specific fault is listed). The SRAMs are
black boxes in the GDS and their timing views are typical only, so every
figure on a path through them is an estimate.

RTL freeze
----------

The RTL is frozen at commit b275ad4, the last commit that touches rtl/. The
bench covers 97.8 % of lines and 97.9 % of branches and catches 29 of 30
mutants and 14 of 20 in control logic, and coverage runs in CI with the
mutants from now on. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

Survivors of the mutant draw, each read in the RTL and left as it is:
``u_snapshot.capture_issued`` stuck at 1 (both readers qualify the read data
with their own tags), the estimator's pivot start value (the fit does not
depend on the scale it normalizes with), the first shadow write one axi cycle
earlier, the estimator's settle wait one cycle shorter, a lag start in the
one-cycle window of an abandoned collection, the divider's divisor register
(its input holds through a division), and ``u_fb_fifo.fb_clear`` stuck at 0
(a false OVERFLOW would show in about 3 % of runs). The control figure sits
exactly at its bar of 70 %.
