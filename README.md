# Diadem-L1D

Diadem-L1D is a 64 KB, eight-bank, write-back L1 data cache for a multithreaded
packet core. Four load ports and a store port share eight single-ported banks.
A scheduler grants each bank one line a cycle, lets loads to one line share a
read, and parks losers in a replay queue, so the banks look like a multiported
array. A load that wins its bank and hits returns seven cycles after it is
accepted. The block is built in ASAP7 for 800 MHz as a top level (`diadem_l1d`)
with one scheduler partition (`l1d_sched`) and four copies of a bank-slice
partition (`l1d_slice`, ten SRAMs each).

![Routed top level](runs/pictures/top_final.png)

The design is **not signed off**. Both partitions are routed and their whole
sign-off runs pass on their own: the bank slice (SIGNOFF PASS on the layout of
`00327bd`, `runs/slice-signoff.rst`) and the scheduler (SIGNOFF OPEN on the
43.5 um outline of `15afa5a`, only its area goal open, `runs/sched-route.rst`).
The top level is taken to GDS, but its detailed route does not close (1,758
violations after routing and 13,330 after the ECO stage on the run of `72f6589`,
`runs/top-route.rst`). Every miss stands in
`signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit `e01c871`, and changed since only in the L2 link
(`96a2dd8`, for the top's route, `runs/top-route.rst`). A later RTL change needs a reason from
a report, a review or a failing test, named in its commit. The outlines at
freeze, from the routed layouts:

| level | die (um) | core (um) | start utilization on the base netlist |
|---|---|---|---|
| `l1d_slice` | 95.472 x 211.950 | 93.420 x 209.790 | 48.0% (the SRAM escape channels set the width) |
| `l1d_sched` | 43.524 x 211.950 | see the floorplan check | 41% (at 50%, 36.1 um wide, it does not route) |
| `diadem_l1d` | 505.224 x 235.830 | 503.118 x 233.550 | channels of 10.4 to 12.0 um |

## Targets

Each figure names its run and commit. The scheduler's come from its whole
sign-off run on the 43.5 um outline (layout of `15afa5a`, runs/signoff.csv),
the slice's timing from its whole run on the layout of `00327bd` (95.5 um; the
91.7 um slice has only flow figures so far), the top's from the flow on the run
of `15afa5a` and flat timing on the run of `runs/hold-modes-scan.rst`, and the
bench figures from CI on the head of main. SRAM timing rests on the kit's
typical-only view, so every slack is an estimate. The top's timing rests on a
layout with shorts.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | slice +30.3 ps (`00327bd`), scheduler +13.3 ps (`15afa5a`); top flat -72.6 ps (L2 request paths), top flow -38.0 ps on the run of `72f6589` | sign-off runs; `make check-flat-timing` (`runs/hold-modes-scan.rst`); `runs/top-route.rst` |
| hold | at FF as well | slice +20.3 ps (`00327bd`), scheduler +12.3 ps (`15afa5a`); top flat +12.5 ps in func and shift | sign-off runs, flat timing (`runs/hold-modes-scan.rst`) |
| register port clock | 200 MHz, asynchronous | constrained; its tree is delayed to the core clock's arrival for shift | `runs/top-route.rst` |
| scan shift | 100 MHz | every chain of every placed netlist shifts correctly; chains change clock only through lock-up latches | `make check-scan`, CI; `runs/hold-modes-scan.rst` |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC | sign-off `sdc` |
| port budgets | 500/560 ps core, 680 ps L2, 625 ps ring, 2.0 ns register port | partitions pass their own budgets; the top's were not judged by sign-off since `756fd94` | sign-off `slack` |
| load latency | at most 8 cycles | 7 | bench workload, CI |
| loads per cycle | about 3 on a uniform random stream, peak 4 | 3.237, peak 4.0 | bench workload, CI |
| size | about 109,000 cells, 40 SRAMs | 109,737 synthesized at `756fd94` (4 x 18,942 slice, 24,401 scheduler, 9,568 top); 40 SRAMs | sign-off `size` |
| area goals | slice 19,500, scheduler 7,700, top 112,000 um2 | slice 19,446, scheduler 9,225 (missed), top 113,620 placed (missed) | sign-off `goals` in CI |
| partition utilization | 50% on the base netlist | slice 49.2%, scheduler 41% at the start | floorplan logs, `runs/slice-floorplan.rst`, `runs/sched-route.rst` |
| top channels | at most 12 um | 10.4 to 12.0 um | `make check-layout` (`756fd94`) |
| routing layers | partitions M1 to M5, top to M7 | as specified | sign-off `routing` |
| SLVT share | at most 25% of cells | 0% at every level | `make check-layout` (`756fd94`) |
| static IR drop | within 3% per rail (1% each partition, 2% top) | slice 0.21% (`00327bd`), scheduler 0.49% (`15afa5a`); top 1.22% VDD with the nine-pair grid rebuilt on the routed top of `756fd94` | sign-off `ir` |
| routing | no violations | slice 0 (91.7 um, flow), scheduler 0 (`15afa5a`), top 1,758 after routing, 13,330 after the ECO (`72f6589`) | router, `runs/top-route.rst` |

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for layout pictures, KLayout's Python module for
the GDS merge, Verilator, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing check: lock, design, bench, coverage, mutants and goals on every level; the fast slice flow through global placement with its equivalence check; every level placed (the top on placed partition views), with early sign-off, the floorplan check, the scan shift check and the reset check, each also run once on a bad input, the IR sum's bad-input case, the count of the testbench's replayed store case (`make check-two-slot`) with its bad input, and the floorplan comparison of the two revisions with its bad inputs. This is the test command |
| `make signoff` | every level of both revisions from this checkout to GDS and routed views, the sign-off command whole on each level (`signoff/NAME.toml`, then `signoff/final/NAME.toml`), then the project's own checks on the final layouts of both (scan shift, four-state reset, layout, flat timing, IR over the levels), the replayed store count, the floorplan comparison of the revisions, and their bad-input cases. Its parts have been run one by one, not yet as one run |
| `make final-TARGET` | any target on the final revision: `eco/final.patch` applied to a copy of the tracked files in `build/final/tree`, built into `build/final` (`make final-slice-place`, `final-top-gds`, ...) |
| `make handoff`, `make final-handoff` | GDS, abstract LEF, netlist, Liberty and SPEF for SS, TT and FF, and SDC for each mode, of every level, in `build/handoff/base/DESIGN/` and `build/handoff/final/DESIGN/` (also `slice-handoff` and so on; `doc/integration.rst`) |
| `make check-same-floorplan` | the floorplan inputs and floorplan DEFs of both revisions compared, with a `-case` target that must fail |
| `make slice-freeze-pins` | writes a level's pin places to `flow/DESIGN/pins.frozen.tcl`, which then stands in for its `pins.tcl` (also `sched-`, `top-`) |
| `make slice-gds slice-final-views` | one partition through clock tree, routing, ECO, fill, GDS and its routed views (also `sched-`) |
| `make top-gds` | the top on the routed partitions' views (`PARTITION_VIEWS=place` uses the placed ones) |
| `make slice-place`, `sched-place`, `top-place` | one level up to placement (also `-synth`, `-floorplan`, `-views`, `-congestion`, `-check`, `-picture`, `-cts`, `-route`, `-eco`, `-finish`, `-final-picture`) |
| `make check-layout`, `check-flat-timing`, `check-ir-levels` | the project's own checks of the final layouts, each with a `-case` target that must fail |
| `make model` | the Murphi models of the L2 link and the grant pipeline (outside CI) |

Build products go to `build/`, which is best made a link to a scratch folder.
Runs repeat exactly at a fixed thread count (`NUM_CORES`, 4 by default).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, its reference model, L2 agent and register host, and simulation models of the SRAMs and the clock gate |
| `formal/murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and per-level settings |
| `tools/` | tool include, synthesis script, tool settings and versions |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | run records, sign-off excerpts and layout pictures |

