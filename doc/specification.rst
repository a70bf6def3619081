Diadem-L1D specification
========================

Diadem-L1D is a 64 KB, eight-bank, write-back L1 data cache for a multithreaded
packet core. Four load ports and one store port share eight single-ported banks.
A scheduler grants each bank one line per cycle, lets loads to the same line
share that read, and parks the losers in a 16-entry replay queue, so the banks
behave like a multiported array. A load that wins its bank and hits returns its
data seven cycles after it is accepted. The block is closed in ASAP7 at 800 MHz
at the slow corner, as a top level around two kinds of hardened partition.

What the ports show, including every ordering and reset outcome, is specified
in the interface specification (``doc/interface.rst``), and the testbench is
written from it. Figures marked *planned* below are estimates until the runs
recorded in ``runs/`` replace them.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - value
   * - core clock ``clk``
     - 800 MHz at SS, 0.63 V, 100 C, and hold met at FF as well
   * - register clock ``clk_reg``
     - 200 MHz, asynchronous to ``clk``
   * - scan shift
     - 100 MHz
   * - clock uncertainty
     - 35 ps setup, 8 ps hold, in every mode
   * - core ports (north)
     - 500 ps in, 560 ps out
   * - L2 link (south)
     - 680 ps each way
   * - ring (west in, east out)
     - 625 ps each way, exactly two cycles through the block
   * - register port
     - 2.0 ns each way on ``clk_reg``
   * - load latency
     - at most 8 cycles without a bank conflict (7 by design)
   * - loads per cycle
     - 4 at peak, at least 2.9 sustained on the workload run
   * - size
     - about 109,000 cells and 40 SRAMs
   * - outline
     - about twice as wide as tall, partitions at 50% utilization on the base
       netlist, top channels at most 12 um
   * - routing layers
     - M1 to M5 in partitions, M1 to M7 at the top
   * - threshold voltage
     - SLVT on at most 25% of the cells
   * - static IR drop
     - at most 3% per rail, with 2.0 mW per 256x64 and 1.2 mW per 128x64 SRAM

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 8 48

   * - level
     - instances
     - planned cells
     - SRAMs
     - contents
   * - ``diadem_l1d``
     - top
     - 12,000
     - 0
     - ``u_l2_link``, ``u_reg_port`` (front end, synchronizers, ``WAY_LOCK``,
       ``CTRL``, counters), ``u_rst_sync_core``, ``u_rst_sync_reg``,
       ``u_ring_stage1``, ``u_ring_stage2``
   * - ``l1d_sched``
     - ``u_sched``
     - 21,000
     - 0
     - port registers, grant loop, replay queue, bank credits, response
       crossbar and alignment
   * - ``l1d_slice``
     - ``u_slice0`` to ``u_slice3``
     - 19,000 each
     - 10 each
     - two banks and the slice's L2 request arbiter

Bank b is local bank b%2 of slice b/2, so address bit [7:6] selects the slice and
bit [5] the local bank. Each bank holds a tag SRAM (``fakeram7_128x64``), four
data SRAMs (``fakeram_256x64``), valid, dirty and LRU flops, a request queue of
``BANK_QUEUE_DEPTH`` entries, two fill buffers, two evict buffers and the
read-modify-write path for partial stores.

The sizes live in package ``l1d_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - parameter
     - value
     - note
   * - ``BANK_QUEUE_DEPTH``
     - 5
     - every unit works at 2 to 6
   * - ``L2_CREDITS``
     - 8
     -
   * - ``REPLAY_ENTRIES``
     - 16
     -
   * - ``NUM_BANKS``
     - 8
     -
   * - ``NUM_LOAD_PORTS``
     - 4
     -
   * - ``READY_FREE_MIN``
     - 10
     - ready is high while at least this many replay entries are free
   * - ``ID_WORD``
     - 32'hD1AD_0001
     - base revision identity, 32'hD1AD_0002 in the final revision

``BANK_QUEUE_DEPTH`` is the sizing parameter. It was set at the first synthesis
to 5, the depth that brings the total nearest 109,000 cells. It may not go below
3, the smallest depth at which the workload reaches 2.9 loads per cycle (see
Throughput below).

SRAMs, clock gates and synchronizers are reached only through their wrappers
(``l1d_sram_256x64``, ``l1d_sram_128x64``, ``l1d_clock_gate``, ``l1d_sync``,
``l1d_reset_sync``). The SRAM models have one typical view, with 218 ps from
clock to output and 50 ps of setup, so every timing figure through an SRAM is an
estimate. Read data is undefined after a cycle without ``ce_in``, so logic
registers whatever it needs from a read.

Address map and bank organization
---------------------------------

Addresses split into byte in word [2:0], word in line [4:3], bank [7:5], set
[14:8] and a 17-bit tag [31:15]. A bank holds 128 sets of two ways of 32-byte
lines, 8 KB in all.

The tag SRAM holds one set per word, with way 0's tag in bits [16:0] and way 1's
in bits [48:32]. Only fills write it. Valid, dirty and LRU bits live in flops, so
a store hit or an LRU update never needs a tag write, and a reset empties the
cache at once. Data SRAM k holds word k of every line at address {set, way}, so
one access to all four reads or writes a whole 256-bit line. Way locks come from
``WAY_LOCK`` as two bits per bank, and at most one way of a bank can be locked.

Load pipeline
-------------

Cycle A is the cycle whose closing edge samples ``ldN_req_valid`` and
``ldN_req_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 70

   * - cycle
     - stage
     - where
     - work
   * - A
     - P
     - scheduler
     - request registered in the port register
   * - A+1
     - G
     - scheduler
     - grant loop, bank request register (``bkB_req_*``)
   * - A+2
     - T
     - slice
     - tag SRAM address, request queue line match
   * - A+3
     - C
     - slice
     - tag compare, credit return register, data SRAM address, valid, dirty
       and LRU update
   * - A+4
     - D
     - slice
     - data SRAM read, slice line register (``bkB_line_*``)
   * - A+5
     - R
     - scheduler
     - word selection from the eight line buses
   * - A+6
     - X
     - scheduler
     - byte alignment, sign extension, response register
   * - A+7
     -
     - port
     - ``ldN_rsp_valid`` with tag and data

Every output of every partition and of the top comes from a register, and no
path runs from an input to an output combinationally.

Scheduler and grant loop
------------------------

Everything in this section happens in cycle G, in one clock cycle, because the
next cycle's winners depend on this cycle's grants, credits and replay queue.

