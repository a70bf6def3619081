Final scheduler: where the cells go
===================================

The final revision's scheduler synthesizes to 32,383 cells against the base's
24,401 (+32.7%). Its own goal is 26,841 (the base plus 10%), and the
requirements expect about 8%. We measured where the new cells sit and tried RTL
changes that keep every port's behaviour and the grant rules as the
specification states them.

Every count here is from synthesis at SS with wires estimated by fan-out,
before repair, at 4 threads, on the tree of ``ee3d89c``. The current revision
is ``make final-sched-synth`` and the base ``make sched-synth``. Each candidate
is a scratch copy of ``eco/final.patch`` run as ``FINAL_PATCH=FILE make
final-sched-synth``, and ``eco/final.patch`` is unchanged. The module split,
the replay queue alone and the knockouts below ran a copy of the flow's
synthesis script in the scratch folder, with the same libraries, settings and
constraints, and it repeats the flow's 32,383 and 24,401.

Where the cells go
------------------

With the replay queue, the grant loop and the response path kept as separate
modules (no optimization across their borders, so the totals are 400 to 850
cells above the flat ones), the growth sits in the replay queue and in the
scheduler's own logic:

.. list-table::
   :header-rows: 1

   * - part
     - base cells
     - final cells
     - change
   * - ``l1d_replay_queue``
     - 12,694
     - 17,327
     - +4,633
   * - ``l1d_grant``
     - 970
     - 1,267
     - +297
   * - ``l1d_response``
     - 6,846
     - 6,858
     - +12
   * - ``l1d_sched`` own logic (port registers, write fields, records)
     - 4,736
     - 7,374
     - +2,638
   * - total, modules kept apart
     - 25,246
     - 32,826
     - +7,580
   * - total, flat (the flow's netlist)
     - 24,401
     - 32,383
     - +7,982
   * - registers, flat
     - 4,063
     - 4,899
     - +836

The replay queue synthesized alone, with every input and output given 350 ps
of the period, has 11,713 cells in the base and 16,895 in the final revision.

Taking one part of the patch out at a time from the flat netlist (scratch
copies, not functional, cumulative) splits the growth by what each part needs:

.. list-table::
   :header-rows: 1

   * - removed from the final revision
     - cells
     - saved
   * - nothing
     - 32,383
     -
   * - the load ports' operands in the replay queue (data in entries 0 to 3,
       the five-way write select of every entry's data, four read-outs)
     - 27,405
     - 4,978
   * - and each bank's write select (the banks take the store's candidate,
       as in the base), with the operand registers and candidate selects that
       only it reads
     - 25,550
     - 1,855
   * - and the rest (atomic bits, same-word and two-slot terms, eight word,
       data and mask registers in place of four)
     - 24,401 (base)
     - 1,149

So the replay queue's operands cost about 5,000 cells. Every entry's data now
takes a five-way select where the base wrote the store's data alone into
entries 4 to 15, and each load port reads its oldest entry's 64 bits through a
16-way select. The registers add 836: 256 operand bits at the load ports, 256
data bits in entries 0 to 3, 296 for eight write field registers in place of
four, and the atomic bits.

The replay entries each port can own
-------------------------------------

Port p takes the (p+1)-th free entry whenever its port register is valid, and
ready admits requests only while at most six entries are valid, so at most 11
are valid when they allocate. Port p's entries therefore lie in entries p to
p + 11. The base already uses the lower end for the store (entries 4 to 15).
Synthesis cannot know either end, so the final revision builds a five-way write
select into every entry and a 16-way read-out for every port. Masking the
allocation and the oldest-entry search with that span removes the selects,
fields and read-out terms of entries that a port cannot own, for every field
of the entry and not only the operand (diff against the final revision's
``l1d_replay_queue.sv``)::

   +  localparam int OWN_SPAN = N - READY_FREE_MIN + 5;
   +
   +  function automatic logic owns(int p, int i);
   +    return (i >= p) && (i <= p + OWN_SPAN);
   +  endfunction
   ...
   -        port_entry[p][i] = valid_q[i] & port_q[i][p];
   +        port_entry[p][i] = owns(p, i) & valid_q[i] & port_q[i][p];
   ...
   -      allocate[i] = {5{~valid_q[i]}} & rank;
   +      for (int p = 0; p < 5; p++) begin
   +        allocate[i][p] = owns(p, i) & ~valid_q[i] & rank[p];
   +      end

The reliance is asserted in the testbench. ``l1d_replay_owner_monitor``
(``cd6f532``) is bound into the replay queue, recomputes each valid port
register's entry from the valid bits and fails the run when it lies outside
p to p + 11 or when none is free. ``make check-two-slot`` binds it into the
cases run of both revisions (BENCH PASS), and ``make
check-replay-owner-case``, whose RTL lets ready stay high with seven valid
entries, fails on it as it must (port 0 takes entry 12 at cycle 13,924, in
both revisions). The span is also tight: a scratch copy with the span one entry
shorter fails ``+test=cases`` (17 errors), ``+test=atomic`` (93) and ``+test=random
+seed=1`` (stopped at 100).

