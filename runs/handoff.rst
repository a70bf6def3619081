Hand-off views
==============

The base revision's hand-off views were built from a clean clone of
``a221486`` (the stopped ``make signoff`` run's checkout, ``runs/release-run.rst``):
that run built every level to GDS and routed views, and ``make handoff`` then
filled ``build/handoff/base/``. Its base layouts' DEFs and netlists are equal
to the ones on record. The final revision's were built in the working build at ``8178292``,
after the final scheduler and top were rebuilt with the ECO fixes, by the final
tree's ``make handoff`` (the target behind ``make final-handoff``, run in
``build/final/tree`` with the layouts' files held as they were, so that make
did not rebuild them), into ``build/handoff/final/``. Each folder holds 11
files (the final top's 12, with ``diadem_l1d.final.sdc``, copied by the same
target after ``fd30cae``): ``DESIGN.gds``, ``DESIGN.lef``, ``DESIGN.v``, ``DESIGN_ss.lib``,
``_tt.lib``, ``_ff.lib``, ``DESIGN_ss.spef``, ``_tt.spef``, ``_ff.spef``,
``DESIGN.func.sdc`` and ``DESIGN.shift.sdc`` (``doc/integration.rst`` says how
each is made).

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - files
     - size
   * - base
     - ``l1d_slice``
     - 11
     - 216 MB
   * - base
     - ``l1d_sched``
     - 11
     - 385 MB
   * - base
     - ``diadem_l1d``
     - 11
     - 662 MB
   * - final
     - ``l1d_slice``
     - 11
     - 235 MB
   * - final
     - ``l1d_sched``
     - 11
     - 471 MB
   * - final
     - ``diadem_l1d``
     - 12
     - 657 MB

The fast views were read for one arc: the final scheduler's
``bk4_req_line[5]`` rises from the clock after 254 to 369 ps in
``l1d_sched_ff.lib`` against 433 to 675 ps in ``l1d_sched_ss.lib``, so the
fast view does not carry the slow corner's clock-to-output. No other content of
the views was checked, and none of them was read into a chip-level run.