Each port (0 to 3 for loads, 4 for the store) offers one candidate per cycle,
its oldest. That is a replay that some bank offers for the port (the lowest bank
number when several do), else the port's oldest replay queue entry, else its
port register. A port offers that candidate even when it is not eligible this
cycle, so no bank's grant depends on another bank's. A port therefore wins at
most once per cycle and has at most one response per cycle.

Age decides every contest. A bank replay is older than any replay queue entry,
and a replay queue entry is older than any port register. Replay queue entries
are ordered by acceptance, and requests accepted at one edge are ordered port 0
to 3 and then the store. Port registers of one cycle follow the same order.

The grant rules are these.

* **Winner.** For each bank, the oldest eligible candidate to that bank wins.
* **Combining.** When the winner is a load (not a bank replay and not an
  atomic), every other eligible load candidate to the same line (address bits
  [31:5]) that is a replay queue entry or a port register also wins in the same
  slot.
* **Same-word wait.** A candidate to 64-bit word W is not eligible while an
  older request to W that has not been granted exists, unless both are loads.
  The older requests that count are every valid replay queue entry older than
  the candidate, and every valid port register of the same cycle ordered ahead
  of it, whether or not its port offers it this cycle. A store therefore waits
  for a load to W accepted at the same edge even when that load's port offers a
  replay entry instead. Requests already granted are ordered by their bank's
  queue and need no check. The check compares every candidate with all sixteen
  replay entries and the five port registers in parallel.
* **Eligibility.** A bank is eligible when its ``bkB_rsv_now`` is low, no
  two-slot grant was made to it in the previous cycle, and it has a credit. A
  bank replay needs no credit. A two-slot candidate (a store, an atomic, or a
  bank replay with ``bkB_replay_two_slot`` set) also needs ``bkB_rsv_next``
  low. A bank replay shown in the cycle right after its grant is ignored.
* **Write data.** A store's data, mask and word reach its bank on that bank's
  own request pins (``bkB_req_data``, ``bkB_req_mask``, ``bkB_req_word``) with
  the grant, and so does an atomic's operand in the final revision. No rule
  joins the banks, so stores and atomics to different banks can be granted in
  the same cycle, each under its own bank's rules. One store-data bus shared
  by all banks was considered for the scheduler's wiring and rejected (design
  review, R3-2). It would have allowed one store or atomic per cycle in the
  whole block, made one bank's grant depend on another's, and put about three
  logic levels into the grant loop.
* **Replay queue update.** Every port register that is valid and not granted
  in G moves into the replay queue in that cycle, whether or not it was its
  port's candidate, so at most five enter per cycle. A replay queue entry that
  is not granted stays, and granted entries leave.
* **Ready.** All five readies are one register, computed at the end of G from
  the occupancy after this cycle's update, and high while at least 10 entries
  are free. A ready seen in one cycle lets up to five requests in, and those
  enter the queue one cycle later while the next five are accepted, so 10 free
  entries cover both.

As an example, suppose port 0 holds an old replay entry to bank 5, and at edge
A port 0 accepts a load to word W in bank 3, port 1 a load to another word of
W's line, and the store port a store to W. In G port 0 offers its replay entry,
so its new load is not a candidate. The store still waits, because port 0's
valid port register is ahead of it on W. Port 1's load wins bank 3. Port 0's load
and the store both move into the replay queue, the load ahead of the store, and
the store cannot win until that load has been granted.

Credits keep the bank request queues from overflowing. The scheduler holds a
count for each bank, ``BANK_QUEUE_DEPTH`` after reset, and the bank returns at
most one credit per cycle on the two-bit ``bkB_credit``, whose upper bit is 0. A
grant takes one credit. A bank replay grant takes none, and a replayed request's
hit in C returns none. A hit with no queue entry returns its credit from C, and
a queue entry, when it retires, returns the one credit taken by the request that
allocated it. A credit visible on the pin in cycle t can be used by the grant in
cycle t+1.

Fill writes and victim reads hold bank slots by reservation, and always win.
The bank raises ``bkB_rsv_next`` in cycle t only for slot t+1, and then
``bkB_rsv_now`` in cycle t+1. A reserved slot is never granted. A two-slot
candidate is granted in slot t only if ``bkB_rsv_now`` and ``bkB_rsv_next`` are
both low at t and no two-slot grant went to that bank at t-1, and it then holds
slot t+1 as well. The bank decides its reservation for slot t+1 in cycle t-1,
before it can know of a store granted at t, which is why the scheduler checks
``bkB_rsv_next``.

A bank offers load and store replays from its request queue as requests, not as
reservations. The offer names its port, tag, offset, size, sign and whether it
needs two slots, competes as that port's candidate, and stays on the pins,
unchanged, until it is granted. The scheduler grants an offer once. After a
grant in cycle t it ignores the bank's offer in cycle t+1, and the bank shows its
next offer, or none, from t+2. ``bkB_replay_two_slot`` exists in both revisions
so that the partition pins never change. It is set for a replayed store and tied
off for atomics in the base, and when it is set the offer is held to the store's
two-slot eligibility. In the final revision it is also set for a replayed
atomic.

A granted slot carries the ports it serves on ``bkB_req_load`` and their tags,
offsets, sizes and signs. The scheduler keeps its own record of each slot,
picks up ``bkB_line_data``, which the bank registers at the end of D, in R when
``bkB_line_valid`` is high, and drops the record when it is low, since the
request then waits in the bank's queue and comes back as a replay offer.

The scheduler is laid out with banks 0 to 3 on its west edge and 4 to 7 on its
east edge, in rows of facing banks (3 and 5, 1 and 7, 0 and 6, 2 and 4 from the
bottom). Each row has its own copy of the bank request fields, loaded from the
grant, so every ``bkB_req_*`` pin is driven from beside it. In R each bank picks
every port's 64-bit word from its own line bus beside its pins, and a chain of
2:1 selects per port runs up the block, one row at a time, so that only 64-bit
words cross the block's height. The R register sits after the chain and the X
stage above it.

Bank
----

A request that misses takes a request queue entry. An entry holds one line
address, one store or up to four combined loads, and the fill buffer that
serves the line. In T a request compares its line with every queue entry and
with the request in C, and joins that entry's order even if the line is present,
so requests to one line complete in arrival order.

A bank keeps at most one open miss per set. A set is open from the miss until
the entry that took the fill buffer retires, and a later miss to that set waits
in its entry and looks the set up again once the first fill is written. A miss
that finds both fill buffers busy waits in its entry in the same way, without a
replay, until a buffer is free, and then replays to look its line up again. On
a miss the bank picks a victim (an invalid way first, then the LRU way, never a locked
way) and clears its valid bit in C, so later requests to the victim line miss and
wait behind the open miss. If the victim is dirty, a reserved slot reads it into
an evict buffer. The bank then sends the L2 read. When the fill arrives it goes
into its fill buffer, and a reserved slot writes the whole line and the tag word.
The tag SRAM has no write mask, so the fill writes the other way's tag as it was
read at the miss. That is safe because only fills write tags and the set has no
other open miss. A way lock applies to victims chosen after the register write
is performed.

