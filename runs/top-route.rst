Top level: first route
======================

The top was taken through its clock tree, routing, the timing ECO, fill and
GDS on the routed partitions' views (``make top-gds NUM_CORES=8`` on the flow
of commit ``756fd94``; floorplan to routing about 30 minutes, ECO, fill and
GDS about 10). It does not route: the detailed router stops with 42,420
violations and the final layout has 44,492. Every later stage ran on that
layout, so that the sign-off run and the project's checks could see the rest.
The top ran on 8 threads, so ``make signoff`` at its default of 4 does not
repeat it exactly.

Pin access
----------

The first two attempts stopped in the router's pin access step: 5,086 of the
scheduler's pins and 1,384 of the slice's had no access point (the router's
lines are in "Tool log excerpts", section "Top level: first route").

A partition's pin is reached only where a track of its layer runs through its
middle. The partitions stood 12 um from the die's corner, which is on the M4
grid but not on the rows' 0.27 um pattern of M2 tracks (the scheduler's side
pins), and x = 12 um is off the M3 grid. The mirrored slices had a second
problem: the kit's M3 and M5 tracks have different offsets, and no mirrored
origin meets both. The fix is in the floorplans. The top moves each partition
west and down by less than 0.15 um to where all its pins meet the top's tracks
(and checks every pin), the scheduler keeps its side pins on M2 (on M4 its
global route read 49,839 tracks over), and the slice's south pins are on M3
alone. The die shrank from 505.9 x 235.95 to 505.2 x 235.8 um.

Clock tree
----------

The register port's tree is short (about 90 ps) and the core clock's long
(about 700 ps at the top's registers, since the partitions' own trees are
balanced into it). Flat timing after the tree read -285.3 ps of hold in shift
mode at FF from ``u_reg_port.u_front`` to ``u_reg_port.u_file``, because in
shift both clock pins carry the tester's clock. The tree stage now delays
``clk_reg``'s root with HB4 delay cells until its mean register arrival at SS
reaches ``clk``'s::

    clk_reg: 4 delay cells, mean arrival -9.4 ps behind clk

Hold repair still adds about 11,000 buffers at the top, most of them on input
ports whose minimum delay is 0 from the mean clock arrival, at registers up to
80 ps later than that mean (``u_l2_link.fill_data``).

Routing
-------

