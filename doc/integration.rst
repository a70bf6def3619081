Diadem-L1D integration notes
============================

Diadem-L1D is delivered as one hard block, closed in ASAP7 at 800 MHz at SS
(0.63 V, 100 C), with hold met at FF. Its outline at RTL freeze is
505.2 x 235.8 um. The core connects
on the north edge, L2 and the register host on the south edge, and the
cluster's packet-data ring enters on the west edge and leaves on the east. Port
behaviour is specified in the interface specification (``doc/interface.rst``).
These notes give what the chip must provide around the block.

Views
-----

The block and each of its hardened partitions are delivered with a netlist,
routed database, GDS, LEF, SPEF, SDC and Liberty for the slow and fast corners,
for both the base and the final revision. The partitions' views exist for the
base revision (``make slice-final-views sched-final-views`` writes
``build/PARTITION/views/``: the abstract LEF, and Liberty and SPEF at SS, TT and
FF, beside ``final.v``, ``final.gds`` and ``final.odb``, with the SDC in
``constraints/``). The top's own views wait for a layout that routes. The two revisions share the outline,
pins, partition shapes, macro placement and power grid, so one floorplan serves
both.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - level
     - instances
     - notes
   * - ``diadem_l1d``
     - the block
     - top level, routes M1 to M7
   * - ``l1d_sched``
     - ``u_sched``
     - scheduler and crossbar, routes M1 to M5
   * - ``l1d_slice``
     - ``u_slice0`` to ``u_slice3``
     - one hardened block placed four times, the east two mirrored, routes M1
       to M5, ten SRAMs each

The partitions' timing views are written one corner at a time, from an SDC
without driving cells, so that no view carries another corner's clock-to-output
or the clock port's driver in its arcs. The SRAM models have a typical view
only, so every figure through an SRAM is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - pin
     - edge
     - period
     - relation
   * - ``clk``
     - north centre
     - 1.25 ns
     - core clock, shared with the core and L2 ends of the ports
   * - ``clk_reg``
     - south
     - 5.0 ns
     - asynchronous to ``clk``, shared with the register host

The block assumes no phase relation between the two clocks, even where the chip
derives them from one source. Their only crossings are inside the block, in the
register port. In ``shift`` mode both clocks run at 10 ns from the tester.

Port budgets count from the mean arrival of the clock at the block's port
registers, not from the clock pin. The chip's clock tree should therefore aim
the block's ``clk`` pin so that this mean arrival, taken from the block's
Liberty, lines up with the clock at the core's and L2's own registers. Inside
the block the top's tree balances the partitions' insertion delays and keeps
the port registers within the sign-off skew bound of their mean.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block,
and every flop behind them uses a synchronous reset. The clocks must therefore
run while a reset is held. Either reset can be asserted alone or with the
other, at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - pin
     - minimum low time
     - the chip must
   * - ``rst_n``
     - 16 ``clk`` cycles
     - drive the same reset into the L2 end of the link and into the core,
       with ``clk`` running
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - hold the register host's ``reg_req`` low until the reset ends, with
       ``clk_reg`` running

``rst_n`` must also reset the L2 end of the link, because the L1 restarts with
all eight credits and no read outstanding, and would take an old fill under a
reused id as new data. The L2 end must:

* enter reset within 8 ``clk`` cycles of ``rst_n`` falling at its pin,
* send no fill and no credit while it is in reset,
* drop every fill that it has not sent when it enters reset,
* restart on the assumption that the L1 holds all eight credits,
* be ready to take requests within 8 cycles of ``rst_n`` rising, which is
  before the L1's first request after a reset can reach it.

A core reset writes nothing back, so dirty lines in the L1 are lost, and loads
in flight get no response. The core should be reset with the block, since it
would otherwise wait for those tags.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - bypasses both reset synchronizers, so each reset follows its pin
   * - ``scan_in``, ``scan_out``
     - 16
     - chains 0 to 7 in the slices (two each), 8 to 11 in the scheduler,
       12 to 15 in the top

``func`` mode has ``scan_en`` and ``test_mode`` at 0, and ``shift`` mode has
both at 1 with both clocks at 10 ns. Those are the two modes timed at sign-off.
The flops are muxed-D scan flops, the ring stages included, so the ring carries
scan data in ``shift`` mode. The chain lengths come with the stitched netlist.

Ring
----

``ring_out`` at each clock edge equals ``ring_in`` as sampled two edges
earlier. The block gives each end 625 ps of the cycle outside it, referenced to
the mean clock at its ring stages. The stages have no reset and keep shifting
through both resets. ``ring_in`` enters on the west edge and ``ring_out`` leaves
on the east edge, on M4 and M6, so the neighbouring blocks of the cluster
should put their ring pins opposite.

Port budgets
------------

The chip's logic may use the time given here outside the block, measured with
a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. Minimum
delays outside the block are taken as 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - interface
     - edge
     - outside the block
     - ports
   * - core load and store ports
     - north
     - 500 ps in, 560 ps out
     - ``ldN_*``, ``st_*``
   * - L2 link
     - south
     - 680 ps each way
     - ``l2_*``
   * - ring
     - west, east
     - 625 ps each way
     - ``ring_in``, ``ring_out``
   * - register port
     - south
     - 2.0 ns each way on ``clk_reg``
     - ``reg_*``
   * - every port in ``shift``
     -
     - 5.0 ns each way
     -

Every output of the block comes from a register, so nothing in the chip's
timing passes through the block in one cycle.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are on M7. The top straps M6 and M7
over the whole die and feeds the partitions, whose own grids have their pins on
M5. Of the 3% static IR budget per rail, 2% belongs to the top's grid and 1% to
each partition, measured from the block's M7 pins, so the chip's own grid up to
those pins is outside it. The SRAMs draw 73.6 mW in all (2.0 mW for each of the
32 data SRAMs and 1.2 mW for each of the 8 tag SRAMs), and the logic's share
comes from the workload run.

What the block expects of the core
----------------------------------

* No tag is reused on a port while a load with that tag is outstanding there.
* Every response is taken in the cycle it appears, since responses have no
  back-pressure.
* Responses can come back in any order, matched by tag. A load that hits
  without a bank conflict responds exactly 7 cycles after acceptance, and any
  other later.
* Stores get no response.
* In the base revision ``ldN_req_op`` and ``ldN_req_operand`` are ignored and
  are best tied to 0.

What the block expects of L2
----------------------------

* Eight credits at every reset, and one credit returned on ``l2_req_credit``
  for each request once L2 can take another.
* Requests performed in the order received, so that an evict of a line is
  written before a later read of the same line is served.
* Exactly one fill per read, carrying the read's id and the whole line, in any
  order, at most one per cycle, and never in the cycle of the read itself.
* The reset behaviour above. A fill or credit that breaks these rules is
  counted as a protocol error and dropped, and does not disturb the cache.
