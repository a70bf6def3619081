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

**Release 1.0 is commit `ee3d89c`.** One `make signoff` run on a clean clone
of it built every level of both revisions from the committed files and ran the
sign-off command whole on each, then the project's own checks
(`runs/release-run.rst`). What is signed off: the bank slice, SIGNOFF PASS in
both revisions. What is not: the scheduler is SIGNOFF OPEN in both revisions,
on its die area goal (9,225 um2 against 7,700) and, in the final revision, on
its own cell and utilization goals (32,383 cells against 26,841, 70.7% against
60%); the top is SIGNOFF OPEN in both, on its die area goal (117,516 um2
against 112,000), the scheduler's OPEN and, in the final revision, its own cell
goal. Every other check of the sign-off command passes at every level. Of the
project's own checks, the layout check fails on clock skew over the flow's
25 ps aim, the 18.9 um south channel against 12 um and the final scheduler's
start utilization; the rest pass. Every open item stands in `signoff/pending`
with its best figure and cause, and in Open items below.

Since `ee3d89c` main has changed the final revision's patch, the top's wire
estimates, the testbench, the formal proofs, the records, make signoff and the
synthesis step, which now fails when it cannot read its constraints. The patch
keeps each load port's replay fields and read-out on the entries that port can
own, with one store mask register per row of banks (`f39377f`), which takes the
final scheduler from 32,383 to 29,262 cells; `make prove-replay-span` proves
that span in both revisions (`runs/final-smaller-queue.rst`). The top's layout
stages estimate wires from the extraction rules instead of the kit's per-layer
values, which had put the top's long gated clock leaves up to 90 ps later than
extraction does (`c03a9b5`, `3dd66f0`; `runs/top-hold-estimates.rst`), so the
base top needs 4,425 hold buffers against 7,908 and the final top 4,303 against
7,663. Both scheduler configurations give the tools twice the sign-off
command's default time (`patience = 2`; `runs/signoff-run-fa87725.rst`), and
make signoff keeps a level's passed or open run while its content key is
unchanged, so a stopped run goes on where it stopped.

A `make signoff` on a clean clone of `c56f46d` ran to its end over both
revisions on a new machine, in 2 h 27 min (`runs/signoff-run-c56f46d.rst`).
The slice is SIGNOFF PASS in both revisions. The scheduler is SIGNOFF OPEN on
its goals alone, the die area in both and, in the final revision, its cells
(29,262 against 26,841) and utilization (64.3% against 60%). The top is
SIGNOFF OPEN on the scheduler's OPEN and its die area goal alone in both, and
the final top's cells over the levels are within their goal (setup +64.9 ps,
hold +13.3 ps). Of the project's checks, the layout check fails on clock skew
and the south channel as before, and the final revision's flat timing case
with a loaded net left out of the top's SPEF passed where it must fail, a fault
of that check (Open items); the rest pass. The commits after `c56f46d` change
documents, records and the pending list's project rows only. Release 1.0 is still `ee3d89c`. The base
revision's RTL, constraints and partition layouts are those of the release,
and its top's layout changed with the wire estimates.

## RTL freeze