The queue entries then replay in order. The bank offers one replay at a time
from its oldest ready entry, every load of an entry is replayed as its own
request, and the entry retires, returning its credit, once all its requests have
been performed. A replayed request that misses again (its line was lost in the
meantime) goes back to miss handling in the same entry.

Stores are write-allocate. A store that hits sets the dirty bit in C, reads its
word in D, merges the bytes of ``st_req_mask``, and writes the word in the
following cycle, which is why every store holds two slots. Dirty and LRU bits
are always updated in C, where the hit is known.

Ordering
--------

The ordering rules are those of the interface specification. Three mechanisms
carry them. The same-word wait in G keeps a store from passing an older access
to its word, or an access from passing an older store, before either reaches a
bank. The age order puts loads of one edge ahead of the store of that edge. From
T on, the bank's line match keeps every request to a line in arrival order
through misses and replays, and a load's result is taken at the point the bank
performs it, which is its place in that order.

L2 link
-------

``u_l2_link`` in the top serves the four slices. Each slice takes its two
banks' requests in turn (round robin) onto one valid and ready request channel
toward the top, whose valid is registered in the slice and whose ready is
registered in the top. The top keeps
a request FIFO per slice, arbitrates among the slices round robin, spends the
credits, and sends one request per cycle at most. The winning head reaches the
request register through a chain of 2:1 selects along the south channel (slice
1's or slice 0's head under slice 1, slice 2's or slice 3's under slice 2, then
west or east beside the register), so the channel carries one request bus at
any point instead of four converging on the middle. Because each FIFO is in order and each slice keeps its banks'
order, every bank's requests reach L2 in issue order. The top forms
``l2_req_addr`` as {line, slice, bank} and ``l2_req_id`` as {slice, bank,
buffer}.

An outstanding-read table with one bit per id tracks the 16 fill buffers. A
fill whose id is outstanding is decoded to its slice and broadcast on
``fill_data`` to its pair of slices (0 and 1, or 2 and 3), with ``fill_valid``
for that slice alone. Each pair has its own fill register, loaded only by fills
to that pair. A fill with no outstanding read and a credit beyond eight are protocol
errors, counted and dropped. Fills need no credit because each read owns its
fill buffer.

Register port
-------------

``u_reg_port`` runs the four-phase handshake. Its front end on ``clk_reg``
registers ``reg_req``, and only once the answer level, seen through its own
synchronizer, is low. The request level crosses into ``clk`` through
``l1d_sync``, and ``reg_write``, ``reg_addr`` and ``reg_wdata`` cross beside it
as quasi-static data, stable while the request is high. The ``clk`` side
performs the access in one cycle, holds the read data, and raises its answer
level, which crosses back through ``l1d_sync``. The front end captures the read
data into a ``clk_reg`` register on the answer's rising edge there, and raises
``reg_ack``, which is a ``clk_reg`` register too. The counters count the
registered event outputs of the partitions and the top's own events.

Ring
----

``ring_in`` passes ``u_ring_stage1`` and ``u_ring_stage2`` (``l1d_ring_stage``,
``WIDTH`` 576) and leaves as ``ring_out`` exactly two cycles later. The stages
have no reset and no clock gate, and sit in the west and east edge channels.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - clock
     - period
     - use
   * - ``clk``
     - 1.25 ns
     - everything except the register port's front end
   * - ``clk_reg``
     - 5.0 ns
     - register port front end, asynchronous to ``clk``

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns). Clock gates are
``ICGx1_ASAP7_75t_R`` cells inside ``l1d_clock_gate``, with their test enable on
``scan_en``, on wide register groups that load rarely (queue entries, fill and
evict buffers, replay queue entries, L2 data staging, counters). The only
crossings between the clocks are the register port's request and answer levels,
each through a two-flop ``l1d_sync``, and the data that they qualify. Those
paths and the two reset pins are bounded to one ``clk`` period (1.25 ns) of
delay, with no hold check.

``rst_n`` and ``rst_reg_n`` are asynchronous active-low pins, each synchronized
in its own domain by ``l1d_reset_sync`` into an active-high synchronous reset.
No flop has an asynchronous reset, because no ASAP7 scan flop has one. The core
reset reaches each partition as a registered input ``rst`` from a top
register, and each partition registers it once more. In ``test_mode`` both
synchronizers pass the inverted pin straight through, so scan controls reset.

What each reset does alone is this.

* ``rst_n`` clears the whole ``clk`` domain, so the cache is empty, the queues
  and credits start again, and ``WAY_LOCK``, ``CTRL`` and the counters return to
  their reset values. It must also reset the L2 end of the link, and fills in
  flight are lost. On the register port's ``clk`` side, a transfer that was
  already answered keeps its answer until ``reg_req`` falls, and one not yet
  answered waits without acknowledge until the reset ends and is then
  performed once. The ``clk`` side's request synchronizer has no reset, and its
  answer level is cleared in reset only while the synchronized request is low.
* ``rst_reg_n`` clears the front end only, so ``reg_ack`` is low and no request
  is held. A transfer in progress is abandoned. After the reset, the front end
  takes a new request only once it has seen the answer level low through its
  synchronizer, which has no reset and samples continuously. That keeps a new
  read from being acknowledged with the old read's data while the ``clk`` side
  is still answering.

  The Murphi model of the register crossing shows that this holds only while
  ``clk`` is at least as fast as ``clk_reg`` and ``rst_reg_n`` lasts at least
  four ``clk_reg`` edges. A request dropped by a shorter reset can still be
  performed on the ``clk`` side, and its answer then acknowledges the next read
  with the old data. Both modes keep ``clk`` at least as fast (1.25 ns against
  5 ns, and 10 ns for both in shift), and the minimum length below is eight
  edges.