The reliance now also has a formal proof, run as ``make prove-replay-span`` on
``1f9610c`` (the RTL and patch of ``f39377f``) with 4 jobs
(``formal/README.rst``). It takes ``l1d_sched`` whole with every input free and
every register outside the queue's valid bits, port bits and age matrix, the
port register valid bits, ready and the reset register cut to free values, and
proves in seven steps that a valid port register always finds a free entry in
entries p to p + 11. Thirteen of the fourteen runs passed (2 to 77 s each, 5
minutes in all); the base revision's step 5, which carries the occupancy count
over to registered counts, timed out at 290 s, and again when run alone,
although the same step passed in 75 s on the final revision. With the limit
raised to 900 s, the run on ``c0c96bd`` passed every step of both revisions
(the base's step 5 in 330 s, 5 minutes 41 seconds in all). The first run:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - final
   * - 1, order and port bits (``abc pdr``)
     - PASS, 63 s
     - PASS, 64 s
   * - 2, one oldest entry per port (``abc pdr``, queue)
     - PASS, 10 s
     - PASS, 8 s
   * - 3, removals and writes per port (``abc pdr``)
     - PASS, 15 s
     - PASS, 15 s
   * - 4, occupancy across an update (``abc pdr``, queue)
     - PASS, 16 s
     - PASS, 20 s
   * - 5, the same with registered counts (``smtbmc z3``, queue)
     - TIMEOUT, 291 s
     - PASS, 75 s
   * - 6, ready and port registers against occupancy (``smtbmc z3``)
     - PASS, 90 s
     - PASS, 77 s
   * - 7, the span (``abc pdr``)
     - PASS, 10 s
     - PASS, 11 s

So the proof is complete for the final revision and open at step 5 for the
base, and ``make prove-replay-span`` fails until that step passes within its
limit. ``make prove-replay-span-case`` checks the property alone from reset
on the RTL of ``tests/cases/replay_owner_ready.patch`` and fails in 23 s, as
it must. Its counterexample is the monitor's: ready is high with seven valid
entries, the next cycle has 12 valid and all five port registers valid, and
port 0 takes entry 12::

   step  reset  ready  port registers  grants  valid entries (15 to 0)  count
      5      0      1           11111   00000         0000000001111111      7
      6      0      0           11111   00000         0000111111111111     12
   step 6: port 0 takes entry 12, span 0 to 11
   step 6: port 4 takes no free entry, span 4 to 15

.. list-table::
   :header-rows: 1

   * - candidate
     - cells
     - change against the final revision
     - cell area (um2)
     - grant loop worst slack (ps)
     - TNS (ps)
   * - final revision (``eco/final.patch``)
     - 32,383
     -
     - 4,737
     - -110.7
     - -19,720
   * - ownership at allocation only
     - 31,568
     - -815
     - 4,609
     - -151.6
     - -22,549
   * - ownership at the read-out only
     - 29,854
     - -2,529
     - 4,442
     - -142.5
     - -25,087
   * - **ownership at both** (A)
     - **29,249**
     - **-3,134**
     - 4,356
     - -152.7
     - -19,271
   * - A, with each bank's mask register back to one per row (A+G)
     - 29,262
     - -3,121
     - 4,344
     - -110.6
     - -14,017
   * - A, with the candidate's data select folded into the read-out
     - 29,464
     - -2,919
     - 4,365
     - -127.6
     - -14,037
   * - base with the same ownership, for reference
     - 22,963
     - base -1,438
     - 3,392
     - -109.9
     - -11,316

A leaves the final revision 6,286 cells above the base with the same change,
and 19.9% above the base as it is. The mask register per row (G) is possible
because a bank reads ``bkB_req_mask`` only for a store, and one store is
granted a cycle at most, so the row copies of the base serve again. It gains
no cells, and its only effect is on the synthesis slack below. Its register
then no longer matches the specification's sentence that each bank has its own
mask register.

The grant loop itself is not changed by any of these. Its worst path runs from
a bank offer pin (``bk0_replay_valid`` or ``bk0_replay_port``) to the replay
queue's valid bits, age matrix or a credit count in every variant, and the
spread between -110.6 and -152.7 ps comes from how synthesis maps the rest of
the scheduler around it. By its own estimate of the layout, synthesis misses
the clock by 88 ps in the final revision, A and A+G alike (83 ps in the base),
on the output path of ``ev_load_accepted``. Only placement and repair can
decide the loop, and none was run.

The final revision's bench passes on A and on A+G, built with ``L1D_FINAL`` and
the ownership monitor bound, in the four-state simulator at one thread: the
twelve runs of the final revision (``+test=review``, ``review_reset``,
``cases``, ``random`` with seeds 1 to 6, ``resets +seed=1``, ``atomic`` and
``workload``), each ending in BENCH PASS. The workload figures are the final
revision's (3.237 loads per cycle, peak 4.0, latency 7, 4.0 peak atomics per
cycle, 3.007 mixed requests per cycle, atomic latency 7). The current revision
passes the same runs with the monitor.

