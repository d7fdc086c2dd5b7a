014 Lag-search ECO on 1.0's database, first attempts
====================================================

The patches of run 012 were carried into release 1.0's final database by
``make eco-final`` (commits 04fc888 to the head of this record). The ECO's
bench checks pass; its layout does not yet route.

Bench and proof
---------------

``make eco-signoff-bench`` (``signoff run signoff/iqc_lag_eco.toml --only
lock,design,bench,coverage,mutants``) on the patched sources::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        17 of 17 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 452 s
   figures: bench_envelope_latency_cycles=10 bench_output_latency_cycles=21 bench_samples_per_cycle=1

Mutants reached 96.7 % of all and 90 % of the control draw, as in 1.0. The
survivors of this draw are 4 (``capture_issued`` stuck at 1, argued in run
007), 95 (``u_est.u_solve.pivot[0]`` stuck at 1 on the code-2 path) and 105
(``u_div.start`` inverted as the condition of the divisor load). 95 and 105
are new to this draw, and run 015 argues that neither changes an output (105
is the mutation argued as 103 in run 007). ``make eco-synth`` proved the
patched RTL's synthesized netlist (74,618 cells, 14,876 registers) equal to
the patched RTL with the reference's unknowns left free.

Changed logic
-------------

The miter of 1.0's and the patched netlist (``flow/eco_diff.py``) found 1,327
of 29,109 register, macro and port inputs changed, 1,175 of them shown by
random simulation and the rest by the second sweep, which also proved 64 more
equal (152 of 216 left unproved, carried as changed, which is safe). 1,384
inputs belong to added flops. The patch then held:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Register and macro inputs given new logic
     - 2,019
   * - Flops added, stitched into 1.0's chains
     - 692
   * - Flops removed, their chain links closed
     - 710
   * - Cells added (flops included)
     - 15,322
   * - Cells removed as dead logic
     - 8,505
   * - Nets routed again
     - 21,379

Most of it is the lag search of both chains (``corr`` and ``corr_imag``
alone are 864 inputs), because a synthesis of the changed RTL restructures
each changed register's whole cone, and a net of the new cone is taken from
the database only where the same cells compute it there.

Layout
------

With the array bound alone as a trial patch (190 changed inputs, 1,995 cells
added, 1,081 removed), the patch routed clean, slew and setup were repaired
on extracted wires, and 1.0's hold repair and fill followed; sign-off's
frozen, placement, electrical, slack and routing checks passed on it. Its
equivalence check first failed on 65 registers, because 103 inverters of the
database compute the complement of the synthesized cell of the same name
after 1.0's repair; the patch now takes nets from the database by the
database's own cone signatures.

With the lag patch, incremental global routing of 21,470 nets left an
overflow of 3,713, and after rerouting 800 gcell edges stayed over their
adjusted capacity by 865 tracks, around the new cells of the lag searches
(for example 130 markers at (168.5, 110.8) um, "more nets than tracks").
Detailed routing went from 6,102 to 1,846 markers in eight iterations and
ended with 3,790 (end-of-line keep-out on M2 to M5, cut spacing on V3 and V4,
shorts). Two more runs from its own wires gave 4,354 and 4,548, so the run
does not converge and was stopped by the stage's check.

Not run: hold repair, fill, GDS, views and sign-off of the ECO's layout, and
the project's own checks on it. The cause to work on next is the placement of
the 15,322 new cells: each starts at the mean place of the cells it connects
to and is legalized with every other cell locked, which packs the new lag
logic into the gaps nearest the old lag cells. Spreading them (a placement of
the new cells alone, with the old cells fixed) comes first; if the patch
still cannot route in the locked outline, the patched RTL goes through the
whole flow under the same configuration, as the release plan allows, which
needs a floorplan that keeps 1.0's outline rather than one sized from the
new cell area.
