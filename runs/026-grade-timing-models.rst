026 Timing models of the 1.2 GHz grade at the registers' own clock slew
=======================================================================

Runs 024 and 025 left the project's timing-model check failing on the grade
at func SS: the model's ``fb_rst_n`` arc was 5.0 ps optimistic against the
flat margin of 684.4 ps, at a tolerance of 5 ps. Two attempts on the clock
tree had not moved it (release notes, Known limits of 2.0). This run found
the cause in the way the model is written, not in the tree, and fixed it
there. The grade's database is unchanged (final DEF SHA-256 aa6fa8a11856,
as in runs 024 and 025); only its three func timing models are new.

Cause
-----

The resets and the scan ports are bounded in func by ``set_max_delay
-ignore_clock_latency``, so their arcs come from a second model written with
ideal clocks (integration notes, Timing models). Each ideal clock took the
mean slew of its leaves. A scratch session on the grade's final database at
SS, with the model's own constraints and parasitics, gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Register clock pins
     - Mean slew
     - Smallest, largest
   * - core_clk
     - 11,425
     - 29.1 ps
     - 15.5 ps, 31.8 ps
   * - axi_clk
     - 3,041
     - 28.4 ps
     - 20.6 ps, 32.0 ps
   * - fb_clk
     - 416
     - 27.4 ps
     - 13.6 ps, 30.6 ps

``fb_rst_n`` ends at ``u_clkrst.u_fb_sync.stage[0]``, which sits on a leaf
of two sinks with 13.6 ps of clock slew. Its setup time is longer with that
sharp edge than with the mean: the same path had 689.4 ps of slack with the
propagated clock (latency ignored) and 694.4 ps with an ideal fb_clk at
27.4 ps. The model carried the second figure.

Fix
---

``flow/views.tcl`` gets a choice, ``MODEL_BOUND_SLEW``. With ``endpoint``,
which the grade's make sets, each bounded port is timed with propagated
clocks first. On each clock, the register of its worst path gives the slew:
the endpoint's clock pin for an input, the clock pin of the launching
register for an output. The port's arcs are then written from an ideal-clock
model at those slews, and ports with equal slews share a model. Every one of
the 35 bounded ports came out with slews of its own, so each func corner
writes 35 extra models. The grade's views took 8.1 minutes in place of 1.5.
``mean``, the default, is the old method; release 1.0's and 1.2's views were
written again with it and are byte-identical to the committed ones in
``views/`` and ``views/iqc_lag_eco/``.

The first version took the path's startpoint pin for an output. That is the
register's QN, not its clock pin (110.6 ps of slew for ``scan_out[15]``),
and 13 scan outputs came out up to 14.0 ps pessimistic at SS. The clock pin
is now found on the launching register itself, and the view stops if a
register has no single clock pin.

Result
------

``make grade-do-check-model`` on the new models (commit 0204b32), worst
difference of the bounded ports and of all ports:

.. list-table::
   :header-rows: 1

   * - Model
     - Bounded ports, before (runs 024, 025)
     - Bounded ports, after
     - ``fb_rst_n``, before and after
     - All ports, after
   * - func SS
     - -1.5 to +5.0 ps
     - -0.1 to +0.9 ps
     - +5.0 ps, +0.7 ps
     - +0.9 ps (``scan_in[10]``)
   * - func TT
     - -1.2 to +3.5 ps
     - -0.1 to +1.0 ps
     - +3.5 ps, +0.6 ps
     - +1.0 ps (``scan_in[9]``)
   * - func FF
     - -0.9 to +1.5 ps
     - -0.1 to +0.3 ps
     - +1.5 ps, 0.0 ps
     - -0.4 ps (``s_axi_awready``)

The shift models are unchanged (worst -3.2 ps at SS and -3.8 ps at FF, on
``test_mode``). The check reads::

   PASS check-model: func_SS func_TT func_FF shift_SS shift_FF within 5 ps of the flat margins

The sign-off fault ``model_arc`` of the grade goes back to the SS model, as
in 1.0's configuration. On a copy of the new SS model with the fault applied
the check failed as it should::

   dfe0_i[5] min differs by -10.0 ps (top 104.0 ps, flat 114.1 ps)

Not done
--------

The clock tree is as in runs 024 and 025: the synchronizer stays on its
two-sink leaf, which sign-off's clock checks pass. The whole sign-off and
the own checks of the new models are in the release run of 2.1 (run 028),
where both passed on them. The
models still hold one clock slew per clock for the arcs of the other ports,
as before; the check finds none of them more than 3.8 ps off.
