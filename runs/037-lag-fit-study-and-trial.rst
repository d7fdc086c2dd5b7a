037 Lag fit: study, unit test and trial synthesis
=================================================

Release 2.4 replaces the grade's lag search metric by a least-squares fit
("Capture, pairing and binning", Lag fit of the 1.2 GHz grade). This record
holds what was run on the specification and on the RTL patch before the ECO's
layout: the study that the specification's figures come from, the unit test
of the patched lag search against it, and a trial synthesis of the patched
grade. No layout was run.

Study
-----

The study script models the decision bit-exactly and beside it the ideal
fit in floating point. Its self-check compares the model with a second one
written from the text, and fails with ``--fault cut-reference``,
``--fault without-image`` and ``--fault unsigned-divisor``::

   python3 tests/cases/lag_fit.py --self-check
   python3 tests/cases/lag_fit.py          # 26 s at four processes

Excerpt, images against the direct term on run 018's levels (5,000 windows
each, gain 1)::

        h  h         2.3 missed  float fit  fit wrong  refused  not exact
     1.25  real               4          0          0        0          0
     1.50  real              65          0          0        0          0
     2.00  real             397          0          0        0          0
     2.00  x (0.6, 0.8)     427          0          0        0          0

The modelled image of -29 to -32 dBc gave no refused and no wrong capture on
the sawtooth and the workload at receiver gains of 1, 1/2 and 1/4 (1,280
captures each). The sawtooth at a quarter of the gain has its weakest window
at an rms of 2,534 LSB and leads by 1.21 times the margin, the smallest lead
of the study, which sets the lowest specified feedback at 2,500 LSB. Beyond
the edges the workload ends every capture with code 7 (share floor), while
the sawtooth takes an interior lag in 2 to 53 of 320 captures at T of 5 to
8, which the specification states. No tone window with unclipped feedback was
accepted in 600,000.

A reading review of the text (design review L1 to L10) ran its own scratch
probes on the study's model. Its findings changed the conditioning limits,
the sign of D, the share floor and the feedback level (commit 50f2360).

Unit test of the RTL
--------------------

A scratch testbench drove the patched lag search (``u_lag`` alone, with a
model of the ring) with the windows that the study writes
(``--vectors``) and with further sets: the images of F1, the modelled image at
the lowest feedback, tones, edge peaks, a workload beyond the edge, nearly
fixed phases, one weak lag and 31 windows at the share floor's boundary. It
compared LAG, LAG_NONE, the refusal and its cause, every quotient and the
452-cycle timing.

.. list-table::
   :header-rows: 1

   * - Set
     - Windows judged
     - Quotients compared
     - Mismatches
   * - The study's vectors (1,944 windows)
     - 2,744
     - 24,696
     - 0
   * - Further sets (2,759 windows)
     - 3,710
     - 33,390
     - 0

Five deliberate errors (the conditioning, spread and share shifts, the share
comparison made inclusive, a dropped negation in N) each failed it. The test
is scratch work and is not part of the project's checks. The project's bench
of the ECO is written separately from the specification.

Trial synthesis
---------------

The patched grade was synthesized with the project's synthesis script and the
grade's constraints, beside the unpatched grade, which gave the build's
netlist again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 2.3
     - With the patch
   * - Cells
     - 76,763
     - 91,907 (+15,138)
   * - Registers
     - 14,876
     - 18,654 (+3,778: 1,888 in each lag search, 1 in each pairing unit)
   * - Cell area
     - 13,985 um2
     - 16,504 um2 (+2,519, +18 %)
   * - Worst path by fan-out alone
     - -155.4 ps, the serial comparator's select
     - -92.6 ps, the lag search's read index through the nine-way read
       multiplexer into a 24-bit three-input add
   * - Layout estimate
     - missed by 26 ps, lag search at -26.5 ps
     - met within 0 ps, worst on ``env0_valid`` outside the lag search; the
       lag search's latest path +18.8 ps

The ECO adds about 8.5 % of the die's area in cells, more than the
specification's estimate of 10,000 to 12,000 cells, which is the first risk
of its layout.

Not run
-------

The whole bench on the patched RTL ran only on a scratch copy of the grade's
bench at seeds 1 to 3, where the locked checks that the specification
expects to change failed (L5), and two ``capture`` cases whose reference is
a tone or whose window straddles a slip ended with code 7. No equivalence
proof, placement or ECO on the routed database was run here.
