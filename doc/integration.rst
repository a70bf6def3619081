Diadem-L1D integration notes
============================

Diadem-L1D is delivered as one hard block, closed in ASAP7 for 800 MHz at SS
(0.63 V, 100 C), with hold checked at FF. The floorplan stage builds its
outline from the partitions' outlines, at 481.8 x 243.9 um with the 91.7 um
slices. The core connects on the north edge, L2 and the register host on the
south edge, and the cluster's packet-data ring enters on the west edge and
leaves on the east. Port behaviour is specified in the interface specification
(``doc/interface.rst``). These notes give what the chip must provide around the
block.

Revisions
---------

The block ships in two revisions. The base revision is what the RTL freeze
holds. The final revision adds a 64-bit fetch-and-add on the load ports, inside
the banks and the scheduler's grant rule (see the interface specification,
section "Final revision"). Both have the same outline, pins, partition shapes,
macro placement and power grid, so the chip can take either one without a
change to its own floorplan. In the base revision ``ldN_req_op`` and
``ldN_req_operand`` are read by nothing and are best tied to 0.

The final revision is the committed tree with ``eco/final.patch`` applied,
which touches only the RTL and the testbench. Make copies the tree to
``build/final/tree``, applies the patch there and builds it with the same
Makefile into ``build/final``, so every target has a twin named
``final-TARGET``. Synthesis, placement, clock trees, routing and the ECO stage
are redone. The floorplan stage runs again as well, on exactly the base's
floorplan inputs. The partitions' core widths are fixed in their settings, and
a level's pin places are frozen in ``pins.frozen.tcl`` beside its ``pins.tcl``
(``make LEVEL-freeze-pins`` writes it from the base's floorplan), because the
pin placer would otherwise follow the larger netlist. The pins of all three
levels are frozen. ``make check-same-floorplan`` fails where a
floorplan input differs between the two trees, or where the two floorplan DEFs
differ in die, rows, tracks, pins, placed macros and cells, blockages or supply
nets. CI and ``make signoff`` run it on every level.

Views
-----

``make handoff`` collects the views of every level of the base revision in
``build/handoff/base/DESIGN/``, and ``make final-handoff`` those of the final
revision in ``build/handoff/final/DESIGN/``. Each folder holds the following.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - view
     - file
     - how it is made
   * - GDS
     - ``DESIGN.gds``
     - the finished DEF streamed out by KLayout with the kit's cell layouts
       (``flow/scripts/gds.py``). The top's GDS holds the partitions' own. The
       kit has no SRAM layout, so the SRAMs are empty cells.
   * - abstract
     - ``DESIGN.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the finished level, in
       the slow corner's view run
   * - netlist
     - ``DESIGN.v``
     - the finished netlist with scan stitched, written without the filler
       cells
   * - Liberty
     - ``DESIGN_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``write_timing_model`` on the extracted level, one corner in each run
       with only that corner's libraries loaded (with several loaded, every
       view takes the slow clock-to-output). The SDC is read with
       ``TIMING_VIEW`` set, which leaves out ``set_driving_cell``, because a
       driver on a clock pin would enter every arc of the view.
   * - SPEF
     - ``DESIGN_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``extract_parasitics`` with the kit's rules, in each corner's view run.
       The kit's rules have one RC corner, so the three files hold the same
       parasitics. Sign-off extracts its own, with maximum RC at SS and
       minimum RC at FF.
   * - SDC
     - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
     - the mode's constraints read on the finished level with the clock tree
       built, and written back by ``write_sdc`` (``flow/scripts/handoff_sdc.tcl``).
       They are plain commands in ps and fF, with propagated clocks, port
       delays referenced to the register clock pin nearest the mean arrival,
       and the driving cells. The final revision's top comes with one more
       file, ``diadem_l1d.final.sdc``, to be read after each mode's: it holds
       the scheduler's bit 1 of each bank request op at 0, which the final
       scheduler ties low and whose timing view has no arc.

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
on the east edge, all 1,152 pins on M4, with bit i of both at the same height
(pin places in the specification, section Floorplan). The neighbouring blocks
of the cluster should therefore put their ring pins opposite, on M4.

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

Partitions
----------