The minimum lengths follow from what each reset must clear, counted in cycles
from the pin falling. The core reset covers its own distribution, the L2 end, and the ``clk``
side of the register crossing when both resets are asserted together.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_n``, what it must clear
     - done by cycle
   * - catch the pin and pass the two-flop synchronizer, one cycle for a
       metastable first stage
     - 3
   * - top ``rst`` register and the partition's own register, so every ``clk``
       flop is in reset
     - 5
   * - L2 end: it enters reset within 8 cycles, and its last fill or credit
       reaches the top's input register one cycle later, while the top is still
       in reset
     - 9
   * - joint reset: ``rst_reg_n`` clears the front end's request after 3
       ``clk_reg`` cycles (12 ``clk`` cycles), the ``clk`` side sees it low after
       3 more and clears its answer in the next
     - 16
   * - **minimum length of** ``rst_n``
     - **16**

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_reg_n``, what it must clear
     - done by ``clk_reg`` cycle
   * - catch the pin and pass the two-flop synchronizer, and clear the front end
     - 3
   * - request level low into the ``clk`` side and its answer lowered (about 4
       ``clk`` cycles)
     - 4
   * - answer level back through the front end's synchronizer, one cycle for
       a metastable first stage, and registered
     - 8
   * - **minimum length of** ``rst_reg_n``
     - **8**

A reset of these lengths therefore ends with every flop behind it cleared, the
link quiet, and the register crossing idle, so the first access after it waits
for nothing that the reset left in flight. The load pipeline needs no extra
time, because every stage's valid bit is reset directly. The interface
specification (Resets) gives the edge at which each port takes its first
access after its reset.

Test
----

The design uses full scan with muxed-D scan flops, stitched after placement by
location. Each partition declares its own scan ports, tied to 0 in RTL until the
chains exist, and the top has sixteen chains.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - top chains
     - serve
     - partition ports
   * - 0 to 7
     - ``u_slice0`` to ``u_slice3``, chains 2s and 2s+1 for slice s
     - ``scan_in[1:0]``, ``scan_out[1:0]``
   * - 8 to 11
     - ``u_sched``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 12 to 15
     - the top's own flops, the ring stages included
     -

Clock gates are transparent in ``shift`` because their test enable is
``scan_en``. No chain ends on a synchronizer's first stage. Chains are balanced
within a level. At depth 5 the stitching gives 3,237 flops per slice chain,
1,015 or 1,016 per scheduler chain and 1,159 per top chain, so the slice chains
set the shift time (about 32 us per load at 100 MHz). ``make check-scan``
shifts zeros, ones and a random pattern through every chain of each placed
level in the simulator and checks each chain's length and inversions.

Floorplan
---------

The die is 481.788 x 243.918 um. Every partition is 211.950 um high and stands
on the south channel, with 12 um of channel above it. A slice is 91.746 um wide,
set by its SRAM escape channels, and the scheduler 43.524 um, set by its wiring
(``runs/sched-route.rst``), so neither starts at 50% utilization. The die's
width is the five partitions' widths with six 12 um channels, less 0.144 um for
each partition (see below). From west to east, as the top's floorplan stage
places them (``make top-floorplan``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - x (um)
     - part
     - holds
   * - 0 to 11.988
     - west edge channel
     - ``ring_in`` pins, ``u_ring_stage1``
   * - 11.988 to 103.734
     - ``u_slice0``
     - banks 0 and 1
   * - 115.704 to 207.450
     - ``u_slice1``
     - banks 2 and 3
   * - 219.312 to 262.836
     - ``u_sched``
     - scheduler and crossbar
   * - 274.824 to 366.570
     - ``u_slice2``, mirrored
     - banks 4 and 5
   * - 378.540 to 470.286
     - ``u_slice3``, mirrored
     - banks 6 and 7
   * - 470.286 to 481.788
     - east edge channel
     - ``u_ring_stage2``, ``ring_out`` pins

The top's router reaches a partition's pin only where a track of the pin's layer
runs through its middle, and the kit's tracks have a different offset on each
layer. Each partition therefore moves west from its nominal place by at most
0.144 um, the common multiple of the M3 and M5 pitches, and down onto the grid
of its side pins, to where the top's tracks meet all of its pins in its own
orientation (``flow/diadem_l1d/macros.tcl`` checks every pin). The slices stand
at y = 19.968 um, on the M4 grid of their side pins, and the scheduler at 19.980
um, on the 0.27 um row pattern of its M2 side pins. No mirrored origin meets
both the M3 and the M5 tracks, so the slices' south pins are on M3 alone.

The south channel holds ``u_l2_link``, ``u_reg_port`` and the counters along the
whole die, and the north channel takes the core ports down into the scheduler.
The south channel reaches up to the partitions, 18.9 um of it inside the core,
against the target of 12 um. At 12 um the L2 link's cells filled its middle and
detailed routing stopped at 1,758 violations (``runs/top-route.rst``), so this
target stays open in ``signoff/pending``. The east pair is mirrored so that
every slice's scheduler interface lies on its edge nearer the scheduler. The
line buses of ``u_slice1`` and ``u_slice2`` cross one channel, and those of
``u_slice0`` and ``u_slice3`` cross a slice on M6.

A partition routes only on M1 to M5, and an SRAM blocks M1 to M4, so a
partition's horizontal wires (M2, M4) cannot cross an SRAM, and every SRAM pin
edge must open onto logic or onto a vertical escape channel. Every pin of these
SRAMs is on M4 along one 42 um (or 21.6 um) edge. In a slice the eight data
SRAMs form two back-to-back rows of four across the middle (y 64 to 148 um in
the slice). Each row is two facing pairs with an escape channel between the
SRAMs of a pair, and the channels take the width that the four SRAMs (66.9 um)
and the 0.54 um gap between the middle two leave. Each channel carries the 278
signal pins of its two SRAMs. The channels are 11.6 um wide, the most that keeps
the slice within its 19,500 um2 goal, and they set the slice's width. A 50%
outline would leave 11.0 um, which also routes but keeps only +14.9 ps of hold
slack at FF (``runs/slice-floorplan.rst``). Bank 1's row is bank 0's mirrored
about the middle. Bank 0's row and logic band (y 148 to 212) lie north, bank 1's
(y 0 to 64) south, and each escape channel opens into its bank's band. Each tag
SRAM stands at the outer edge of its bank's band with its pins toward the logic.
The escape channels also take the hold buffers that the SRAM inputs need at
every corner.

Vertical wires cross the rows on M5. About 1,000 nets cross the middle of a
slice, mostly bank 0's L2 traffic (its fills, its evict data into the slice's L2
arbiter, and its addresses). Left to themselves, half of them ran down the
escape channels and jammed the SRAM pins at the channel mouths, so M3 and M5 are
closed across each channel in the 1.128 um gap between the rows, and the
crossing nets go over the SRAMs on M5 instead. A 4 um opening in the middle of
each closure passes the read data that bank 1 sends to the evict buffers in the
north band, about 140 nets, which have no other way out of the channel.

