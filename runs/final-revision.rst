Final revision: first layouts
=============================

The final revision is the frozen tree with ``eco/final.patch`` applied (``make
final-TARGET``, built in ``build/final``). Its floorplans are the base's: the
partitions' core widths are fixed in their settings and every level's pins come
from its ``pins.frozen.tcl``, so ``make check-same-floorplan`` finds the floorplan
inputs and the physical parts of the floorplan DEFs of both revisions equal (CI
run of ``c898032``: 3 levels, 0 failures).

Cells
-----

Synthesis at SS with wires estimated by fanout, before repair (``make
slice-synth sched-synth`` on both trees):

.. list-table::
   :header-rows: 1

   * - level
     - base cells
     - final cells
     - change
     - start utilization in the base outline
   * - ``l1d_slice``
     - 18,952
     - 19,867
     - +4.8%
     - 49.9%
   * - ``l1d_sched``
     - 24,401
     - 32,383
     - +32.7%
     - 54.5%

The slice stays under the expected 8%. The scheduler does not: about 5,200 of
its 8,000 new cells are in the replay queue, where every entry now holds a
64-bit operand that any of the five ports can write and each port reads from its
oldest entry, and the rest are the per-bank write data registers with their
five-way select (review R4-1, R4-2). The grant loop's worst slack at synthesis
is unchanged (-111.4 ps base, -110.7 ps final, wires estimated by fanout).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - global route (tracks over)
     - router violations
     - setup SS / hold FF (ps)
     - utilization after routing
   * - ``l1d_slice``
     - ``make final-slice-gds`` at ``3f593df``
     - \-
     - 0
     - flow -15.7 / +19.2; sign-off +10.9 / +21.2
     - 56.9% (sign-off's utilisation)
   * - ``l1d_sched``
     - ``make final-sched-gds`` at ``714d681``
     - 30,575 at routing
     - 0
     - flow -33.6 / +10.3
     - 67.8% before fill
   * - ``l1d_sched``
     - the same route, light ECO with register paths first (``8178292``)
     - 30,575 at routing
     - 0
     - flow -25.8 / +10.3; sign-off +6.9 / +9.5
     - 70.7% (sign-off's utilisation)
   * - ``diadem_l1d``
     - on those views, ECO taking surplus hold buffers off (``8178292``)
     - \-
     - 0
     - flow +11.8 / +15.9; sign-off partial +19.3 / +15.7
     - \-

The slice's whole sign-off run (``signoff run signoff/final/l1d_slice.toml
--record``, 9 min, ``final-slice-signoff-report.txt``) gives SIGNOFF PASS: the
frozen pins and outline against the base's routed slice, 19,857 synthesized
cells, 47.1 mW, IR 0.21%, skew 23.0 ps, coverage 100% lines and 99.3% branches,
mutants 96.7%.

The scheduler's first whole run (``signoff run signoff/final/l1d_sched.toml
--record`` on the layout of ``714d681``, 41 min; its excerpt has since been
replaced by the run below) gave SIGNOFF FAIL with 24 checks passed, frozen, equivalence, bench, coverage, mutants, LVS, DRC and IR among
them. It fails on slack (one output, ``bk4_req_line[5]``, 2.6 ps short at SS),
electrical (20 pins over the 0.32 ns slew limit at SS, worst 0.512 ns at
``g_load_port[1].tag_reg[5]``), goals (32,383 cells against 26,841, 70.6% against
60%, and the base's area goal) and structure (the eight constant
``bkB_req_op[1]`` outputs, since listed under ``[[allow]]`` with their reason).

