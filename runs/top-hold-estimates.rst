Top hold buffers and wire estimates
===================================

The top's clock tree and routing stages add about 7,900 hold buffers to the
base top and 7,700 to the final one, most of them on the L2 link's FIFO
inputs from the slices and on the ring outputs. The layout stages estimate
wires from the kit's per-layer values, while extraction, and the sign-off
command, use the kit's extraction rules. We found that on the top's long
gated clock leaves the two disagree by up to 90 ps, and that most of those
hold buffers answer misses that the extracted layout does not have. Giving the
top's layout stages estimates that follow the extraction rules, with a larger
slew margin at the routing stage's repair, takes the hold buffers down by 44%
in both revisions, and every check that we ran on those layouts passes. The
study was made while the change was not in the flow; it landed later, in
``c03a9b5`` and ``3dd66f0`` (section "In the flow" at the end), and the make
signoff run of ``8328202`` judged it (``signoff-run-8328202.rst``).

All layouts here were built from ``fa87725`` in scratch worktrees on this
machine, the base top's partitions taken from the make signoff clone of the
same commit. Arrivals and hold misses were read by scratch scripts on the
flow's opening script (not committed) on global routes, at SS for late and FF
for early arrivals, without the sign-off command.

Where the buffers come from
---------------------------

On the base top's database right after its clock tree (before any hold
repair), timed on global routes with the kit's values, 760 FIFO entry inputs
miss hold at FF by up to 93.8 ps, 289 fill registers by up to 45.7 ps and
1,150 ring outputs by up to 23.8 ps. On the worst path the slice's clock pin
is reached at 155 ps and the FIFO flop at 433 ps, through its entry's clock
gate and five levels of its own subtree, two of which take 64 and 50 ps at
FF. That subtree is wide: the 283 flops of one FIFO entry are spread over
200 um of the south channel and up the channels beside the scheduler (entry 1
of slice 2 spans x 112 to 312 um and y 1 to 90 um).

The same global routes, estimated once more with the extraction rules, and
the extracted routed layout (the flow's own ``route.spef``) give these
arrivals:

.. list-table:: Clock arrival on the base top (ps), global routes of the routing stage's database against the routed layout
   :header-rows: 1

   * - pins
     - count
     - kit's values, late SS / early FF
     - extraction rules, late SS / early FF
     - extracted, late SS / early FF
   * - L2 link FIFO entries
     - 2,288
     - 621.3 / 340.6
     - 533.5 / 281.2
     - 531.4 / 279.1
   * - L2 link fill registers
     - 520
     - 607.6 / 327.7
     - 533.9 / 279.5
     - 531.0 / 276.6
   * - ring registers
     - 1,152
     - 546.8 / 291.8
     - 503.5 / 265.0
     - 503.8 / 264.7
   * - slice clock pins
     - 4
     - 293 to 298 / 154 to 161
     - 261 to 268 / 133 to 142
     - 262 to 268 / 133 to 141

So the extracted top is balanced within about 15 ps, while the kit's values
put the FIFO flops 60 ps late at FF and the slices' registers, whose arcs come
from their views and do not move with the top's wires, early against them.
On the paths that hold repair had already padded, both estimates read hold
within 1 ps of extraction. On setup, against extraction, the kit's values read
14 to 28 ps pessimistic (median by group) and the rules 9 to 15 ps. With the
rules, the tree database before repair has 82 FIFO inputs missing hold, by up
to 15.7 ps, and 576 ring outputs by up to 22.1 ps.

What was tried
--------------

Each try ran the top's clock tree stage and its routing stage up to the end
of the repairs on global routes, from the same placement unless noted, and is
judged by the hold buffers that both stages inserted.

.. list-table::
   :header-rows: 1

   * - try
     - hold buffers
     - note
   * - the flow as it is
     - 7,842
     - 1,953 in the clock tree stage, 5,889 in the routing stage
   * - ``clock_wire_layer`` M3 or M2
     - 7,842
     - same tree: the tree builder prices trunks by the layers they are routed on and does not read ``set_wire_rc -clock``
   * - ``repair_clock_tree`` on global routes
     - \-
     - skew of ``clk`` from 148.8 to 175.6 ps (162.8 judged by skew), not taken further
   * - ``set_cts_config -distance_between_buffers 25``
     - 8,662
     -
   * - ``set_cts_config -sink_clustering_max_diameter 15``
     - 7,995
     - the FIFO misses fall (548, worst -48.9 ps) but the fill misses grow
   * - ``clock_layers`` M4 to M7
     - 7,963
     -
   * - extraction rules in the top's settings
     - 4,385
     - placed again; the clock tree stage still goes back to the kit's values, because it sets a clock wire value of its own
   * - extraction rules in every stage and level, no clock wire value
     - 3,415
     - placed again

Full layouts
------------

The top's settings change (rules, and later a slew margin of 35% in the
routing stage) was built to GDS with ``make top-gds`` and ``make
final-top-gds`` in a scratch worktree, and each layout got a partial sign-off
run (``signoff run ... --only slack,electrical,routing``) while no whole run
was going. The base rows compare with the release 1.0 whole run (the release
run of ``fa87725`` built the same base top), the final rows with the whole
run on the working build at ``4f8b7c3`` (``final-smaller-queue.rst``), and
the flow rows' hold buffers come from the make signoff clone's build of the
same commit.