The slice, drawn as ``u_slice0`` and ``u_slice1`` lie (the scheduler to the
east)::

     y 212 +---------------------------------------------+
           |  bank 0 logic band, tag SRAM                | bank 0 pins
     y 148 +------+----+------+ +------+----+------+-----+
           | data | ch | data | | data | ch | data |     |
     y 106 +------+----+------+ +------+----+------+-----+
           | data | ch | data | | data | ch | data |     |
     y  64 +------+----+------+ +------+----+------+-----+
           |  bank 1 logic band, tag SRAM                | bank 1 pins
     y   0 +---------------------------------------------+
                 L2 requests, fills, way locks, scan

Pins are placed by edge. In a slice, bank 0's scheduler pins take the inner
edge beside the north band and bank 1's beside the south band, in the same
order as the scheduler's pins so that the top's wires run straight across the
channel. The clock enters the inner edge just above the data rows, and the reset
and scan enable just below them. The L2 request channel, fill broadcast, way
locks, events and scan chains take the south edge. The scheduler puts about half its core-port pins on its north
edge and the rest at the north ends of its side edges, with the bank pins of
the west slices on its west edge and those of the east slices on its east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - top edge
     - pins
     - placement
   * - north
     - core ports (832), ``clk``
     - x 214 to 270 um, over the scheduler and the channels beside it, on M5
       and M7, with the clock within 1 um of the scheduler's middle
   * - south
     - L2 link (551), register port (75), ``clk_reg``, ``rst_n``,
       ``rst_reg_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - along the south channel, on M5 and M7
   * - west
     - ``ring_in`` (576)
     - on M4
   * - east
     - ``ring_out`` (576)
     - on M4

Each ring bit has its own pin on M4, with ``ring_in[i]`` and ``ring_out[i]`` at
the same height, and the bits are spread evenly from y = 44 um, 24 um above the
south channel, to y = 232 um, the partitions' top edge, about 0.33 um apart. The
ring flops follow their pins. Packed into 55 um low on each edge, the ring's
long segment had taken about 80% of M6 in the band where the L2 traffic climbs
out of the south channel.

The partitions route on M1 to M5 and have their supply pins on M5. The top
routes on M1 to M7 in the channels and on M6 and M7 over the partitions. M6 is
the only horizontal layer the top has over a partition, and it carries the ring,
the outer slices' line buses and L2 traffic and the fill broadcast, which makes
it the main routing risk at the top (see the track counts below).

Power grid
----------

Each partition has M1 rails under its rows and its own M5 straps, 5.4 um apart
in a slice, where they also cross the SRAM rows and meet the SRAMs' M4 supply
pins, and 10.8 um apart in the scheduler, whose vertical wiring needs the
tracks. Its supply pins are its M5 straps.

The top straps M7 at a 10.8 um pitch over the whole die, and its M7 supply
pins run the full length of those straps. Its M6 straps come in VDD and VSS
pairs, nine over the partitions' height (26.4 um apart): one just inside the
bottom and top edges, one at mid-height and the rest evenly between. They land
on the partitions' M5 pins and on the M5 straps of the channel cells. The IR
analysis takes a partition's current at the middle and at both ends of each of
its M5 pins, so a via stands at each of those points. With the earlier pairs
every 10.8 um those points lay up to 4.5 um along a 0.12 um pin from the
nearest via, and that stretch of pin held about two thirds of the top's drop.
The nine pairs take half the M6 tracks that the earlier 22 did.

Drops at the two levels add, so the 3% static IR budget per rail (18.9 mV at
0.63 V) is split between them. The top grid gets 2% (12.6 mV), measured from the
top's M7 pins to the partitions' M5 pins, and each partition gets 1% (6.3 mV)
from its M5 pins down. The top takes the larger part because its grid carries
the current of all five partitions across the die, while a partition's grid
carries only its own.

The SRAMs alone draw 18.4 mW per slice (8 x 2.0 mW + 2 x 1.2 mW), about 29 mA,
and 73.6 mW for the die, about 117 mA, before the logic's share from the
workload's activity.

Sizes and margins
-----------------

Area
~~~~

Utilization here is cell and SRAM area over the partition's area, with cells at
a planned average of 0.16 to 0.18 um2. That is what about 30% scan flops
(``SDFHx1``, 1.35 x 0.27 um, 0.36 um2) give among gates of 0.04 to 0.13 um2
(``INVx1`` to ``AO22x1``). The SRAMs are 16.72 x 42.0 um (702 um2) and 16.72 x
21.6 um (361 um2).

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 12 16 16 14

   * - level
     - cells
     - cell area
     - SRAM area
     - needed at 50%
     - outline
     - utilization
   * - slice
     - 19,000
     - 3,500
     - 6,340
     - 19,680
     - 94 x 212 = 19,928
     - 49%
   * - scheduler
     - 21,000
     - 3,400
     - 0
     - 6,800
     - 34 x 212 = 7,208
     - 47%
   * - top
     - 12,000
     - 2,000
     - 0
     -
     - channels, about 26,800
     - 8%

Areas are in um2 and are planned. The top's cells are not spread evenly. The
ring stages put 576 scan flops (210 um2) in each 12 x 212 um edge channel, about
8%, and the rest of the top, about 1,580 um2, goes in the planned 12 x 482 um
south channel, about 27%. The final revision adds about 8% of logic to the slice
and the scheduler. By this measure that brings the slice to about 51%, and we
plan on about 54%, which leaves room for growth through scan, clock tree and
repair.

The built levels at ``BANK_QUEUE_DEPTH`` = 5 compare with the plan as follows,
on the outline given under Floorplan. Cell counts and the routed cell areas are
the sign-off command's figures in the make signoff run of ``c56f46d``
(``runs/signoff-run-c56f46d.rst``, ``runs/signoff.csv``), and the start
utilization is the synthesized cells and SRAMs over the core, as the floorplan
stage reports it (``make slice-floorplan sched-floorplan``). Routed utilization
is the routed cells and SRAMs over the core.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - level
     - synthesized cells
     - core (um)
     - start utilization
     - routed cell area (um2)
     - routed utilization
   * - slice
     - 18,942
     - 90.666 x 210.870
     - 49.2%
     - 4,271
     - 55.5%
   * - scheduler
     - 24,401
     - 41.472 x 209.790
     - 41.0%
     - 4,823
     - 55.4%
   * - top
     - 10,370
     - 479.682 x 241.650
     -
     - 3,746 in the channels
     -