The scheduler's misses in the flow are its bank request outputs (``bkB_req_line``,
``bkB_req_data``). Their registers are clocked at 292 to 313 ps against the
253 ps mean latency that the output budget counts from, and the data path behind
them is three cells. The ECO stage's general repair changed 2,029 cells and
left 29,676 router violations in this crowded outline, so its guard kept the
routed layout. One cause-based ECO was tried on a copy of the database and is
not part of the flow: a second buffer for each leaf of the late output
registers, fed from higher in the tree (a copy of the clock gate where the tap
was a gate's output), setup repaired by resizing only, and delay cells on the
ends short of hold. It gave 0 router violations, setup -23.8 ps (TNS -145 ps) and
hold +8.2 ps at FF, under the +10 ps margin, so it was not kept. The write data
registers behind the gates of ``g_write_fields[1]`` and ``[3]`` gained only
10 ps, because a copied gate keeps the original's clock.

The light ECO
-------------

The flow reads the bank request outputs about 31 ps worse than sign-off. Both
count an output's budget from the clock pin of the register at the mean
arrival (``u_response.g_port[2].align_word[37]`` in sign-off), but the flow takes
that pin's early arrival for the capture edge (253.7 ps at SS with the 5%
derates) and sign-off its late one (300.7 ps), less 17.6 ps of reconvergence
credit in the flow. The full ECO therefore repaired 368 outputs that sign-off
finds met or 2.6 ps short, with 1,711 resized cells; it also put 202 port
buffers behind the hold buffers that routing had left on the outputs and about
400 hold buffers on ends that met hold by 10 ps, and its route of 5,650 nets
left 29,676 violations.

The ECO stage now runs a light scope from the routed layout whenever the full
one adds router violations (``fcec49f``): setup by cell sizes only, no port
buffers, hold repair only where an end misses, the same slew repair. On the
scheduler's route of ``714d681``, at 4 threads with the committed
``eco.tcl``, it changed 241 cells and rerouted 524 nets to 0 violations (flow
setup -30.6 ps at SS, hold +10.3 ps at FF, 2 min 36 s). Finish, GDS and views
were then made by the flow's own rules, and ``signoff run
signoff/final/l1d_sched.toml --only slack,electrical,routing`` read setup
+5.4 ps, hold +9.5 ps, no pin over a limit and a clean route (3 of 3 checks). The
cell and utilization goals of the final revision stay open in
``signoff/pending`` with their cause.

That layout's timing view still asked the top for a 1,250.05 ps period: the
sizing pass works from the worst end, stops where it no longer gains on the
outputs, and had left a register path in the replay queue
(``g_entry[3].port_reg[2]`` to ``valid_q[14]``) 0.37 ps short in the flow; the
top's partial run (``slack,electrical,routing,structure,frozen,crossings`` on
the release run's final top, ``a221486``) failed ``min_period`` on
``u_sched/clk`` by 0.048 ps. The light scope now repairs register paths first,
with the ports set apart for that pass (``df7967b``): 4 cells resized there,
then 256 for the outputs, 245 cells and 536 nets in all, 0 router violations,
register paths +9.6 ps in the flow and the view's period 1,240.4 ps. ``signoff
run signoff/final/l1d_sched.toml --only slack,electrical,routing`` on it: setup
+6.9 ps, hold +9.5 ps, 3 of 3 checks.

The same partial run of the final top found two more misses. Eight crossings
from the scheduler's constant ``bkB_req_op[1]`` outputs, which have no arc in
its view, were unlisted; they were first listed as a ``static`` crossing
(``9bfce68``), and are now held at 0 by a case analysis in a constraints file of
the final revision's top alone (``constraints/diadem_l1d.final.sdc``, read by its
sign-off configuration after each mode's, ``fd30cae``), since the top's whole
run also found the slices' eight pins behind them unconstrained; the static
entry then matched nothing and was dropped (``44a9607``, crossings 5 of 5). And 40 L2 fill data
registers (``u_l2_link.fill_data``) missed setup by up to 12.8 ps with 117 to
139 ps of hold slack at FF, behind chains of up to five hold buffers after
their input buffers. The top's ECO now takes hold buffers that serve one late
end alone off its path while their summed slow-corner delay stays within that
end's hold slack less the margin and 20 ps (``df7967b``, ``e9fcacc``): on the
final top's routed layout it took off 57, and on the base top's none, since no
end there misses setup.

Whole runs on the fixed layouts
-------------------------------