The RTL is frozen at commit `e01c871`, and changed since only in the L2 link
(`96a2dd8`, for the top's route, `runs/top-route.rst`). A later RTL change needs a reason from
a report, a review or a failing test, named in its commit. The outlines at
freeze, from the routed layouts:

| level | die (um) | core (um) | start utilization on the base netlist |
|---|---|---|---|
| `l1d_slice` | 91.746 x 211.950 | 90.666 x 210.870 | 49.2% (the SRAM escape channels set the width) |
| `l1d_sched` | 43.524 x 211.950 | 41.472 x 209.790 | 41% (at 50%, 36.1 um wide, it does not route) |
| `diadem_l1d` | 481.788 x 243.918 | 479.682 x 241.650 | channels of 12 um beside the partitions, 18.9 um south of them |

The partitions' core widths and every level's pins (`flow/DESIGN/pins.frozen.tcl`)
are fixed, so that the final revision keeps the base's floorplans.

## Targets

Each figure names its run. The sign-off figures of both revisions and the
project's checks come from the make signoff run on a clean clone of `c56f46d`
(`runs/signoff-run-c56f46d.rst`, figures in `runs/signoff.csv`). Every level
but the final top gave there to the last digit the figures recorded from
earlier runs (`runs/release-run.rst`, `runs/final-smaller-queue.rst`,
`runs/signoff-run-8328202.rst`). Bench figures come from the sign-off bench,
in that run and in CI, which give the same figures. SRAM timing rests on the
kit's typical-only view, so every slack is an estimate.

| target | specification | measured (base) | run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | slice +36.2 ps, scheduler +13.3 ps, top +50.1 ps; flat +5.9 ps (+131.8 ps across partition boundaries) | whole sign-off runs; `make check-flat-timing` |
| hold | at FF as well | slice +21.2 ps, scheduler +12.3 ps, top +12.3 ps; flat +12.3 ps in func and shift (+34.7 ps across boundaries) | whole sign-off runs; flat timing |
| top hold buffers | none; reported | 4,425 in the final netlist (7,908 in release 1.0) | the make signoff run of `8328202` |
| register port clock | 200 MHz, asynchronous | constrained; its tree is delayed to the core clock's arrival for shift | sign-off `clocks` |
| scan shift | 100 MHz | every chain of every placed netlist shifts; chains change clock only through lock-up latches | `make check-scan`, CI |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC | sign-off `sdc` |
| port budgets | 500/560 ps core, 680 ps L2, 625 ps ring, 2.0 ns register port | met at every level | sign-off `slack` |
| load latency | at most 8 cycles | 7 | bench workload, CI |
| loads per cycle | about 3 on a uniform random stream, peak 4 | 3.237, peak 4.0 | bench workload, CI |
| size | about 109,000 cells, 40 SRAMs | 109,977 over the levels (4 x 18,942 slice, 24,401 scheduler, 9,808 top); 40 SRAMs | top sign-off `levels` figure |
| area goals | slice 19,500, scheduler 7,700, top 112,000 um2 | slice 19,446; scheduler 9,225 and top 117,516 (missed) | sign-off `goals` |
| partition utilization | 50% on the base netlist | slice 49.2%, scheduler 41% at the start | floorplan stage logs |
| top channels | at most 12 um | 12 um between partitions, 18.9 um south of them (missed) | `make check-layout` |
| routing | no violations | 0 at every level | sign-off `routing` |
| static IR drop | within 3% per rail (1% each partition, 2% top) | slice 0.21%, scheduler 0.49%, top 0.79%; summed VDD 1.217%, VSS 1.280% | sign-off `ir`, `make check-ir-levels` |
| power | reported | slice 46.6 mW each, scheduler 9.7 mW, top 208.1 mW in all | sign-off `power` |
| clock skew | flow aim 25 ps | sign-off: slice 21.6, scheduler 34.4, top 92.0 ps; `make check-layout`: slice 33.6, scheduler 54.2, top 79.8 ps at SS (missed) | whole sign-off runs; `make check-layout` |
| SLVT share | at most 25% of cells | 0% at every level | `make check-layout` |

The final revision, from the same run unless a row names another:

| target | measured (final) | run |
|---|---|---|
| cells against the base | slice +4.8%, scheduler +19.9% (29,262 against 24,401; expected 8%, open) | synthesis of the final tree at `f39377f` (`doc/specification.rst`) |
| core clock, hold | slice +10.9 ps / +21.2 ps (SIGNOFF PASS); scheduler +17.4 ps / +10.1 ps (SIGNOFF OPEN: goals); top +64.9 ps / +13.3 ps (SIGNOFF OPEN: levels, die area goal) | whole sign-off runs (`runs/final-top-signoff-report.txt`) |
| top hold buffers | 4,303 in the final netlist (7,663 on the layout of `4f8b7c3`) | the make signoff run of `8328202` |
| flat timing | setup +7.2 ps at SS (+141.1 ps across partition boundaries), hold +10.6 ps at FF in both modes (+35.1 ps across boundaries) | `make final-check-flat-timing` |
| static IR drop | slice 0.21%, scheduler 0.52%, top 0.80%; summed VDD 1.250%, VSS 1.320% against 3% | whole runs; `make final-check-ir-levels` |
| power | slice 47.1 mW, scheduler 9.6 mW, top 209.9 mW in all | whole runs |
| clock skew | sign-off: slice 23.0, scheduler 24.4, top 95.9 ps; `make check-layout`: slice 42.9, scheduler 43.0, top 70.6 ps at SS against the 25 ps aim (open) | whole runs; `make final-check-layout` |
| cells, area goals | scheduler 29,262 cells and 64.3% against its own 26,841 and 60%; 118,578 cells over the levels against 119,753 (met); die areas as the base's (open) | whole runs |
| replay entry span | each port's entry lies in p to p+11, proved in both revisions (14 steps, 5 minutes 41 seconds) | `make prove-replay-span` at `c0c96bd`; the bad-input case fails as it must |
| hand-off views | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes, for every level of both revisions; the final revision's 11, 11 and 12 files built again for the smaller replay queue, each fast view's first clock arc about 0.6 of the slow one (slice 200.5 against 345.1 ps, scheduler 233.4 against 398.4, top 254.9 against 413.2) | base: `make handoff` in the release run's clone of `ee3d89c` (`runs/handoff.rst`); final: `make final-handoff` on the working build at `4f8b7c3`; both again, with the tops' new layouts, in the clone of `8328202` (11, 11, 11 and 11, 11, 12 files) |
| workload | 3.237 loads per cycle, peak 4.0, latency 7; 4.0 peak atomics per cycle, 3.007 mixed requests per cycle, atomic latency 7 | bench workload with `L1D_FINAL`, in the final whole runs |
| atomic faults | 19 of 19 caught | sign-off `faults` in the final slice's whole run (`signoff/final_faults.toml`) |
| floorplans | equal to the base's at every level | `make check-same-floorplan`, CI |

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for layout pictures, KLayout's Python module for
the GDS merge, Verilator, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing check: lock, design, bench, coverage, mutants and goals on every level; the fast slice flow through global placement with its equivalence check; every level placed (the top on placed partition views), with early sign-off, the floorplan check, the scan shift check and the reset check, each also run once on a bad input, the IR sum's bad-input case, the counts of the testbench's replayed store and full grant cases (`make check-two-slot`, which also binds the replay entry ownership monitor) with their bad inputs, and the floorplan comparison of the two revisions with its bad inputs. This is the test command |
| `make signoff` | every level of both revisions from this checkout to GDS and routed views (two flows side by side, the final revision's built while the base's runs go on), the sign-off command whole on each level with `--record` (`signoff/NAME.toml`, then `signoff/final/NAME.toml`), then the project's own checks on the final layouts of both (scan shift, four-state reset, layout, flat timing, IR over the levels), the replayed store and full grant counts, the floorplan comparison of the revisions, the replay span proof, and their bad-input cases. A level whose run passed or stood open is not run again while the sign-off command's version, its lock comparison and the tracked files that build and judge the level are unchanged (keys in `build/signoff-keys`), so a stopped run goes on where it stopped; a whole run takes about seven hours on this machine. Its run on a clean clone of `ee3d89c` is the release run (`runs/release-run.rst`) |
| `make final-TARGET` | any target on the final revision: `eco/final.patch` applied to a copy of the tracked files in `build/final/tree`, built into `build/final` (`make final-slice-place`, `final-top-gds`, ...) |
| `make handoff`, `make final-handoff` | GDS, abstract LEF, netlist, Liberty and SPEF for SS, TT and FF, and SDC for each mode, of every level, in `build/handoff/base/DESIGN/` and `build/handoff/final/DESIGN/` (also `slice-handoff` and so on; `doc/integration.rst`) |
| `make check-same-floorplan` | the floorplan inputs and floorplan DEFs of both revisions compared, with a `-case` target that must fail |
| `make slice-freeze-pins` | writes a level's pin places to `flow/DESIGN/pins.frozen.tcl`, which then stands in for its `pins.tcl` (also `sched-`, `top-`) |
| `make slice-gds slice-final-views` | one partition through clock tree, routing, ECO, fill, GDS and its routed views (also `sched-`) |
| `make top-gds` | the top on the routed partitions' views (`PARTITION_VIEWS=place` uses the placed ones) |
| `make slice-place`, `sched-place`, `top-place` | one level up to placement (also `-synth`, `-floorplan`, `-views`, `-congestion`, `-check`, `-picture`, `-cts`, `-route`, `-eco`, `-finish`, `-final-picture`) |
| `make check-layout`, `check-flat-timing`, `check-ir-levels` | the project's own checks of the final layouts, each with a `-case` target that must fail |
| `make model` | the Murphi models of the L2 link and the grant pipeline (outside CI) |
| `make prove-replay-span` | the proof that each port's replay entry lies in entries p to p+11, in both revisions (about 6 minutes, in `make signoff`, not in CI); `prove-replay-span-case` must fail (`formal/README.rst`) |

Build products go to `build/`, which is best made a link to a scratch folder.
A layout repeats exactly only at the thread count that made it, so each level's
settings pin its own (`layout_threads`: slice and scheduler 4, top 8);
`NUM_CORES` (4 by default) serves synthesis and the checks. Make redoes a
stage when the content of its inputs changed, not their date: the outermost
make gives each tracked file back the time at which the build last saw its
content change (`scripts/content_times.py`, table in
`build/.content_times.json`), so a fresh checkout of the same files leaves an
existing build standing. A build made before the table existed is declared
current with `python3 scripts/content_times.py --root . --table
build/.content_times.json --adopt`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, its reference model, L2 agent and register host, and simulation models of the SRAMs and the clock gate |
| `formal/murphi/`, `formal/span/` | protocol models, and the replay span proof |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and per-level settings |
| `tools/` | tool include, synthesis script, tool settings and versions |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | run records, sign-off excerpts and layout pictures |

## Open items

- The top's south channel is 18.9 um against 12 um: at 12 um the L2 link's
  cells filled its middle and detailed routing stopped at 1,758 violations
  (`runs/top-route.rst`); tried again with the estimates from the extraction
  rules, it overflowed global routing by 1,715 tracks and the router stayed
  near 29,000 violations (`runs/top-hold-estimates.rst`). The top's area goal is missed by 5% with it and the
  43.5 um scheduler.
- The scheduler is 43.5 um wide (9,225 um2, 41% start) against its 7,700 um2
  goal: about 1,500 nets cross its middle (`runs/sched-route.rst`).
- Clock skew over the flow's 25 ps aim at every level in `make check-layout`
  (base: slice 33.6, scheduler 54.2, top 79.8 ps at SS; final: 42.9, 43.0 and
  70.6 ps, in the make signoff run of `c56f46d`). The check takes the latest late arrival against the earliest early
  one, and one pin's early and late arrivals differ by about 20 ps at SS on the
  scheduler, so the tree alone cannot bring it to 25 ps there. On the
  scheduler, routing spreads the late arrivals from 11.9 to 33.5 ps, because
  long clock wires among the vertical buses extract up to half again the
  capacitance that the tree builder assumes; double spacing on those nets
  brought the check to 48.4 ps in a scratch layout, which is not in the flow
  (`runs/clock-skew.rst`).
- The final revision's scheduler grows 19.9% in cells against the expected 8%
  and fills 64.3% of the base's outline against its own 60% goal, with the
  smaller replay queue; only a grant rule change (one write-data bus) reaches
  the cell goal (`runs/final-sched-cells.rst`, `runs/final-smaller-queue.rst`).
- The top's hold buffers: with the layout stages' estimates from the
  extraction rules (`c03a9b5`, `3dd66f0`), the base top needs 4,425 and the
  final top 4,303 (7,908 and 7,663 before), most still on the L2 link's FIFO
  entries, fill registers and ring outputs in the channels
  (`runs/top-hold-estimates.rst`). The clock tree stage still estimates its
  own wires from the kit's values. The final top's route has depended on small
  changes in the south channel before: reading the final-only constraints file
  in its layout flow (the scheduler's constant op bit held at 0) moved the
  repair enough to leave 13,047 router violations, so the flow reads the mode
  constraints alone and only the sign-off configuration and hand-off folder
  carry that file (`runs/final-smaller-queue.rst`).
- The flat timing check's bad-input case with one loaded net left out of the
  top's SPEF passes on the final revision, where it must fail: the net in that
  place drives `fill_data[91]` of two slices, and the flat run did not count
  it among the drivers without parasitics, so a top net that ends on partition
  pins can lose its parasitics unnoticed. In the base the case fails as it
  must (`runs/signoff-run-c56f46d.rst`).
- Two options of the layout tool's own stand in the flow's scripts and
  settings outside `tools/`: the detailed router's time limit in the routing
  and ECO stages, and the extraction's leave to keep parasitics across
  connection faults in the top's settings. OpenROAD has neither; a check of
  the flow's commands against OpenROAD's found no other. Moving them into
  `tools/layout.tcl` changes the shared stage scripts, which reruns every
  level's layout and sign-off run, so it waits for the next change to those
  scripts; the options of every other command were not checked.
- The interface's edge rules written for the documents (the register
  handshake's edges, the front end's first edge after a register reset,
  counters 11 and 13 after a core reset, the ready rule) were checked by a
  directed simulation outside the repository (`runs/interface-probes.rst`),
  not by the project's testbench, which bounds register answers only by each
  transfer's window.
- Every miss stands in `signoff/pending` with its figure.