At the top's 0.10 layer adjustment global routing reads 6,380 tracks over
after placement, most of it in the two vertical channels beside the scheduler
and the south channel near them. The detailed router then starts at 191,198
violations and gives up with 42,420 left after 8 rounds, the count having
fallen too little from its peak (86,460 to 53,189 in 16 passes); the router
asks for more room there ("Tool log excerpts", section "Top level: first
route").

.. list-table::
   :header-rows: 1

   * - violation
     - count
   * - short
     - 15,381
   * - end-of-line keep-out
     - 11,805
   * - cut spacing
     - 5,974
   * - end-of-line spacing
     - 5,138
   * - metal spacing
     - 2,849
   * - others
     - 1,264

By layer, M6 has 11,050 and V6 3,976, then M3, M4, M5 and M7 about 5,300
each. By place, 94% of them lie between x = 192 and 312 um (the scheduler
stands at 226.8 to 278.9) and below y = 72 um (24 um bins)::

    y\x    192   216   240   264   288
      0   3558  1230   656  2917  4594
     24   1194  3628   391  3209  2043
     48   1357  5240     1  7118  2636
     72    202   518     0   353    24

That band holds the lower banks' buses between the scheduler and the inner
slices, the outer slices' buses climbing to M6 over the inner slices, the L2
request and fill wires from the slices' south edges, and, in the 12 um
channels themselves, about 850 L2 link cells, 700 hold buffers, 1,200 repair
buffers and 1,600 tap cells on each side of the scheduler. The layout
picture (``pictures/top_final.png``) shows M7 fanning up from the south
channel over the inner slices and the scheduler.

With violations left, extraction refuses the layout (7,412 connection faults)
unless told to keep the parasitics, so the top's stages after routing extract
with ``-allow_connection_faults`` and every timing figure below rests on
shorted nets.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells (taps and fill excluded)
   * - placement
     - +114.2
     - +17.5
     - 22,789
   * - clock tree
     - +2.4
     - +10.0
     - 26,964
   * - global route
     - -82.9
     - +11.9
     - 38,096
   * - ECO, on the router's layout
     - -130.3
     - +12.8
     - 39,937

The worst setup paths after the ECO run from ``u_slice3``'s L2 request pins
to the L2 link's FIFO beside the scheduler (-130.3 ps) and along the fill
broadcast to the outer slices (-67.5 ps).

Study of the violations
-----------------------

A scratch build of the same flow mapped the violations of the router's first
passes by layer, place and net, and tried one change at a time, each judged at
global route and after three router passes (single placements, which move the
count by up to half between runs that differ in five cells). In the channels
beside the scheduler about 60% of the violations' nets belong to the L2 link
and the fill broadcast, 20% to the outer slices' bank 1 buses, which climb
35 to 45 um there to their scheduler pins, 8% to the ring and 5% to banks 3
and 5. The scheduler's M2 pin bands are not the cause. The L2 link's FIFOs
(4 x 2 x 283 bits), the fill register and their buffers do not fit in the
south channel near the middle of the die, so the placer spreads them up both
side channels, about 550 of their cells above y = 72 um in each. Of the top's
11,874 hold buffers, 3,544 sit on the L2 link's scan paths, 2,967 on the
slices' L2 request data into the FIFOs and 2,789 on the ring.

.. list-table::
   :header-rows: 1

   * - change
     - global route, first pass
     - router, third pass
     - setup at global route (ps)
   * - none
     - 7,630
     - 82,434
     - -82.9
   * - hard blockage over both side channels
     - 64,121
     - not run
     - -458.1
   * - cell density capped at 25% in the side channels, y 24 to 110 um
     - 2,054
     - 81,509
     - -75.3
   * - the same with M6 at a 0.30 adjustment
     - 20,615
     - 48,009
     - -312.5
   * - density cap up to the top of the outer bank 1 pin bands
     - 89
     - 59,201
     - -276.6
   * - router settings (``-spread_off_track``, another seed)
     - 7,630
     - as without
     -

With the last cap the whole routing stage ended at 32,430 violations, of which
21,473 are in the south channel and 8,416 on the lowest M6 tracks over the
partitions, nearly all of them L2 nets. No floorplan or router setting closed
the route. The cap is not in the flow, because it does not close the route
and its timing at global route was worse.

Sign-off
--------

The whole run on this layout (``signoff run signoff/diadem_l1d.toml``, 50
minutes, half of it in DRC) ends::

    SIGNOFF FAIL diadem_l1d (not signed off): 21 passed; failed: structure,
    crossings, routing, ir, drc, lvs, slack, electrical, record

``top-signoff-report.txt`` holds its check lines. The partitions pass the
``levels`` check, which reads their own whole runs on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -120.5 ps at SS, ``u_slice3/l2_req_data[100]`` into its FIFO
       (6 endpoints); hold +12.8 ps at FF in func, -51.8 ps in shift (24
       endpoints: ``rst_n`` into the reset synchronizers and ``clk_reg`` to
       ``clk`` in the register port)
   * - routing, lvs, drc
     - 47,560 router violations, 323 shorts, 9,528 markers in 9 rules, all
       from the unfinished route
   * - electrical
     - slew over 0.32 ns at 72 pins at SS, on the same shorted nets
   * - ir
     - VDD 2.41% (16.8 mV), VSS 2.20% at ``u_slice2``, against the top's 1%
   * - structure
     - 18 unread inputs not listed (``reg_addr[1:0]``, ``reg_wdata[31:16]``,
       which the interface leaves unused); listed since, not run again
   * - crossings
     - scan chain 15 ends on ``u_reg_port.u_front.reg_rdata[23]`` (``clk_reg``)
       at ``scan_out[15]``, timed on ``clk``; the ``rst_n`` entry matches no
       crossing of the final netlist
   * - record
     - no top row in ``runs/signoff.csv``
   * - clocks, sdc, constrained, exceptions, equiv, rtl, bench, coverage,
       mutants, gatesim, power, macros, levels, goals
     - pass; clock latency 609 ps, skew 72.7 ps, port skew 38.9 ps, 210.9 mW
       on the workload

The project's own checks on the final layouts (``make check-layout
check-flat-timing check-ir-levels check-scan check-reset-x CHECK_STAGE=final``)
add:

