Scheduler clock skew after routing
==================================

The scheduler's clock tree has 4,063 register clock pins behind 77 clock
gates, 11 to 12 levels deep. The clock tree stage asks the tree builder for
25 ps of skew, and the builder's own count after the tree is 11.2 ps
(latency 309.7 to 320.9 ps at SS). On the routed layout of release 1.0,
``make check-layout`` read 54.2 ps at SS and 30.7 ps at FF. We looked at
where the difference comes from and tried a change of the clock tree stage
in a scratch worktree. The change is not in the flow on main: it would give
both revisions' schedulers new layouts, and with them new tops and whole
sign-off runs, which did not fit in the session that made this study. Its
diff is given below.

Both layouts below were built with ``make sched-gds NUM_CORES=4`` in a
worktree, the base at ``f39377f`` (equal to the release's layout: same
check figures, same flow figures) and the change on top of it (``6636adf``,
a scratch branch that is not on main). Clock
arrivals were read at every register clock pin at SS without derates by a
scratch script on the flow's opening script (not committed), once after the
clock tree stage on placement parasitics with the stage's own wire settings,
and once on the extracted routed layout (``route.spef`` and ``final.spef``).

What moves
----------

The check takes the latest late arrival against the earliest early one. The
early and late arrival of one pin differ by 15.7 to 23.1 ps (median 20.1),
both after the tree and after routing, because the clock pins load the nets
less in the early analysis (0.338 against 0.462 fF on ``SDFHx1``). So the
check reads 32.3 ps right after the tree, and routing adds the rest by
spreading the late arrivals from 11.9 to 33.5 ps. The ECO stage moves no
arrival by more than 0.8 ps.

.. list-table:: Late arrival at SS, base, by the gate ahead of the register
   :header-rows: 1

   * - registers
     - count
     - after the tree (ps)
     - routed (ps)
     - shift (ps)
   * - behind a replay entry's entry gate
     - 1,056
     - 315.7
     - 327.6
     - +11.9
   * - behind a replay entry's store-data gate
     - 864
     - 315.1
     - 309.6
     - -5.5
   * - behind the other gates
     - 1,666
     - 315.0
     - 320.5
     - +5.5
   * - not gated
     - 477
     - 315.2
     - 319.2
     - +4.0

The registers of one replay entry's entry gate lie along the whole height of
the block. Entry 5's gate stands at
y = 93 um and its 66 registers at y = 17 to 190 um, so the first two
levels below the gate run 110 and 92 um up and down through the vertical line buses. Their
wire capacitance is 14.8 and 13.8 fF by the placement estimate and 25.2 and
21.0 fF extracted. The store-data registers of an entry sit together in the
bottom rows and are wired mostly across, on M4.

Cause
-----

The tree builder reckons with one capacitance per micron for each layer
(0.172 fF/um on M5), but the routed clock wires range from about 0.13 to
0.26 fF/um with their neighbours. Fitted over the 646 clock nets without a
spacing rule, M2 reads 0.26, M3 0.22, M4 0.15 and M5 0.23 fF/um, because the
vertical tracks carry the line buses and the horizontal ones carry far
less. Long nets gain most:

.. list-table:: Clock wire capacitance, extracted against estimated (base)
   :header-rows: 1

   * - clock nets
     - count
     - routed length (um)
     - ratio
   * - pins spanning 50 um or more
     - 70
     - 5,694
     - 1.48
   * - pins spanning less than 20 um
     - 387
     - 3,551
     - 1.08
   * - the trunk, which the tree builder gives double spacing
     - 25
     - 425
     - 1.01