Over the levels the sign-off command counts 109,977 cells (its figure
``all_levels_cells``, which takes the top as 9,808), against 109,000 planned.
The slice sits below 50% because its escape channels, not its area, set its
width, and the scheduler because its wiring does. Hold repair, the port buffers
and the clock trees add most of the area between synthesis and routing. At the
top they include 4,425 hold buffers, most of them on the L2 link's FIFO entries,
fill registers and ring outputs (``runs/top-hold-estimates.rst``). The
specification's ceiling of 24,000 cells at the top applies to its synthesized
netlist.

Tracks and pins
~~~~~~~~~~~~~~~

The ASAP7 track pitches come from the technology LEF and the platform's track
definitions. M2 has seven tracks in every 0.27 um cell row. Pins are counted
against slots at every second track, the placer's usual spacing.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 20 32

   * - layer
     - direction
     - pitch (um)
     - tracks per um
     - pin slots per um
   * - M2
     - horizontal
     - 7 per 0.270
     - 25.9
     - 13.0
   * - M3
     - vertical
     - 0.036
     - 27.8
     - 13.9
   * - M4
     - horizontal
     - 0.048
     - 20.8
     - 10.4
   * - M5
     - vertical
     - 0.048
     - 20.8
     - 10.4
   * - M6
     - horizontal
     - 0.064
     - 15.6
     - 7.8
   * - M7
     - vertical
     - 0.064
     - 15.6
     - 7.8

A bank has 443 pins toward the scheduler (163 in, 280 out, 256 of them the line
bus), so a slice has 886 there and 557 on its south edge, 1,443 in all. The
scheduler has 3,544 bank pins, 832 core-port pins, 17 event pins and 11 for
clock, reset and scan, 4,404 in all. The top has 2,648.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 12 24

   * - edge
     - pins
     - layers and length
     - slots
     - use
   * - slice inner edge, beside both bands
     - 889
     - M4, 128 um
     - 1,333
     - 67%
   * - slice south edge
     - 554
     - M3, 91.7 um
     - 1,275
     - 43%
   * - scheduler north edge
     - about 420
     - M3 and M5, 43.5 um
     - 1,058
     - 40%
   * - scheduler side edge, each
     - about 1,980
     - M2, 212 um
     - 2,756
     - 72%
   * - top north edge
     - 833
     - M5 and M7, 56 um
     - 1,026
     - 81%
   * - top south edge
     - 663
     - M5 and M7, 481.8 um
     - 8,769
     - 8%
   * - top west or east edge
     - 576
     - M4, 188 um
     - 1,954
     - 29%

The slice's bank pins fit on M4 alone, at two thirds of its slots, which keeps
M2 free for the cells. The scheduler's side pins are on M2 alone, where each
bank's 443 pins pack into about 34 um of edge. Spread over M4 they took the
whole stretch of each bank, and the scheduler's global route read 49,839
tracks over instead of 984.

Routing through the SRAM escape channels and over the partitions:

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - where
     - wires
     - tracks
     - use
   * - SRAM escape channel, 11.6 um on M3 and M5
     - 278 signal pins of two SRAMs
     - 564
     - 49%
   * - M5 across a slice's SRAM rows
     - bank 0's L2 traffic and detours, about 1,000 (910 at global route)
     - about 970 left by straps and pin access
     - 94%
   * - M6 over ``u_slice1`` or ``u_slice2``
     - ring 576, outer slice's bank pins 886, fill 256, outer slice's L2
       requests 285
     - 3,312
     - 60%
   * - M6 over ``u_slice0`` or ``u_slice3``
     - ring 576, fill 256, own L2 requests 285
     - 3,312
     - 34%

These are counts before the power straps take their share of M6, so the inner
slices are the place to watch at the top level.

The slice's global route in the routing stage is left with 134 tracks of
overflow, all from the crossing above, and its detailed route ends clean
(``runs/slice-floorplan.rst``). It would lose them if bank 0's L2 interface left
the slice on its north edge or the slice's L2 arbiter moved into the top. The
scheduler's first 33 um outline did not route (M3 at 142% and M5 at 151% of
capacity), because the eight line buses and the shared bank request fields
converged on it from both sides. With one copy of the request fields per row of
facing banks and the word chain described under the scheduler, it still needed
93.6% of its tracks at 36.1 um. With the line buses in word-select order and its
M5 straps 10.8 um apart, it reads 6,706 tracks over at placement at 43.5 um
(41%), and its detailed route ends clean (``runs/sched-route.rst``). At 41.6 um
the router kept 49 violations. The top read 29,282 tracks over in its south
channel at the flow's usual 0.25 layer adjustment, where the four slices' L2
request data and the fill broadcast run, and 295 at 0.10 in the routing stage of
the built top (``runs/index.rst``, run 20), which its router takes because the
channels hold few cells.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

A port budget counts from the mean clock arrival at the port registers, so the
top's clock tree must keep those registers close together rather than early.
At a port, the on-chip share is the period less the outside budget and the
35 ps of uncertainty.
Wires are planned at about 1 ps per um of M6 or M7 with ``BUFx4`` repeaters
every 100 um at SS (85 ps for the buffer and 11 ps of wire at the platform's
layer resistance and capacitance).

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 14 20 22

   * - path
     - outside (ps)
     - on chip (ps)
     - top (ps)
     - partition (ps)
     - partition constraint (ps)
   * - core inputs to ``u_sched``
     - 500
     - 715
     - 150
     - 565 to the port register
     - input delay 650
   * - ``u_sched`` to core outputs
     - 560
     - 655
     - 150
     - 505 from the register
     - output delay 710
   * - L2 link
     - 680
     - 535
     - 535
     -
     -
   * - ring
     - 625
     - 590
     - 590
     -
     -
   * - register port (``clk_reg``)
     - 2,000
     - 2,965
     - 2,965
     -
     -
   * - slice to scheduler
     -
     - 1,250
     - 150
     - 200 at the source, 900 at the destination
     - input delay 350, output delay 1,050
   * - scheduler to slice (bank requests)
     -
     - 1,250
     - 150
     - 250 at the source, 850 at the destination
     - input delay 400, output delay 1,000

Between partitions the whole period is split, and each level keeps its own 35 ps
of uncertainty on top. The longest crossing, from ``u_slice0`` over ``u_slice1``
to the scheduler, spans about 116 um (x 103.7 to 219.3 um) and up to 53 um of
vertical jog, about 169 ps at the planning rate against the top's 150 ps (design
review, R3-5). Flat timing across the hierarchy judges it on the routed top. The
ring's middle segment crosses the die, about 460 um, in about 460 ps of its
1,095 ps, and its in and out segments are a few micrometres inside budgets of
over 500 ps.

