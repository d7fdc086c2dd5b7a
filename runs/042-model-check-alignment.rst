042 Timing models: the writer's check values against the timer
==============================================================

Run 041 left ``iqc`` short of SIGNOFF PASS because ``make check-model``
failed on the clean design: the func and shift models at SS gave
``s_axi_wvalid`` a hold margin 5.4 ps below the flat database (69.0 against
74.4 ps in func), and ``iqc_lag_eco`` had the same miss. This run found the
cause on run 041's database of ``iqc`` (flow at 761564b) and wrote the
models of all four configurations again from run 041's databases.

Cause
-----

Queries in a session set up as the func SS model's own (the final database,
the SS SPEF view, the model constraints without driving cells, ``scan_en``
free), each input launched at time 0 with a sharp edge as the writer
launches it:

- The timer's worst hold margin of ``s_axi_wvalid`` (clock delay at the
  register minus data delay plus the hold time, without uncertainty) is
  123.93 ps (fall) and 116.54 ps (rise), at ``u_regs.w_strb[2]``. The
  written table gives 129.28 and 121.30 ps at zero slews: 5.35 and 4.76 ps
  more. At clock slews of 0 and 20 ps and data slews of 0 to 40 ps the
  difference stays within 0.01 ps of these.
- Over all 37 registers that ``s_axi_wvalid`` reaches, the timer finds none
  with a larger margin than ``u_regs.w_strb[2]``.
- With the timing arc of ``hold9249`` (the last hold buffer before
  ``u_regs.w_strb[2]``) disabled, the written values fall to 118.90 (fall)
  and 105.10 ps (rise), the timer's margins at ``u_regs.w_full``, to 0.01 ps. With only
  the A3 to Y arc of the AO32 ``_108485_`` disabled, the same. The
  difference therefore lies on the paths through that cell.
- The same comparison over every input of the func SS model: ``s_axi_wstrb[2]``,
  whose path enters the same AO32 at A1, differs by 0.39 and 0.28 ps, and every
  other input and check by at most 0.11 ps. The resets and scan ports, whose
  arcs come from the ideal-clock models, were left out.
- The written tables do not change with ``scan_en`` held at 0, nor with the
  AO32's side inputs held so that one conditional arc of A3 to Y applies; the
  writer and the timer still differ then, by 0.4 to 4.8 ps. The mechanism
  inside the writer was not found.

Mend
----

``flow/views.tcl`` (commit 40a4e2d) shifts each check table of every input
but the bounded ones so that its value at zero slews is the timer's margin,
and stops on an input with a table but no timed path. Each model's log gives
the count and the largest shift:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Tables shifted by 0.01 ps or more, per model
   * - ``iqc``, ``iqc_lag_eco``
     - 11 in each, largest ``s_axi_wvalid`` fall hold: -2.68 (func FF),
       -5.35 (func SS), -3.50 (func TT), -2.68 (shift FF), -5.35 (shift SS)
   * - ``iqc_1200``, ``iqc_1200_fit_eco``
     - 6 to 8, largest 0.12 ps (``s_axi_arvalid`` rise setup)

With the check values aligned, ``iqc``'s func SS model's worst port side
became ``scan_out[15]`` setup, 4.9 ps pessimistic, from the ideal model at
each clock's mean leaf slew. ``MODEL_BOUND_SLEW`` now defaults to
``endpoint``, the grade's setting, for every configuration.

Results
-------

``make check-model`` on the renewed committed views (all five models):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - Worst difference per model (func FF, SS, TT; shift FF, SS)
   * - ``iqc``
     - -0.7 (``s_axi_awready`` setup), +1.2 (``scan_in[7]``), +1.4
       (``scan_in[6]``); -3.5, -3.1 (``test_mode`` setup). PASS
   * - ``iqc_lag_eco``
     - -0.7, +1.2, +1.3; -0.7, -0.8. PASS, with every other own check of
       ``make eco-checks``
   * - ``iqc_1200``
     - -0.4, +1.1, +0.8; -0.4, -0.7. PASS
   * - ``iqc_1200_fit_eco``
     - -0.4, +1.3, +0.7; -0.4, -0.7. PASS

The sign-off fault ``model_arc`` of ``iqc`` (``tests/faults/model_arc.tcl``
on ``views/iqc_func_SS.lib``, then ``make check-model MODEL_RUNS=func_SS``)
was applied by hand to the renewed view: the check failed with
``dfe0_i[5] min differs by -10.0 ps``. The row ``iqc:faults:model_arc``
left ``signoff/pending``. No sign-off was run in this run.

Open
----

- The check values rest on the timer's margin at zero slews and on the
  writer's change of them with slew; that change was compared with the timer
  only for ``s_axi_wvalid``.
- ``iqc``'s shift models give ``test_mode`` 3.5 ps (FF) and 3.1 ps (SS)
  less setup margin than the database, and 2.2 and 2.3 ps more hold margin
  (optimistic); not analysed.
