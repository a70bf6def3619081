Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C)
with the functional constraints: 35 ps setup uncertainty, 5% derates on
cells and nets, 10% on the SRAMs, scan flops in and clock gates kept. Clocks
are ideal at placement and propagated after the tree, and the routed runs give
the sign-off command's figures (hold at FF), or flat timing for the top.
Overflow is the global router's total over every layer. SRAM timing
rests on the kit's typical-only view, so every slack here is an estimate.
DRC is the router's violation count; the sign-off deck's result is in the
record of the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - all
     - synthesis, depth 4 to 6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``first-synthesis.rst``
   * - 2
     - ``l1d_slice``
     - global route, depth 4, 14 floorplans
     - +5.7
     - 0
     - +23.4
     - 6,531 to 373
     - \-
     - 3,740
     - ``slice-floorplan.rst``
   * - 3
     - ``l1d_slice``
     - placement, depth 5
     - +25.4
     - 0
     - +18.7
     - 76
     - \-
     - 3,933
     - ``first-placement.rst``
   * - 3
     - ``l1d_sched``
     - placement, depth 4, shared request registers
     - -6.8
     - -136
     - +18.7
     - 246,412
     - \-
     - 4,124
     - ``first-placement.rst``
   * - 4
     - ``l1d_sched``
     - placement, request registers per row, word chain
     - +3.1
     - 0
     - +17.9
     - 77,942
     - \-
     - 4,531
     - ``first-placement.rst``
   * - 4
     - ``diadem_l1d``
     - placement, depth 5
     - +63.8
     - 0
     - +18.9
     - 248,950
     - \-
     - 4,087
     - ``first-placement.rst``
   * - 5
     - ``l1d_slice``
     - routed, whole sign-off
     - +20.0
     - 0
     - +0.7 at FF
     - 0 after routing
     - 0
     - 4,495
     - ``slice-signoff.rst``
   * - 6
     - ``diadem_l1d``
     - placement, ring pins spread
     - +103.1
     - 0
     - +19.2
     - 29,282
     - \-
     - 3,440
     - ``top-congestion.rst``
   * - 7
     - ``l1d_sched``
     - placement, pin bands (not kept)
     - +19.2
     - 0
     - +16.8
     - 50,869 (top 116,190)
     - \-
     - 4,531
     - ``sched-pins.rst``
   * - 8
     - ``l1d_sched``
     - global route, eleven outlines and strap pitches
     - +2.2 at 34%
     - 0
     - +22.7
     - 77,942 to 716
     - \-
     - 4,529
     - ``sched-route.rst``
   * - 9
     - ``l1d_slice``
     - routed, second whole sign-off
     - +30.3
     - 0
     - +20.3 at FF
     - 126 at placement
     - 0
     - 4,596
     - ``slice-signoff.rst``
   * - 10
     - ``l1d_sched``
     - routed, whole sign-off
     - +19.7
     - 0
     - +11.6 at FF
     - 731 at placement
     - 0
     - 4,860
     - ``sched-route.rst``
   * - 11
     - ``diadem_l1d``
     - routed with violations, whole sign-off
     - -128.6 flat
     - -511.7 flat
     - +11.5 func, -66.1 shift at FF, flat
     - 6,380 at placement (0.10)
     - 44,492
     - 5,077
     - ``top-route.rst``
   * - 12
     - ``diadem_l1d``
     - routed with violations, hold in both modes, chains by clock and gate
     - -72.6 flat
     - -479.8 flat
     - +12.5 func and shift at FF, flat
     - not read
     - 20,275
     - \-
     - ``hold-modes-scan.rst``
   * - 13
     - ``diadem_l1d``
     - L2 select chain, placed and routed on the partitions of ``00327bd``
     - -80.7 flow
     - -183.9 flow
     - +15.8 flow
     - 667 at placement (0.10)
     - 96,735
     - \-
     - ``top-route.rst``
   * - 14
     - ``l1d_sched``
     - 43.5 um outline, shared line-bus order, whole sign-off (``15afa5a``)
     - +13.3
     - 0
     - +12.3
     - 6,706 at placement
     - 0
     - 4,823
     - ``sched-route.rst``
   * - 15
     - ``diadem_l1d``
     - merged flow, L2 chain, 43.5 um scheduler, 95.5 um slices (``15afa5a``)
     - -118.4 flow
     - -323.7 flow
     - +15.2 flow
     - 3,210 at routing (0.10)
     - 57,875
     - \-
     - ``top-route.rst``
   * - 16
     - ``l1d_slice``
     - 91.7 um outline, closure strips between the rows (branch run before the shared line-bus order)
     - +31.9
     - \-
     - +20.13
     - 134
     - 0
     - \-
     - ``slice-floorplan.rst``
   * - 17
     - ``diadem_l1d``
     - merged flow, L2 chain, 43.5 um scheduler, 91.7 um slices (``72f6589``)
     - -38.0 flow
     - -72.9 flow
     - +12.8 flow
     - 69 at routing (0.10)
     - 1,758 after routing, 13,330 after the ECO
     - \-
     - ``top-route.rst``
   * - 18
     - ``l1d_slice``
     - 91.7 um outline, shared line-bus order, whole sign-off (built at ``069b221``)
     - +36.2
     - 0
     - +21.2
     - \-
     - 0
     - 4,271
     - ``slice-signoff-report.txt``
   * - 19
     - ``diadem_l1d``
     - L2 FIFOs fenced under their slices, 12 um south channel (not kept)
     - -350.1 flow
     - -12,842 flow
     - -70.0 flow
     - 517,783 at the first routes
     - 391,612
     - \-
     - ``top-route.rst``
   * - 20
     - ``diadem_l1d``
     - 20 um south channel (``93cfc35``), ECO slew pass (``3f593df``), whole sign-off
     - +53.1
     - 0
     - +12.9
     - 295 at routing (0.10)
     - 0
     - 4,119
     - ``top-signoff-report.txt``
   * - 21
     - ``l1d_sched``
     - whole sign-off rerun on its current GDS
     - +13.3
     - 0
     - +12.3
     - \-
     - 0
     - 4,823
     - ``sched-signoff-report.txt``
   * - 22
     - ``l1d_slice`` final
     - fetch-and-add, base outline and pins, whole sign-off (``3f593df``)
     - +10.9
     - 0
     - +21.2
     - \-
     - 0
     - 4,501
     - ``final-slice-signoff-report.txt``
   * - 23
     - ``l1d_sched`` final
     - fetch-and-add, base outline and pins (``714d681``), whole sign-off
     - -2.6
     - -2.6
     - +9.5
     - 30,575 at routing
     - 0
     - 6,087
     - ``final-sched-signoff-report.txt``
   * - 24
     - ``diadem_l1d`` final
     - on the final partitions' views (``3788789``)
     - +8.5 flow
     - 0 flow
     - +15.6 flow
     - 30 at routing (0.10)
     - 0
     - \-
     - ``final-revision.rst``
   * - 25
     - all, both revisions
     - ``make signoff`` on a clean clone of ``a221486``: layouts of both revisions rebuilt (base ones equal to those on record); slice PASS, scheduler OPEN, top's run stopped on a full disk, then stopped
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-run.rst``
   * - 26
     - ``l1d_sched`` final
     - light ECO, register paths first (``8178292``), whole sign-off: SIGNOFF OPEN (goals)
     - +6.9
     - 0
     - +9.5
     - 30,575 at routing
     - 0
     - 6,094
     - ``final-sched-signoff-report.txt``
   * - 27
     - ``diadem_l1d`` final
     - on the final views, ECO taking surplus hold buffers off (``8178292``), whole sign-off (``44a9607``): SIGNOFF OPEN (levels, goals)
     - +19.3
     - 0
     - +15.7
     - \-
     - 0
     - \-
     - ``final-top-signoff-report.txt``
   * - 28
     - ``l1d_slice`` final
     - whole sign-off with the atomic faults planted (``fd30cae``), layout of ``3f593df`` rebuilt equal: SIGNOFF PASS, faults 19 of 19
     - +10.9
     - 0
     - +21.2
     - \-
     - 0
     - 4,501
     - ``final-slice-signoff-report.txt``
   * - 29
     - ``diadem_l1d`` final
     - flat timing in the final tree (``8178292``), both modes
     - +7.2
     - 0
     - +10.3
     - \-
     - \-
     - \-
     - ``final-revision.rst``
   * - 30
     - ``l1d_sched`` final
     - synthesis with the replay entries each port can own (scratch patch on ``ee3d89c``, not in ``eco/final.patch``): 29,249 cells against 32,383, bench passes
     - -152.7
     - -19,271
     - \-
     - \-
     - \-
     - 4,356
     - ``final-sched-cells.rst``
   * - 31
     - ``l1d_sched`` final
     - the same with each bank's mask register back to one per row: 29,262 cells, bench passes
     - -110.6
     - -14,017
     - \-
     - \-
     - \-
     - 4,344
     - ``final-sched-cells.rst``
   * - 32
     - ``l1d_sched`` final
     - layout of A+G by the flow (scratch patch, tree of ``67feb0d``): 49.9% start, ECO stage's figures
     - -16.2
     - -150.3
     - +10.6
     - \-
     - 0
     - 4,344
     - ``final-sched-cells.rst``
   * - 33
     - all, both revisions
     - release run: ``make signoff`` on a clean clone of ``ee3d89c`` (03:33 to 07:50); base slice PASS, scheduler OPEN, top OPEN; final slice PASS, scheduler OPEN, top OPEN; WNS of the base top
     - +53.1
     - 0
     - +12.9
     - \-
     - 0
     - \-
     - ``release-run.rst``
   * - 34
     - ``l1d_sched``
     - scratch: clock nets spanning 50 um or more double-spaced (``6636adf``, not in the flow), sign-off timing and routing checks; layout check skew 48.4 ps at SS against 54.2
     - +26.5
     - 0
     - +12.0 at FF
     - 21,582 at routing
     - 0
     - 4,860
     - ``clock-skew.rst``
   * - 35
     - ``l1d_sched`` final
     - smaller replay queue in the patch (``f39377f``), whole run on the working build: SIGNOFF OPEN, goals only (29,262 cells, 64.3%)
     - +17.4
     - 0
     - +10.1
     - \-
     - 0
     - 5,538
     - ``final-smaller-queue.rst``
   * - 36
     - ``diadem_l1d`` final
     - final-only constraints read in the layout flow (``72ec041``): same netlist, 5,219 hold buffers in the routing stage's last repair, route stopped
     - \-
     - \-
     - \-
     - 14,014 tracks over 115%
     - 13,047
     - \-
     - ``final-smaller-queue.rst``
   * - 37
     - ``diadem_l1d`` final
     - on the smaller queue's scheduler, mode constraints alone (``4f8b7c3``), whole run: SIGNOFF OPEN on levels (the scheduler's OPEN) and die area; 118,578 cells over the levels (goal 119,753 met)
     - +18.4
     - 0
     - +15.8
     - \-
     - 0
     - 4,032
     - ``final-smaller-queue.rst``
   * - 38
     - ``l1d_slice``
     - make signoff on a clean clone of ``fa87725`` on a new machine: SIGNOFF PASS, figures equal to release 1.0 (its lock check found no limits beside the clone, run apart: pass)
     - +36.2
     - 0
     - +21.2
     - \-
     - 0
     - 4,271
     - ``signoff-run-fa87725.rst``
   * - 39
     - ``l1d_sched``
     - same run: SIGNOFF FAIL on clocks, sdc, constrained and exceptions alone, because the port audit did not finish in 60 minutes; run apart on the same layout it timed out again at full speed, so the configurations now give twice the time (``patience = 2``), with which they pass in 93 minutes
     - +13.3
     - 0
     - +12.3
     - \-
     - 0
     - 4,823
     - ``signoff-run-fa87725.rst``
   * - 40
     - ``diadem_l1d``
     - same run: SIGNOFF FAIL on levels alone (the scheduler's failed run), die area goal open, 27 passed
     - +53.1
     - 0
     - +12.9
     - \-
     - 0
     - 4,119
     - ``signoff-run-fa87725.rst``
   * - 41
     - ``l1d_slice`` final
     - same run: SIGNOFF PASS, 30 passed, faults 19 of 19, figures equal to the working build's run
     - +10.9
     - 0
     - +21.2
     - \-
     - 0
     - 4,501
     - ``signoff-run-fa87725.rst``
   * - 42
     - ``diadem_l1d``
     - scratch: estimates from the extraction rules and a slew margin of 35% in the top's settings, 4,425 hold buffers against 7,908; partial sign-off run, slack, electrical and routing pass
     - +50.1
     - 0
     - +12.3
     - \-
     - 0
     - \-
     - ``top-hold-estimates.rst``
   * - 43
     - ``diadem_l1d`` final
     - scratch: estimates from the extraction rules in the top's settings, 4,272 hold buffers against 7,663; partial sign-off run, slack, electrical and routing pass
     - +66.1
     - 0
     - +13.3
     - \-
     - 0
     - \-
     - ``top-hold-estimates.rst``
   * - 44
     - ``diadem_l1d``
     - scratch: south channel 12 um with the estimates from the extraction rules, pins placed afresh; global route 1,715 tracks over, router at 29,441 after four passes, stopped
     - -19.2
     - -71.4
     - +9.9
     - 1,715
     - 29,441
     - 4,156
     - ``top-hold-estimates.rst``
   * - 45
     - ``l1d_slice``
     - make signoff of ``8328202`` on a clean clone: SIGNOFF PASS, 28 passed, figures of release 1.0
     - +36.2
     - 0
     - +21.2
     - \-
     - 0
     - 4,271
     - ``signoff-run-8328202.rst``
   * - 46
     - ``l1d_sched``
     - same run: SIGNOFF OPEN on its die area goal alone, 26 passed, 100 minutes with patience 2, figures of release 1.0
     - +13.3
     - 0
     - +12.3
     - \-
     - 0
     - 4,823
     - ``signoff-run-8328202.rst``
   * - 47
     - ``diadem_l1d``
     - same run, estimates from the extraction rules: SIGNOFF OPEN on levels (the scheduler's OPEN) and its die area goal, 27 passed; 4,425 hold buffers against 7,908
     - +50.1
     - 0
     - +12.3
     - \-
     - 0
     - 3,746
     - ``signoff-run-8328202.rst``
   * - 48
     - ``l1d_slice`` final
     - same run: SIGNOFF PASS, 30 passed, faults 19 of 19
     - +10.9
     - 0
     - +21.2
     - \-
     - 0
     - 4,501
     - ``signoff-run-8328202.rst``
   * - 49
     - ``diadem_l1d`` final
     - same layouts, every check but drc, levels and record: 25 passed; power, ir and the cells-over-levels goal fail for want of the final scheduler's run; 4,303 hold buffers against 7,663
     - +64.9
     - 0
     - +13.3
     - \-
     - 0
     - 3,693
     - ``signoff-run-8328202.rst``
   * - 50
     - all, both revisions
     - make signoff of ``c56f46d`` on a clean clone, new machine, to its end (10:28 to 12:55): slices SIGNOFF PASS, schedulers and tops SIGNOFF OPEN on goals and levels only, base figures as rows 45 to 47; project checks pass but the layout check (skew, south channel) and the final revision's flat timing case with a net left out of the SPEF
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``signoff-run-c56f46d.rst``
   * - 51
     - ``l1d_sched`` final
     - same run: SIGNOFF OPEN on its goals (die area, cells, utilization), 27 passed
     - +17.4
     - 0
     - +10.1
     - \-
     - 0
     - 5,538
     - ``signoff-run-c56f46d.rst``
   * - 52
     - ``diadem_l1d`` final
     - same run, whole: SIGNOFF OPEN on levels (the scheduler's OPEN) and its die area goal, 28 passed; 209.9 mW, drop 0.80%
     - +64.9
     - 0
     - +13.3
     - \-
     - 0
     - 3,693
     - ``signoff-run-c56f46d.rst``
   * - 53
     - ``diadem_l1d`` RTL
     - directed simulations at the ports for the interface statements: queue depth 5, handshake edges, counters 6, 11 and 13, ready; counter 11 starts at R+5, not R+3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``interface-probes.rst``