- Flat timing across the hierarchy, each partition's netlist and SPEF at its
  instance: setup -128.6 ps at SS in func (the same L2 request paths), hold
  +11.5 ps at FF in func, where the worst path across a partition boundary is
  ``ld0_req_addr[29]`` into ``u_sched``, and -66.1 ps in shift. 240 of the top's
  drivers have no parasitics, because the extraction with faults leaves them
  out.
- Static IR over the levels: VDD 2.71% and VSS 2.58%, within the 3% of the
  specification, but the top's own share is 2.4% of its 1%.
- Clock skew over the flow's 25 ps aim at every level: slice 47.6 ps,
  scheduler 55.0 ps, top 110.0 ps on ``clk`` at SS.
- Scan shift through all 16 top chains and every partition chain of the final
  netlists, and the four-state reset check, pass.
- SLVT 0% at every level, channels 10.4 to 12.0 um, aspect ratio 2.14.

The L2 link's select chain
--------------------------

The link was changed as the study above asked (commit ``96a2dd8``, design review
R3): the arbitration stays, but the winning head reaches the request register
through a chain of 2:1 selects along the south channel, and each pair of slices
has its own fill register. The top was placed and globally routed on the
partitions' routed views of ``00327bd`` (``make top-place top-congestion
NUM_CORES=4``), three ways. Overflow is at the top's 0.10 layer adjustment.

.. list-table::
   :header-rows: 1

   * - run
     - tracks over
     - where
   * - old link, L2 pins along the south edge (``756fd94``)
     - 6,380
     - channels beside the scheduler and the south channel near them
   * - chain, L2 pins within 60 um of the scheduler's middle
     - 15,818
     - the link's registers and FIFOs spill into the channels beside the
       scheduler, below y = 80 um
   * - chain, the same, with the slices' L2 nets weighted 4
     - 79,965
     - FIFOs under their slices, the south channel full from x = 150 to 400 um
   * - chain, L2 pins along the south edge
     - 667
     - south channel near the scheduler

The last was taken to GDS (``make top-gds NUM_CORES=4``, 14 minutes). Its
detailed route does not close either, and fails worse than the old link's:
96,735 violations after 3 rounds, most of them shorts on M6 (30,293) and M7
(14,837) and cut spacing on V6 (11,188).

All but 30 of the violations lie below y = 80 um between x = 100 and 400 um:
in the south channel and on M6 and M7 over the slices' south bands. The 0.10
adjustment hides how full the channel is. Its cell area there reaches 50 to
75% in every 50 um from x = 100 to 350 um, and of the 24,000 cells in it,
5,978 are hold buffers and 3,271 rebuffers, against 1,459 FIFO flops. Before
hold repair at global route the top read -90.8 ps of hold (TNS -67,859 ps).
The stage reports list only the worst endpoints: the fill registers' and the
register port's data inputs after the tree, and the scan inputs of the link's
FIFO flops after repair, which were not broken down further. The next fix is
therefore the hold that the buffers repair (the top's clock tree against the
partitions' insertion delays, chain order against the tree's leaves), not a
further change of the link.

The merged flow at the top
--------------------------

With the L2 chain, the flow changes of ``runs/hold-modes-scan.rst``, the
nine-pair grid, the 43.5 um scheduler and 95.5 um slices rebuilt on the shared
line-bus order, the top went to GDS at commit ``15afa5a`` (``make top-gds
NUM_CORES=8``). Global routing read 3,210 tracks over at the routing stage, and
the detailed route again stops, with 57,875 violations after 9 rounds (7,049
end-of-line keep-outs on M4, 6,798 shorts on M6, 4,712 end-of-line keep-outs
and 4,287 shorts on M2 the most).

The flow's final report gives setup -118.4 ps at SS and hold +15.2 ps at FF in
both modes, on a layout with shorts. No sign-off run was made on it.