At the first placement the slice's outputs met the 165 ps left to them after
uncertainty by 2 ps. The scheduler missed by 7 ps because one bank request
register drove the matching outputs of all eight banks, on both side edges,
and now has a copy per row of facing banks. Routed, its bank requests still
missed their 200 ps by 6.5 ps (register, inverter and port buffer), while the
slice's inputs behind them kept about 120 ps, so that crossing gives the
scheduler 50 ps more.

Grant loop depth
~~~~~~~~~~~~~~~~

The grant loop starts at the scheduler's own registers (replay queue, port
registers, credit counts, the last two-slot grant) and at the bank pins
(``bkB_rsv_now``, ``bkB_rsv_next`` and the replay offers), and ends at the same
registers and the bank request registers. A scan flop at SS has about 70 ps from
clock to output and 50 ps of setup, and a NAND2 at a fanout of three takes about
29 ps. We plan on 37 ps for a mapped level with its wires.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - budget
     - ps
   * - period
     - 1,250
   * - uncertainty
     - -35
   * - clock to output and setup
     - -120
   * - 5% derate on the data path
     - -55
   * - placed wire and fanout allowance, about 10%
     - -100
   * - **left for logic from the registers**, about 25 levels
     - **940**
   * - bank pins arrive after about 350 ps (70 of it already counted)
     - -280
   * - **left for logic from the bank pins**, about 17 levels
     - **660**

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step (planned)
     - levels
     - from
   * - word and line matches of all requests, age matrix
     - 8
     - registers
   * - ports with a bank offer
     - 3
     - bank pins
   * - eligibility and same-word wait
     - 2
     -
   * - oldest of five per bank
     - 4
     -
   * - combining
     - 2
     -
   * - replay queue update, free count and ready
     - 4
     -
   * - register input select
     - 1
     -

That makes about 21 levels from the registers and 16 from the bank pins,
against 25 and 17. The bank pins enter only as eligibility terms, because every
match and age comparison is computed from registered state. Each replay entry
records its same-word dependencies on older entries when it is written, so its
wait is one masked OR, and only the port registers are compared afresh. Even so the path
from the outer slices' offers is the tight one, with about one level to spare.
It cannot be shortened by registering the offers, because the scheduler must
see a granted offer disappear on time to grant it only once.

At the first placement the worst grant-loop path runs from the replay queue's
age matrix to an entry's valid bit through 27 cell levels, arriving at
1,170 ps with 14 ps of slack at SS with placement parasitics. That is within the
5% goal, but deeper than the estimate above, and the scheduler's congestion can
take the margin once wires detour.

Throughput
~~~~~~~~~~