``signoff run signoff/final/l1d_sched.toml --record`` on the scheduler of
``8178292`` (55 min, ``final-sched-signoff-report.txt``): SIGNOFF OPEN, 27 checks
passed, open only its goals (32,383 synthesized cells against 26,841, 70.7%
utilization against 60%, and the base's die area goal), all three in
``signoff/pending``. Setup +6.9 ps at SS, hold +9.5 ps at FF, no pin over a
limit, 0 routing violations, IR 0.44% (VSS), 10.1 mW; frozen pins and outline,
equivalence, bench, coverage, mutants, gate-level simulation, LVS and DRC pass.

``signoff run signoff/final/diadem_l1d.toml --record`` on the top of ``8178292``:
the first whole run, with the faults planted in it, was stopped by the kernel's
out-of-memory killer in its faults check after 45 min (its process held 16.7 GB
beside the faults' builds on the 47 GB machine). Up to then every check had
passed but ``constrained`` (the slices' eight ``bkB_req_op[1]`` pins
unconstrained), with ``levels`` and ``goals`` open. The faults moved to the
final slice's run (``fd30cae``; SIGNOFF PASS, 30 checks passed, faults 19 of 19,
16 min, ``final-slice-signoff-report.txt``) and the final-only constraints file
came in. The second whole run (``44a9607``, 40 min,
``final-top-signoff-report.txt``): SIGNOFF OPEN, 28 checks passed, open
only ``levels`` (the scheduler's own OPEN) and ``goals`` (the base's die area
and the revision's own cell count over the levels, both in
``signoff/pending``). Setup +19.3 ps at SS and hold +15.7 ps at FF on the
partitions' views, IR 0.95 (VSS)%, 210.7 mW in all, frozen pins and outline against
the base's routed top, 0 routing violations, LVS and DRC pass.

Project checks on the final layouts
-----------------------------------

Run in the final tree at ``8178292`` (``make -k CHECK_STAGE=final check-scan
check-reset-x check-layout check-flat-timing check-ir-levels check-two-slot``,
with the layouts' files held so that make did not rebuild them): scan shift
passes on every chain of the three levels and the reset check on the top's RTL
and both placed partitions; flat timing gives setup +7.2 ps at SS (+89.9 ps
across partition boundaries) and hold +10.3 ps at FF in both modes; IR over the
levels sums to VDD 1.106% and VSS 1.381% against 3%, each level within its
share. ``check-layout`` fails as the base does: clock skew over 25 ps at every
level (slice 42.9 ps, scheduler 42.6 ps, top 75.1 ps on ``clk`` at SS), the
18.9 um south channel, and the scheduler's start utilization on the final
netlist, 54.5% against the 54% that the check allows the final revision. The
replayed store count first failed there with 85 errors, because the check ran
the bench without the final define; with it (``1a59464``) it passes, and its
late case fails as it must.

Testbench
---------

The same testbench runs both revisions, with the final revision's behaviour
behind the define ``L1D_FINAL`` (``tb/README.rst``). On the final RTL every run
passes in the simulator (13 runs, and random seeds 7 to 40, resets 1 to 12,
atomic 1 to 21), sign-off's coverage reads 100% lines and 99.3% branches at the
top, and the 19 planted faults of the atomic logic are each caught
(``signoff/final_faults.toml``; rerun with the patches in the final tree by
``signoff run signoff/final/diadem_l1d.toml --only faults`` at ``a221486``: 19 of
19 passed, 463 s). The workload on the final RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - loads per cycle
     - 3.237
     - 3.237
   * - peak loads per cycle
     - 4.0
     - 4.0
   * - load latency (cycles)
     - 7
     - 7
   * - peak atomics per cycle
     - \-
     - 4.0
   * - mixed requests per cycle
     - \-
     - 3.007
   * - atomic latency (cycles)
     - \-
     - 7

The final top first stopped at placement: its flow check found 8 unconstrained
endpoints, the slices' ``bkB_req_op[1]``. The final scheduler ties that output
low (it sends ops 2 and 3 as loads), its view has no arc there, and the final
slices check the pin. The flow check now takes an endpoint fed only by partition
outputs without arcs as constant (``3788789``; on the final top's floorplan it
takes the count from 4,902 to 4,894 when the constraints are left out, and the
rest still fail). The final top was then built on the final partitions' routed
views at 8 threads: global routing 30 tracks over, 0 router violations after
routing and after the ECO stage, flow setup +8.5 ps at SS and hold +15.6 ps at FF
(``pictures/final_top_final.png``). Its partitions' own misses are not in these
figures, since the top reads their views.

Not run
-------

``make signoff`` has not completed over both revisions (``release-run.rst``):
the final revision's whole runs above were run one by one in the working
build. The final top's layout flow does not read its final-only constraints
file, which only sign-off and the hand-off folder carry; the flow's own check
already takes the constant pins as constant. No gate-level simulation of the
final revision was made outside sign-off.
