First placement of every level
==============================

Every level was placed at full size with ``BANK_QUEUE_DEPTH`` at 5, from the
RTL of commit ``e01c871``
(``make all``, then ``make slice-congestion sched-congestion top-congestion``).
Timing is with scan flops swapped in and chains stitched, ideal clocks and
placement parasitics. The top reads each partition's abstract and its slow
timing view written from the placed partition.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - die (um)
     - utilization
     - WNS / TNS (ps)
     - hold (ps)
     - global route
   * - ``l1d_slice``
     - 22,280
     - 94.9 x 212.0
     - 52.7% placed
     - +25.4 / 0
     - +18.7
     - 35.8%, overflow 76
   * - ``l1d_sched`` before the fix
     - 28,858
     - 33.3 x 212.0
     - 63.0% placed
     - -11.4 / -467
     - +18.6
     - 114.8%, overflow 246,412 (depth 4)
   * - ``l1d_sched`` after the fix
     - 32,067
     - 36.1 x 212.0
     - 63.5% placed
     - +3.1 / 0
     - +17.9
     - 93.6%, overflow 77,942
   * - ``diadem_l1d``
     - 27,252
     - 487.8 x 236.0
     - 81.3% with partitions
     - +63.8 / 0
     - +18.9
     - 46.1%, overflow 248,950, M6 52.2%

Every level meets the goal of the first placement, a worst slack no worse
than -62 ps (5% of the period). No SLVT cell is used. Placement is legal, and
the flow's own checks (unconstrained endpoints, constraints that match
nothing, macros, supplies) and the floorplan check pass at every level.

Grant loop (DR-8)
-----------------

The longest register path of the scheduler runs from the replay queue's valid
bits through candidate choice, arbitration and ready::

    Startpoint: u_replay_queue.valid_q[9]$_DFF_P_
    Endpoint: ev_ready_low$_DFF_P_
               1144.55   data arrival time
                 35.52   slack (MET)

It has 27 cell levels and meets the cycle by 35 ps at placement, so the loop
fits as DR-8 expects. Routing detours in the crowded scheduler will take part
of that margin.

Scheduler routing
-----------------

At 33.3 um the scheduler needed 115% of its tracks (M3 142%, M5 151%). Every
shared bank request register drove all eight request buses on both side
edges, and the eight 256-bit line buses met at the word select, so about
2,457 nets crossed the middle of the block against about 1,130 tracks. The
worst setup path was the same fan-out::

    bk5_req_data[53] (output)   165.00  171.79   -6.79 (VIOLATED)

The RTL now keeps one copy of the request fields per row of facing banks and
picks each port's word beside the bank's pins, with a 2:1 chain per port up
the block. That added 2,175 cells and took usage to 93.6% (M3 104%, M5 107%).
A scratch run of the new RTL at 46.1 um read 72.8% usage and 9,866 tracks of
overflow, at the west edge's pin band. The scheduler outline is therefore
still open: about 46 um, which widens the die by about 13 um, or a better
spread of the bank pins between M2 and M4.

Top channels (DR-10)
--------------------

The floorplan check measures each channel piece. In the first top placement
(depth 4) the fullest was the south channel under ``u_slice1`` at 52.1%. In the
last one the fullest piece reads 29.0% and the vertical channels 24 to 26%,
because the larger scheduler spread the top's logic further. The top's global route overflows (248,950 tracks, M6 at 52.2% and M2 and M4
at 39,298 and 33,560 tracks over) in and above the south channel near
``u_slice2``'s west edge (236% at the worst spot), where the four slices' L2
request data and the 256-bit fill broadcast run. That is the next floorplan
change at the top.

Not run
-------

No clock tree, hold repair, routing or fast-corner timing yet. SRAM timing is
the kit's typical-only view with a 10% derate, so these slacks are estimates.