A grant in G at cycle t takes a credit, the hit is known in C at t+2, the
credit appears on ``bkB_credit`` at t+3, and the grant at t+4 can use it. A hit
therefore holds its credit for four cycles, and a bank takes at most
``BANK_QUEUE_DEPTH``/4 grants per cycle, and never more than one. A uniform
random stream of four loads per cycle asks each bank for 0.5 grants per cycle,
since random lines rarely combine. The workload run gave these rates at each
depth (``runs/first-synthesis.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - depth
     - most hit grants per bank per cycle
     - loads per cycle on the workload
   * - 2
     - 0.5
     - 2.204, below the goal
   * - 3
     - 0.75
     - 2.965
   * - 4
     - 1
     - 3.237
   * - 5 (built)
     - 1
     - 3.237
   * - 6
     - 1
     - 3.237

Beyond depth 4 the uniform stream is limited by bank conflicts, not by credits.
Even with unlimited credits, four random loads find 8 x (1 - (7/8)^4) = 3.3
distinct banks on average, and each port offers only its oldest candidate, so
the sustained rate settles below four. The peak of four loads per cycle needs
four hits to different banks, or loads that combine.

A miss keeps its credit until its entry retires, so a bank with k open entries
has 5 - k credits left for hits, and its hit rate falls to (5 - k)/4 once k
exceeds 1. The spare credit beyond the four that a hit stream needs buys
tolerance of one open miss. For example, with four entries open (two misses held
by L2 and a later load waiting behind each), a load that hits in the same bank
still wins its first arbitration and returns its data seven cycles after
acceptance. With five entries open the bank takes no new request until one of
them retires.

Verification
------------

The replay, ordering and credit rules are a main job of the block, so they are
model-checked in Murphi before the scheduler and bank RTL are written, at the
smallest size at which requests collide. ``model l2_link`` covers the L2 link's
messages, and any message that a state does not expect is an error.
``model grant_pipeline`` covers the grant loop, credits, reservations, bank
replays and request queue cycle by cycle, with the stalls and bypasses stated
here and no others. ``make model`` runs it twice, for the base and with the
atomics of the final revision (``model grant_pipeline_atomic``). Both models
check ownership, data, order and deadlock, and run outside CI. Each
counterexample becomes a testbench case.

The self-checking top-level testbench is written from the interface
specification against a reference model that keeps one memory image. Its runs
are ``+test=review`` (DR-1 to DR-5), ``+test=review_reset`` (DR-6, DR-7
and a register reset right after an answered read), ``+test=cases`` (register
map, exact counter values and the second review's cases), ``+test=random``
with six seeds, ``+test=resets`` with two seeds (each reset alone and both
together, at the minimum lengths, in mid-traffic, in each cycle of a register
transfer, and an access in the first cycle after) and ``+test=workload``. The workload run prints
``FIGURE loads_per_cycle``, ``FIGURE peak_loads_per_cycle`` and
``FIGURE load_latency_cycles`` and gives the activity for power.

The final revision's testbench is the same files built with the define
``L1D_FINAL``. It takes ``+test=atomic`` in place of ``+test=resets +seed=2``,
sends atomics in the random runs of odd seeds and in the reset runs, and its
workload also prints ``FIGURE peak_atomics_per_cycle``, ``FIGURE
mixed_requests_per_cycle`` and ``FIGURE atomic_latency_cycles``.

Final revision
--------------

The final revision adds the fetch-and-add of the interface specification on
the four load ports. It keeps the base outline, partition shapes, pins, macro
placement and power grid at about 54% utilization, and may redo placement and
clock trees. It is built from a patch in ``eco/`` that make applies to a copy
of the frozen RTL, with its own sign-off configuration, and the frozen RTL and
scripts stay as they are. The patch changes no port of ``l1d_slice``,
``l1d_sched`` or ``diadem_l1d``.

In the scheduler a load port register also holds the opcode and the operand.
An atomic that loses moves into the replay queue like any port register, and
its entry keeps the operand in the data field that a store's entry uses. The
atomic competes as its port's candidate and is a two-slot candidate. It counts
as a write in the same-word wait, against replay entries and against the port
registers of its own cycle that are ahead of it, and it never combines. When
it is granted, its bank request sets ``bkB_req_op`` to 1, names its port on
``bkB_req_load`` with that port's tag, and carries its operand on
``bkB_req_data`` and its word on ``bkB_req_word``. These are the pins that a
store uses, and the base revision leaves ``bkB_req_op`` unread. In the base
revision one word, data and mask register per row of facing banks serves
both banks, since only the store port writes. In the final revision each bank
has its own word and data register, loaded as described below, and the mask
register stays one per row, loaded from the store port's candidate as in the
base, because only a store reads it. The port register records an atomic
with size 3, no sign extension and offset 0, so the response path returns the
whole word.

In the bank an atomic takes the store's path with an adder in it. An atomic
that hits sets the dirty bit in C and reads its word in D, which goes out on
the line bus like a load's. D adds the operand to the SRAM output where a store
merges its bytes, and the sum is written in the next cycle, the second slot
that the atomic holds. The add follows the SRAM's 218 ps in D, so this is a
path for synthesis to watch. An atomic that misses takes a queue entry of its
own, since an entry holds one store, one atomic or up to four combined loads,
and the entry keeps the operand, port and tag. After the fill the bank offers
it for its port with ``bkB_replay_two_slot`` set, size 3, no sign and offset 0.
The scheduler then holds it to the two-slot eligibility. It needs no credit,
and its operand stays in the bank.

The timing of the two slots is that of a store. An atomic granted in G at t
holds slots t and t+1, reads in D at t+3 and writes at t+4. A load to its word
waits in G through the same-word wait until the atomic is granted, and the
hold keeps the bank from any grant at t+1, so the load is granted at t+2 at
the earliest and reads in D at t+5, after the write. Requests already granted
keep their order through the bank's line match in T, as before.

The grant loop takes the atomics in three places. An atomic candidate checks
``bkB_rsv_next`` as the store port's candidate does. Its two-slot bit comes
from registers, so the eligibility AND on the path from the bank pins only
gains an input. The pairs of candidates that may combine leave out atomics
before the line match reaches the loop, and the two-slot hold register takes
one more OR. With no rule across banks no write waits for another bank's.

A bank's word and data registers do not take the bank's winner as their
select, since that would give the last signals of the loop a 64-bit mux in
every bank. They take the oldest store or atomic candidate to the bank whose
port offers it (rather than a bank replay) and which passes the same-word
wait, found with the age matrix beside the loop. The bank's own terms
(reservations, the last two-slot grant, credits) are the same for every write
to it, so a write that wins is always this one, and when a load or a bank
replay wins the registers are not used (design review, R4-2).

Synthesis (``make sched-synth slice-synth``, SS, wires by fan-out, before
repair) gives these figures for the final RTL of ``8a59b59`` (the patch of
``f39377f``; the slice's from ``7df4eda``, whose slice RTL is the same) and the
base of ``c282abb``. The worst grant-loop path runs from a bank offer pin to the
replay queue in both. With the winner as the data select (``7a7d3e9``) it had
-157.2 ps. The base closes this loop after placement and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - final
     - change
   * - scheduler cells
     - 24,401
     - 29,262
     - +19.9%
   * - scheduler cell area (um2)
     - 3,566
     - 4,344
     - +21.8%
   * - slice cells
     - 18,952
     - 19,867
     - +4.8%
   * - slice logic area (um2, SRAMs left out)
     - 2,924
     - 3,047
     - +4.2%
   * - grant-loop worst slack (ps)
     - -111.4
     - -110.6
     -

The scheduler still grows more than the 8% planned. Replay entries 0 to 15
now hold 64 bits of data that up to five ports can write, each load port reads
its oldest entry's operand, and each bank has its own word and data register
with a five-way select (about 5,000 and 1,900 cells before the span above took
3,100 of them off, ``runs/final-sched-cells.rst``). Only a change of the grant
rule, one write-data bus for all banks, reaches the final revision's own cell
goal, and it fails the atomic workload's timing, so it is not made. The operand
nets also run down the scheduler's height to the rows of bank pins, so its
crossing count is taken again on the final revision's netlist at the frozen
outline before it is laid out. If the worst cut is then over, the operand goes
to its bank in two 32-bit halves on the same pins, the upper half in the held
second slot (design review, R4-1).

Throughput changes only where atomics are sent. Each atomic holds its bank for
two slots, so one bank takes at most one atomic every two cycles, and four
ports sending atomics to four different banks are all granted in the same
cycle. A load-only stream sees the base's rules and should repeat the base
figures. The throughput figures of the final revision are measured on its own
RTL. On the final RTL of ``7df4eda`` the workload run, built with
``L1D_FINAL``, gives the base's load figures unchanged (3.237 loads per cycle,
a peak of 4.0 and 7 cycles of latency), 4.0 atomics per cycle when four ports
send atomics to distinct banks and each bank is reached every other cycle, 3.007
requests per cycle on a uniform random stream in which one request in eight is
an atomic, and 7 cycles for a conflict-free atomic.

A request that enters the replay queue takes a free entry by its port's
position, as in the base revision: port p takes the (p+1)-th free entry,
counted from entry 0. Ready admits requests only while at most six entries are
valid, and the requests admitted by the previous ready may still be entering,
so at most 11 entries are valid when a request allocates and port p's entry
lies in entries p to p+11. The base revision keeps the store's fields only in
entries 4 to 15 for this reason. The final revision keeps every field of a load
port, its operand included, and that port's read-out of its oldest entry only
on entries p to p+11 as well, which removes the five-way write select of the
operand from the entries a port cannot own. The testbench asserts the span in
``make check-two-slot`` on both revisions (``l1d_replay_owner_monitor``).

Resets need no change. Every stage's valid bit is reset, the D stage's
atomic bit included (the sum itself is not registered), and a core reset empties the cache, so an atomic cut between its
read and its write leaves nothing that the ports can see. The minimum reset
lengths stay as given above.

The grant pipeline model runs with atomics as well as without (see
Verification). It settled the following points.

* Requests of one edge are performed in port order, load ports 0 to 3 and then
  the store. The scheduler's age order already ranks them so, and the same-word
  wait then keeps a load on a higher port behind an atomic and an atomic behind
  a load on a lower port.
* A bank replay of an atomic or a store needs no credit, as a store's replay
  in the base.
* A misaligned or sub-word atomic is performed on its whole word, because the
  response has no error code and the pins are frozen with the base.
* The model does not reach an atomic's bank replay that stands while the next
  slot of its bank is reserved (a cover for it was not hit at this size), so
  that collision is left to the testbench of the final revision.