What else was weighed
---------------------

The rest of the growth has a floor as long as the grant rules stay. Every
entry needs data, because 11 waiting atomics or stores can be joined by five
more. Each port needs 12 possible entries, so any allocation needs 60
port-entry pairs of write select, and A has exactly 60. Four atomics from the
replay queue and a store can win five banks in one cycle, so five read-outs
and a five-way select per bank are needed. A read-out per bank straight from
the entries would take 8 x 21 selects per bit against the 5 x 12 + 8 x 5 of
A. Registering the candidates per port and selecting after the registers
would put a select between the bank request registers and their pins, which
the partition budgets do not allow.

One write-data bus for all banks (at most one store or atomic granted per
cycle, the oldest one that passes its port's terms) changes the grant rule.
It has 28,639 cells alone and 26,815 with A, 26 under the goal, with the loop
at -112.1 and -120.3 ps (TNS -41,535 ps with A). The final revision's
``+test=atomic`` fails on it: atomics on ports 1 to 3 to four banks at one edge
answer at A+8, A+9 and A+10 (case A-4). It needs a change of the
specification's grant rules, a design review (R3-2 rejected such a bus for the
base) and the grant pipeline model, so it was counted and taken no further.

Layout of A+G
-------------

A+G was laid out once on the base's frozen scheduler floorplan (``make
BUILD=SCRATCH FINAL_PATCH=cand_ag.patch final-sched-gds`` on the tree of
``67feb0d``, whose RTL and layout scripts equal those of ``ee3d89c``; 4
threads, 10 minutes), beside the final revision's layout of ``8178292``. The
figures are the flow's own (its reports at each stage), not sign-off's, and
the flow reads the bank request outputs about 31 ps worse than sign-off
(``final-revision.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - final revision
     - A+G
   * - synthesized cells
     - 32,383
     - 29,262
   * - start utilization of the base's core
     - 54.5%
     - 49.9%
   * - global route, first routes over (tracks)
     - 89,362
     - 50,842
   * - setup / hold after the clock tree (ps)
     - +6.0 / +10.1
     - -6.7 / +10.0
   * - setup after global route (ps, TNS)
     - -59.8 (-7,159.8)
     - -34.1 (-499.6)
   * - setup / hold after the ECO stage (ps)
     - -25.8 / +10.3
     - -16.2 / +10.6
   * - router violations at the end
     - 0
     - 0

Partial sign-off runs on that layout (``signoff run signoff/final/l1d_sched.toml
--only slack,electrical,routing,goals`` and ``--only size,placement,goals``,
each with its own ``--out``, from a scratch checkout of ``e5fa550`` whose
build is the trial's) pass slack, electrical, routing, size and placement:
setup +17.4 ps at SS against the final revision's +6.9 ps, hold +10.1 ps
against +9.5 ps. The goals stay open: 29,262 synthesized cells against 26,841,
and utilization 64.3% against 60% (70.7% on the final revision), with the
base's die area goal.

The routed layout is pictured in ``pictures/final_sched_ag_final.png`` (made by
the flow's ``final-sched-final-picture`` target on the trial's build).

So the smaller replay queue also eases routing in the frozen outline and
starts under the 54% that the layout check allows the final revision. It has
had no whole sign-off run, and the final top has not been built on it.

Result
------

No set that keeps the port behaviour reaches 26,841. The best is A at 29,249
cells (-3,134, +19.9% over the base), with the bench passing, so
``eco/final.patch`` stays as it is and the cell goal stays open in
``signoff/pending``.

Not done or not checked:

* Only A+G was laid out (above), with partial sign-off runs only. No whole
  sign-off run or equivalence run was made on either candidate, and the crossing count of
  review R4-1 was not taken for them.
* A drops 28 registers that it makes constant: the port bits of entries that a
  port cannot own, and the load fields of entry 15, which only a store can
  take. Whether the sign-off RTL check follows them is not checked. If it
  does not, the RTL can leave those fields out, as it does the store fields of
  entries 0 to 3.
* The span's formal proof passes in both revisions with a limit of 900 s a
  step; at 290 s the base revision's step 5 timed out (above). The proof
  targets run in ``make signoff``, not in CI.
* Coverage, mutants and the grant pipeline model were not run, the last
  because no candidate that keeps the behaviour changes a grant rule.
* The response crossbar and the rest of the base's logic, about 6,900 and
  4,700 cells, were not reworked.
