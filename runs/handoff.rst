Hand-off views
==============

Release 1.0's hand-off views were built in the release run's clean clone of
``ee3d89c`` (``runs/release-run.rst``) once its layouts were done: ``make
handoff`` filled ``build/handoff/base/`` and ``make final-handoff``
``build/handoff/final/``, both without rebuilding a layout. Each folder holds
11 files (the final top's 12, with ``diadem_l1d.final.sdc``): ``DESIGN.gds``,
``DESIGN.lef``, ``DESIGN.v``, ``DESIGN_ss.lib``, ``_tt.lib``, ``_ff.lib``,
``DESIGN_ss.spef``, ``_tt.spef``, ``_ff.spef``, ``DESIGN.func.sdc`` and
``DESIGN.shift.sdc`` (``doc/integration.rst`` says how each is made). Each
timing view is written in a run of its own corner. The file counts and sizes
below are those of that clone, and equal those of the earlier builds from
``a221486`` (base) and ``8178292`` (final).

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

The fast views were read for one arc each. The first clock arc of every view
gives at FF about 0.58 of its delay at SS (base slice 189.7 against
328.2 ps, scheduler 257.2 against 437.6 ps, top 356.9 against 612.1 ps;
final slice 200.5 against 345.1 ps, scheduler 230.3 against 389.3 ps, top
336.4 against 566.2 ps, in the release clone). Earlier, on the build of
``8178292``, the final scheduler's
``bk4_req_line[5]`` rose from the clock after 254 to 369 ps in
``l1d_sched_ff.lib`` against 433 to 675 ps in ``l1d_sched_ss.lib``, so the
fast view does not carry the slow corner's clock-to-output. No other content of
the views was checked, and none of them was read into a chip-level run.

Views of the tops with estimates from the extraction rules
----------------------------------------------------------

The tops' layouts changed with the estimates from the extraction rules
(``c03a9b5``, ``3dd66f0``), so the hand-off views were built again in the
clean clone of the make signoff run of ``8328202``
(``signoff-run-8328202.rst``), once its layouts were done: ``make handoff``
and ``make final-handoff``, at 20:53 on 2026-12-25, with no layout rebuilt.
Each folder holds the same files as above.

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
     - 616 MB
   * - final
     - ``l1d_slice``
     - 11
     - 235 MB
   * - final
     - ``l1d_sched``
     - 11
     - 409 MB
   * - final
     - ``diadem_l1d``
     - 12
     - 594 MB

The tops are smaller by their hold buffers' wires and cells. The final
scheduler's folder is 409 MB against 471 MB in the release clone, from the
smaller replay queue (``f39377f``). In the tops' views the first rising-edge
arc in the file, ``clk`` to ``l2_req_valid``, has a first table value of
636.7 ps at SS and 369.6 ps at FF in the base (0.58), and 610.3 and 339.6 ps
in the final revision (0.56). No other content of the views was checked, and
none of them was read into a chip-level run.
