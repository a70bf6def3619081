Hold in both modes, scan chains by clock
========================================

Every level was built again from synthesis with the flow of commit
``901b631`` (partitions with ``make slice-gds slice-final-views
sched-gds sched-final-views``, then ``make top-gds NUM_CORES=8`` on their
routed views). The figures before come from the runs in ``top-route.rst`` and
``slice-signoff.rst`` and from a build of commit ``969574e`` at NUM_CORES=4.

Shift-mode hold
---------------

The stages after placement repaired hold under the functional constraints
only, where ``rst_n`` and every path between ``clk_reg`` and ``clk`` have no
hold check. They now load the shift constraints as a second mode, with a
scene at each corner, and one hold repair covers all four scenes while it
keeps functional setup. The finishing stage reports hold per mode
(``final_corners.rpt``)::

    slow: setup WNS -73.3 ps, TNS -332.0 ps; hold WNS 33.4 ps, TNS 0.0 ps
    fast: setup WNS 266.5 ps, TNS 0.0 ps; hold WNS 13.6 ps, TNS 0.0 ps
    shift_slow: setup WNS 4184.8 ps, TNS 0.0 ps; hold WNS 33.4 ps, TNS 0.0 ps
    shift_fast: setup WNS 4603.2 ps, TNS 0.0 ps; hold WNS 13.6 ps, TNS 0.0 ps

Scan chains
-----------

The chains were cut from one serpentine over all flops, so chain 15 of the
top ended on ``clk_reg`` flops. Each chain now starts and ends on the main
clock, and the ``clk_reg`` flops sit in the middle of chain 12 behind two
``DLLx1`` lock-up latches. A first try put them at the head of chain 12,
where ``scan_in[12]``, timed on ``clk``, missed shift hold by 105 ps at SS
against ``clk_reg``'s delayed tree. Within a clock the flops of one clock
gate now stay together. Before, neighbouring flops on a chain often hung on
branches that part at the root, and a scan link across such branches needs
hold padding for the 5% derates on both (a slice link from
``u_bank0.line_data[169]`` to ``u_bank1.g_buffer[0].evict_q[131]`` shared
only the root buffer). The simulator shifts every chain of every placed
level (``make check-scan``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - source
   * - top shift hold at FF, flat
     - -66.1 ps
     - +12.5 ps
     - ``make check-flat-timing``
   * - top functional hold at FF, flat
     - +11.5 ps
     - +12.5 ps
     - ``make check-flat-timing``
   * - top setup at SS, flat
     - -128.6 ps
     - -72.6 ps
     - ``make check-flat-timing``
   * - top hold buffers (tree, routing and ECO stages)
     - 12,586
     - 7,428
     - stage logs
   * - slice hold buffers
     - 7,425
     - 3,820
     - stage logs
   * - scheduler hold buffers
     - 2,694
     - 829
     - stage logs
   * - slice setup at SS, flow's final report
     - -4.7 ps
     - +0.7 ps
     - ``final_corners.rpt``
   * - scheduler setup at SS, flow's final report
     - -21.9 ps
     - -4.9 ps
     - ``final_corners.rpt``
   * - clock skew at SS, slice and scheduler
     - 47.6 ps, 55.0 ps
     - 39.5 ps, 51.0 ps
     - ``report_clock_latency`` on the final SPEF, as ``make check-layout``
   * - top router violations after routing, after the ECO
     - 42,420, 44,492
     - 1,844, 20,275
     - router

Sign-off's ``structure`` and ``crossings`` pass on this top (``signoff run
--only crossings,structure``), read from a copy of its DEF in which the lock-up
latches' output nets were renamed. The netlist reader refuses a net named as
a cell, and the flow names them apart since commit ``48e1513``, which has not
been through a top run.

Clock skew
----------

On the slice the tree as built spans 28.9 ps by ``report_clock_latency``
(10.7 ps by the tree builder's own count). Hanging the SRAMs on the tree
adds 9 ps, because each SRAM buffer loads the net above a leaf buffer and
slows that leaf's flops, and the global routes add about 8 ps more on the
large gated branches (the 256-flop fill buffers). A second tree repair on
global routes (``repair_clock_tree``) took 3 ps off. Sizing each SRAM buffer
to the median register arrival brought the tag SRAMs to within 3 ps of it,
but left the figure within 1 ps. None of these is in the flow.

At the top the own flops are clocked about 150 ps after the partitions'
registers at FF (``u_l2_link`` FIFO flops at 487 ps on global routes against
``u_slice0/clk`` at 187 ps plus the slice's own tree). Most of the remaining
hold buffers sit on the slices' L2 request data into those FIFOs, and the
routing stage ran out of its 20% buffer cap there, so the top now allows 40%.

What was not run
----------------

- Whole sign-off runs at any level, and ``--only slack,electrical``.
- ``make check-layout``: the top's skew with the partitions' own trees was
  not measured after the change.
- The top still does not route (20,275 violations after the ECO), so its
  figures rest on a layout with shorts, and 241 top drivers have no
  parasitics in flat timing.