The heavier loads slow the buffers that drive them (cell delay +4.3 ps on
average along a sink's path), while the wires' own delay changes by +0.8 ps.
The other suspects are small: 24% of the clock wire is on M2 and M3, which
puts the mean resistance at 24.3 ohm/um against the 19.3 of M5; the routes
are 1.14 times the pins' bounding boxes; no repair buffer sits on a clock
net (every driver is one of the 593 tree buffers, one of the 77 gates or the
clock port). Note that ``set_wire_rc -clock`` does not reach the tree
builder: with other values for it the tree came out the same cell for cell.

Change
------

The scratch clock tree stage gives every clock net whose pins span at least
``clock_spacing_span`` microns twice the usual spacing, as the trunk already
has, where a level sets that value. The scheduler sets 50 um, which takes in
71 nets. Spaced, the long nets extract at about 0.14 fF/um on M5, and the
entry gates' branches move +2.7 ps with routing instead of +11.9. The
store-data branches still come out early (-8.9 ps), since their short M4 wires
extract lighter than the estimate.

.. list-table:: Routed scheduler, base and change
   :header-rows: 1

   * - figure
     - base (``f39377f``)
     - change (scratch, ``6636adf``)
     - source
   * - clock skew at SS
     - 54.2 ps (285.2 to 339.4)
     - 48.4 ps (281.8 to 330.2)
     - ``make check-layout SIGNOFF_DESIGNS=l1d_sched``
   * - clock skew at FF
     - 30.7 ps
     - 26.4 ps
     - ``make check-layout SIGNOFF_DESIGNS=l1d_sched``
   * - spread of late arrivals at SS
     - 33.5 ps (305.9 to 339.4)
     - 27.6 ps (302.5 to 330.2)
     - scratch reading of ``final.spef``
   * - the same after the tree
     - 11.9 ps
     - 11.9 ps (same tree)
     - scratch reading of ``cts.odb``
   * - global route overflow
     - 12,219
     - 21,582
     - ``logs/route.log``
   * - global route setup and hold
     - -22.9 / +9.5 ps
     - -21.8 / +10.0 ps
     - ``global_route_summary.rpt``
   * - router violations after routing and ECO
     - 0 and 0 (none left from the 10th iteration)
     - 0 and 0 (none left from the 18th iteration)
     - ``route_drc.rpt``, ``final_drc.rpt``
   * - flow setup at SS (WNS, TNS)
     - -5.4 ps, -12.6 ps
     - +2.7 ps, 0
     - ``final_corners.rpt``
   * - flow hold at SS and FF
     - +35.0 ps, +12.3 ps
     - +33.3 ps, +12.0 ps
     - ``final_corners.rpt``
   * - sign-off clock skew, setup, hold
     - 34.4 ps, +13.3 ps, +12.3 ps
     - 26.4 ps, +26.5 ps, +12.0 ps
     - ``signoff run signoff/l1d_sched.toml --only timing,clocks,electrical,routing``
       (SIGNOFF PARTIAL, 9 passed) against the release's whole run

Setup gains on both readings. Hold at FF is 0.3 ps below the base's, both in
the flow's report and by sign-off (12.0 against 12.3 ps), above the 10 ps
hold margin of the flow's repair but not quite the base's figure. Sign-off's
other clock figures on the change are 306.0 ps of latency, 13.7 ps of port
skew and 32.6 ps of clock slew.

The layout check's lines, base and then change::

  ss clk: insertion 285.2 to 339.4 ps, skew 54.2 ps (earliest u_replay_queue.g_entry[14].g_store_fields.data_reg[54]$_DFF_P_/CLK, latest g_load_port[1].tag_reg[2]$_DFF_P_/CLK)
  ff clk: insertion 180.2 to 210.8 ps, skew 30.7 ps (earliest u_replay_queue.g_entry[15].g_store_fields.data_reg[8]$_DFF_P_/CLK, latest u_replay_queue.g_entry[9].bank_reg[3]$_DFF_P_/CLK)

  ss clk: insertion 281.8 to 330.2 ps, skew 48.4 ps (earliest u_replay_queue.g_entry[14].g_store_fields.data_reg[63]$_DFF_P_/CLK, latest u_replay_queue.g_entry[13].byte_reg[0]$_DFF_P_/CLK)
  ff clk: insertion 177.7 to 204.0 ps, skew 26.4 ps (earliest u_replay_queue.g_entry[14].g_store_fields.data_reg[63]$_DFF_P_/CLK, latest g_store_fields[3].data_reg[27]$_DFF_P_/CLK)

The clock tree stage logs ``clock spacing: 71 nets span 50 um or more``.

What was tried and not kept
---------------------------

Figures are the late spread and the check's reading on ``route.spef`` (base
33.4 and 54.1 ps there), from scratch copies of the flow on the base
placement.