The top holds one scheduler and four slices of equal height, which stand on the
south channel, and drives every partition's ``clk`` from its own tree and its
``rst`` from a register. A partition therefore has one clock and one
synchronous, active-high reset, and nothing to synchronize at its boundary. In
``shift`` mode its ``clk`` runs at 10 ns from the tester, and ``scan_en`` holds
its flops in shift. The timing views leave the clock pin undriven, since the
top's tree drives it.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - partition
     - die (um)
     - pins by edge
   * - ``l1d_slice``
     - 91.746 x 211.950
     - east, on M4: ``bk0_*`` and ``bk1_*``, each bank level with its own logic
       band and in the scheduler's pin order, ``clk``, ``rst`` and ``scan_en``.
       South, on M3: ``l2_*``, ``fill_*``, ``way_lock``, ``ev_miss``, ``scan_in``
       and ``scan_out``.
   * - ``l1d_sched``
     - 43.524 x 211.950
     - north, on M3 and M5: ``ldN_req_*``, ``st_req_*`` and ``clk``. West, on M2:
       ``bk0_*`` to ``bk3_*``, ``ld0_rsp_*`` and ``ld1_rsp_*``. East, on M2:
       ``bk4_*`` to ``bk7_*``, ``ld2_rsp_*`` and ``ld3_rsp_*``. South: ``rst``,
       ``scan_*`` and ``ev_*``.

Every partition output comes from a register. The budgets below are the time
outside the partition, counted from the mean clock arrival at its registers: an
input arrives that late, and an output must be taken by the top in that time
before the next edge. A path between levels is split into 200 ps from the
sending register to its pin, 150 ps of top channel and repeater, and 900 ps in
the receiver, so an input arrives at 350 ps (400 ps for the scheduler's bank
requests, which take 250 ps to leave it) and an output has 1050 ps. Minimum
delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - partition
     - ports
     - input (ns)
     - output (ns)
   * - ``l1d_slice``
     - ``bk*`` (scheduler)
     - 0.40
     - 1.05
   * - ``l1d_slice``
     - ``l2_*``
     - 0.35
     - 1.05
   * - ``l1d_slice``
     - ``fill_*``, ``rst``, ``way_lock``
     - 0.35
     -
   * - ``l1d_slice``
     - ``ev_*``
     -
     - 1.05
   * - ``l1d_sched``
     - ``ld*``, ``st_*`` (core)
     - 0.65
     - 0.71
   * - ``l1d_sched``
     - ``bk*`` (slices)
     - 0.35
     - 1.00
   * - ``l1d_sched``
     - ``rst``
     - 0.35
     -
   * - ``l1d_sched``
     - ``ev_*``
     -
     - 1.05
   * - both
     - ``scan_*`` in ``func``
     - 0.775
     - 0.775
   * - both
     - every port in ``shift``
     - 5.5
     - 5.5

The core ports of the scheduler get the block's 500 ps in and 560 ps out plus
150 ps of top routing. In ``shift`` the top keeps 5.0 ns outside its own pins,
and a partition adds 0.5 ns of top routing to that.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are on M7. The top straps M6 and M7
over the whole die and feeds the partitions, whose own grids have their pins on
M5. The static IR budget is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - level
     - static IR drop per rail
   * - top grid, from the block's M7 pins
     - 2%
   * - each partition, from its M5 pins
     - 1%
   * - the sum over the levels
     - 3%

Each level's sign-off run holds it to its own share, and ``make
check-ir-levels`` sums the levels' drops per rail. The chip's own grid up to
the block's pins is outside this budget. The SRAMs draw 73.6 mW in all
(2.0 mW for each of the 32 data SRAMs and 1.2 mW for each of the 8 tag SRAMs),
and the logic's share comes from the workload run. Both revisions have the same
grid, and each is judged on its own workload.

Figures on the SRAM models
--------------------------

The kit gives its SRAMs one typical timing view, which the flow and sign-off
use at every corner, with a derate of 10% each way on the SRAMs in place of the
cells' 5%. The following are therefore estimates, in both revisions:

* every setup and hold slack on a path into or out of an SRAM, at SS and at FF,
  in the slices and in flat timing of the top,
* the arcs of the slice's Liberty views that pass an SRAM, at every corner, and
  with them the top's timing through the slices,
* the SRAM power, which is the specification's fixed figure per macro, and the
  IR drops that rest on it.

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