With the 91.7 um slice merged as well (its rows 1.128 um apart and the channel
closures between them, rebuilt on the shared line-bus order: 0 router
violations, flow setup +3.4 ps at SS, hold +18.6 ps at FF), the top ran again at
commit ``72f6589`` (``make top-gds NUM_CORES=8``, about 20 minutes). The narrower
partitions leave the channels their cells. Global routing read 69 tracks over,
and the detailed route came within reach: 1,758 violations after 18 rounds.

The ECO stage then made it worse: it added or resized 1,360 cells, routed 2,630
nets again and left 13,330 violations. The final layout reads setup -38.0 ps at
SS and hold +12.8 ps at FF in the flow. The picture ``pictures/top_final.png`` is
this layout. The next steps are an ECO stage that is skipped or bounded while
the route is not clean, and a route that closes the last 1,758.

The south channel at 20 um
--------------------------

The 1,758 violations of that run lay almost all in the south channel between
x = 160 and 280 um, below y = 20 um (Lef58EolKeepOut 716, shorts 331, end-of-line
spacing 300, cut spacing 205; M4, M2, M6 and M7 most). The channel's cells filled
x = 80 to 400 um to 45-65% and left both ends nearly empty: place_pins put the L2
pins between x = 129 and 326 um, and every FIFO's entries were spread over the
whole stretch (slice 3's at x = 100 to 260 um), drawn towards the pins. Of the
5,900 cells there, 1,371 were the FIFOs' flops, 1,100 hold buffers and 1,764
BUFx2.

Two fixes were tried from placement, each with the rest of the flow unchanged:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route (tracks over)
     - router violations
     - flow setup / hold (ps)
   * - ``72f6589``
     - 12 um south channel
     - 69
     - 1,758
     - -38.0 / +12.8
   * - fence
     - each slice's FIFO held in an inclusive region under its own slice
     - 517,783 at the first routes, 155,844 after
     - 391,612 (the router rests)
     - -350.1 / -70.0
   * - ``93cfc35``
     - 20 um south channel (partitions 8 um higher)
     - 295
     - 0
     - +52.9 / +13.0

With the FIFOs fenced, the four heads (4 x 283 bits) all run along the channel
to the select chain and the request register near the pins, and the channel
overflowed at once, so the fence was dropped. The taller channel gives the link
two thirds more tracks and room: the detailed route ends at 0 violations
after routing, and the ECO stage ends at 0 as well. The die grows to 481.8 x
243.9 um (117,516 um2), which widens the miss of the top's area goal (listed in
``signoff/pending``).

The ECO stage now keeps the routed layout when its own route leaves more
violations than routing did. The whole sign-off run of this layout
(``signoff run signoff/diadem_l1d.toml --record``, 43 min) passed every check
but three: electrical (one pin at 0.352 ns against 0.32 ns, below), levels (the
scheduler's GDS had no whole run of its own yet) and the area goal. Setup
+54.9 ps at SS and hold +12.9 ps at FF, 198.7 mW. Flat timing of the same
layout (``make check-flat-timing``) passes in both modes: setup +5.9 ps at SS,
hold +12.3 ps at FF, +63.5 ps and +34.0 ps across the partition boundaries.

The slew miss sits at the end of a 95 um wire over slice 2, from a BUFx10 in the
channel between slices 2 and 3 to a buffer in the channel beside the scheduler.
The router took it down into the south channel and back. A larger driver takes
off only 18 ps (BUFx24: 0.339 ns), because the wire sets the slew, and the
repair cannot place a buffer over a partition. The ECO stage therefore gives
such a load a buffer of its own half way to its driver, which legalization puts
in the nearest channel.

What is open
------------

- The top does not route. The L2 link has to leave the middle of the south
  channel, which is an RTL or partition pin change: a head select per slice so
  that each slice's FIFO can stand under its own slice, fill registers per pair
  of slices, or part of the slices' L2 pins moved off the south edge.
- About 12,000 hold buffers at the top, on the ring, the L2 request data and
  the L2 link's scan paths, take room in every channel.
- The top's timing, IR and power figures rest on a layout with shorts.
- Shift-mode hold at the top: the flow repairs hold under the functional
  constraints only, where ``rst_n`` and the ``clk_reg`` to ``clk`` paths are
  cut.
- The top's grid drops 2.4% against its 1% share.
- Scan chain 15 ends on a ``clk_reg`` flop; the stitch should end every top
  chain on a ``clk`` flop.