- Clock wire values for the tree builder by direction (``set_wire_rc -clock``
  with 0.139 fF/um across and 0.229 up and down): the same tree as the base.
- Layer capacitances fitted on the base route (M2 0.260, M3 0.220, M4 0.151,
  M5 0.233 fF/um), set for the tree builder only: another tree, 28.9 and
  49.8 ps, routed clean.
- Double spacing on every level of the tree but the register nets (314
  nets): overflow 24,182, and the router still had 998 violations after 12
  iterations, where the base had none after 10. Stopped.
- Spacing from a 30 um span (154 nets): overflow 26,529 and 4,367 violations
  after six iterations. Stopped.
- The change with layer capacitances fitted on its own route (M2 0.248, M3
  0.187, M4 0.141, M5 0.176 fF/um) for the tree builder: 23.5 and 44.3 ps,
  45.6 ps by the check after the ECO, but the flow's setup fell to -26.8 ps
  (-72.1 ps at global route, on the bank request outputs).
- Estimates from the extraction rules for the tree builder, a setting of the
  layout tool's own: 26.0 and 47.1 ps, setup -57.6 ps at global route.
- The layout tool's own repair of a routed tree, run on the base route: its
  reading went from 54.1 to 51.4 ps, but the late arrivals spread 34.2 ps and
  setup fell to -20.8 ps.

The change, as the scratch branch has it (``flow/scripts/cts.tcl`` after
``clock_tree_synthesis``, and ``set clock_spacing_span 50`` in the
scheduler's settings)::

    if {[info exists clock_spacing_span]} {
      create_ndr -name clock_spacing -spacing *2
      set block [ord::get_db_block]
      set dbu [$block getDbUnitsPerMicron]
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
          continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
        if {[llength $xs] < 2} {
          continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        if {$span >= $clock_spacing_span} {
          assign_ndr -ndr clock_spacing -net [$net getName]
        }
      }
    }

What is not covered
-------------------

- At SS the check's 25 ps cannot be met by the tree alone while one pin's
  early and late arrivals differ by about 20 ps.
- The slice and the top do not set ``clock_spacing_span``, so their layouts
  are unchanged. A scratch build of the base slice with 50 um
  (``make slice-gds NUM_CORES=4`` with the setting added, not committed; 25
  nets spaced) routed clean, with the flow's setup at +2.1 ps and hold at
  +20.4 ps at FF, but the check read 35.7 ps at SS and 24.8 ps at FF against
  the release slice's 33.6 ps at SS. Its latest pins are SRAM clock pins,
  whose branches the spacing does not reach. No base slice was built beside
  it. The top, which routes its clock on M2 to M7, was not tried.
- The sign-off command's routing check holds the spaced nets to the LEF's
  spacing, not to the rule's. The router's own check on the final layout
  (``final_drc.rpt``) found no violation.
- The change is not in the flow on main, so neither revision's scheduler
  has it. The final revision's scheduler reads the same settings and would
  get the spacing too; it was not built with it.
- The top was not rebuilt on the changed scheduler's views, and flat timing
  was not run. The changed tree's mean late arrival at SS is 4.5 ps earlier
  (315.6 against 320.1 ps), which moves the scheduler's port timing by about
  that much.
- Of the sign-off command only ``--only timing,clocks,electrical,routing``
  ran on the change, not a whole run.