.. list-table::
   :header-rows: 1

   * - top
     - hold buffers in the final netlist
     - router violations, routing / ECO stage
     - flow's final setup / hold (ps)
     - sign-off setup SS / hold FF (ps)
     - partial sign-off
   * - base, flow
     - 7,908
     - 0 / 0
     - +52.9 / +13.0
     - +53.1 / +12.9
     - whole run of release 1.0
   * - base, rules
     - 4,733
     - 61 / 0
     - +22.2 / +15.1
     - +30.1 / +15.1
     - slack, routing pass; electrical fails on 3 pins (0.4135 ns against 0.32 ns)
   * - base, rules and slew margin 35
     - 4,425
     - 0 / 0
     - +41.1 / +12.7
     - +50.1 / +12.3
     - slack, electrical, routing pass
   * - final, flow
     - 7,663
     - 0 / 0
     - +11.6 / +16.1
     - +18.4 / +15.8
     - whole run on ``4f8b7c3``
   * - final, rules
     - 4,272
     - 0 / 0
     - +60.5 / +13.5
     - +66.1 / +13.3
     - slack, electrical, routing pass

The three slew misses of the first base try lie on ECO slew buffers in the
channel between slice 1 and the scheduler, where slice 1's FIFO entry inputs
end about 40 um from their hold buffers. With the rules, the routing stage's
repair sees those long wires as extraction will, with nothing to spare for
the router's detours, so the top's margin on slew and capacitance at that
repair went from 20 to 35%. The final top was built before that and did not
need it. The final top gains 47.7 ps of setup, because its south channel no
longer holds about 3,400 hold buffers.

We also built the flow-wide form (rules in the opening script for every
level, no clock wire value in the clock tree stage) for the base revision:
the scheduler's hold buffers fell from 1,148 to 637 and its flow setup from
-5.4 to +19.3 ps, the slice's from 3,835 to 3,060 with its flow hold at FF
down from 18.6 to 15.8 ps, and the top had 3,740. ``make
CHECK_STAGE=final check-layout`` read clock skew of 44.7 ps (slice, against
33.6 on the release layout), 52.4 ps (scheduler, 54.2) and 64.0 ps (top,
77.0) at SS. The slice's smaller hold margin and skew speak against the
flow-wide form, so the change below is the top's alone. The partial sign-off
run of that top and the final revision's layouts of this form were stopped
unfinished, to keep the machine free for the make signoff run.

What is not checked
-------------------

No picture of the scratch layouts is committed, since none of them is in the
flow.


None of these layouts had a whole sign-off run: DRC, LVS, IR, antenna,
equivalence, crossings, the frozen tables and the levels check are unrun, and
so are flat timing and the project's own checks. Run times of the partial
runs: 6 to 10 minutes each.

The change as proposed, on the top's settings (``flow/diadem_l1d/settings.tcl``)::

    +# Estimates
    +# Wire estimates follow the extraction rules, not the kit's per-layer values, which put the top's gated
    +# clock leaves up to 90 ps late on global routes and so asked for thousands of hold buffers that the
    +# extracted layout does not need.
    +(the layout tool's command that reads the extraction rules for estimates, as tools/layout.tcl now runs it)
    ...
     # route
    +set slew_margin 35

In the flow
-----------

The change landed in ``c03a9b5`` and ``3dd66f0`` in the form that the
project's rule on tool commands asks for: the rules file is set by the layout
tool's own command, so it stands in ``tools/layout.tcl``, which every stage
sources and which sets it at a level whose settings set
``estimate_from_extraction_rules`` (the top's alone); the slew margin of 35%
is in the top's route settings. The base top that the make signoff run of
``8328202`` built from a clean clone (``signoff-run-8328202.rst``) has a
``final.def`` byte for byte equal to the scratch layout of the table above
(base, rules and slew margin 35), with 4,425 hold buffers in its final
netlist: 2,474 inserted by the clock tree stage, 1,827 by the routing stage
and 404 by the ECO stage, against 1,953, 5,889 and 145 in release 1.0's
layout. The final top of that run carries the slew margin too, which its
scratch layout above did not.

The south channel at 12 um, tried again
---------------------------------------

With about 3,500 fewer hold buffers at the top, the 12 um south channel of the
specification was tried again on the committed flow of ``8328202`` in a
scratch worktree (south channel 12 um, the top's frozen pins set aside so that
the pins were placed afresh, the partitions of the make signoff run of
``fa87725``). The die is 481.788 x 235.830 um (113,620 um2). The clock tree
stage inserted 2,129 hold buffers and the routing stage 3,752. Global routing
ended 1,715 tracks over on 1,690 gcell edges after 42 extra iterations (295
on the 20 um layout). Of the 1,631 congested gcells that it reported, 570 lie
in the south channel (y below 12 um) and the rest up to y = 71 um; 1,531 lie
at x = 200 to 220 um and 260 to 300 um, that is in and near the two channels
beside the scheduler, where the L2 link's cells spilled at 12 um before. Setup
at global route was -19.2 ps and hold +9.9 ps. The detailed router read 30,939, 31,377,
29,316 and 29,441 violations after its first four passes (13,688 down to
1,751 on the 20 um layout), so the run was stopped there as not converging.
Which nets fill those gcells was not traced, since the run was stopped before
it wrote a database; the record "Top level: first route" (section "The south
channel at 20 um") found the L2 link there at 12 um before. The south channel
stays at 20 um (18.9 um between the partitions and the core's edge), and the
top's pins stay frozen.