## Open items

- The top's detailed route does not close: 1,758 violations after routing and
  13,330 after the ECO stage on the run of `72f6589`, with the L2 link's select
  chain, the 43.5 um scheduler and the 91.7 um slices (global routing 69 tracks
  over). The ECO stage must be bounded while the route is not clean
  (`runs/top-route.rst`).
- The scheduler is 43.5 um wide (9,225 um2, 41% start) against its 7,700 um2
  goal: about 1,500 nets cross its middle (`runs/sched-route.rst`). Its whole
  run on that outline gives SIGNOFF OPEN with only the goal open.
- The slice now has its 91.7 um outline (19,446 um2, 49.2% start), with the
  channel closure strips moved between the SRAM rows (`runs/slice-floorplan.rst`).
  Routed on its branch before the shared line-bus pin order, it ended at 0
  violations with hold +20.13 ps at FF, 0.17 ps under the earlier layout's. It
  has not been routed or signed off with that pin order.
- Clock skew over the flow's 25 ps aim (slice 39.5 ps, scheduler 51.0 ps).
- The final revision has its specification and grant-pipeline model with
  atomics, and its build, sign-off configurations, floorplan comparison and
  hand-off targets. Its RTL patch (`eco/final.patch`), bench cases and layout
  are not in yet, and the floorplan comparison in CI fails until the patch is
  there and the top's pins are frozen.
- Every miss stands in `signoff/pending` with its figure.
