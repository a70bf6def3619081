Diadem-L1D interface
====================

Diadem-L1D is a 64 KB write-back L1 data cache with four load ports and one
store port toward the core, a credit-based link toward L2, a register port for
way locks and event counters, and a 576-bit ring that passes through it. This
document gives what the ports show, fully enough to check the design from its
pins. Everything except the register port runs on ``clk``. An *edge* below is a
rising edge of ``clk``, and a transfer happens at an edge where its valid and
ready are both sampled high.

Ports
-----

``N`` is 0 to 3. Every output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 10 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 5.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains (``scan_out`` is 0 in RTL)
   * - ``ldN_req_valid``
     - in
     - 1
     - clk
     - load request
   * - ``ldN_req_ready``
     - out
     - 1
     - clk
     - request taken at this edge if valid is high
   * - ``ldN_req_addr``
     - in
     - 32
     - clk
     - byte address
   * - ``ldN_req_size``
     - in
     - 2
     - clk
     - 0: 1 byte, 1: 2 bytes, 2: 4 bytes, 3: 8 bytes
   * - ``ldN_req_signed``
     - in
     - 1
     - clk
     - 1 sign-extends the result, 0 zero-extends it
   * - ``ldN_req_tag``
     - in
     - 6
     - clk
     - returned with the response
   * - ``ldN_req_op``
     - in
     - 2
     - clk
     - ignored in the base revision
   * - ``ldN_req_operand``
     - in
     - 64
     - clk
     - ignored in the base revision
   * - ``ldN_rsp_valid``
     - out
     - 1
     - clk
     - one-cycle response pulse, no back-pressure
   * - ``ldN_rsp_tag``
     - out
     - 6
     - clk
     - tag of the load
   * - ``ldN_rsp_data``
     - out
     - 64
     - clk
     - aligned and extended result
   * - ``st_req_valid``
     - in
     - 1
     - clk
     - store request
   * - ``st_req_ready``
     - out
     - 1
     - clk
     - equal to every ``ldN_req_ready``
   * - ``st_req_addr``
     - in
     - 32
     - clk
     - byte address, bits [2:0] ignored
   * - ``st_req_data``
     - in
     - 64
     - clk
     - byte i in bits [8i+7:8i]
   * - ``st_req_mask``
     - in
     - 8
     - clk
     - bit i writes byte i
   * - ``st_req_tag``
     - in
     - 6
     - clk
     - taken and not returned
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - one request, only with a credit
   * - ``l2_req_write``
     - out
     - 1
     - clk
     - 0 read (fill wanted), 1 evict
   * - ``l2_req_addr``
     - out
     - 27
     - clk
     - line address, byte address bits [31:5]
   * - ``l2_req_id``
     - out
     - 4
     - clk
     - {bank[2:0], buffer}: fill buffer of a read, evict buffer of an evict
   * - ``l2_req_data``
     - out
     - 256
     - clk
     - evict data, word k in bits [64k+63:64k], 0 for a read
   * - ``l2_req_credit``
     - in
     - 1
     - clk
     - one-cycle pulse returns one credit
   * - ``l2_fill_valid``
     - in
     - 1
     - clk
     - fill, always taken
   * - ``l2_fill_id``
     - in
     - 4
     - clk
     - id of the read being answered
   * - ``l2_fill_data``
     - in
     - 256
     - clk
     - line, word k in bits [64k+63:64k]
   * - ``ring_in``
     - in
     - 576
     - clk
     - packet-data ring, west edge
   * - ``ring_out``
     - out
     - 576
     - clk
     - ``ring_in`` two edges later, east edge
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request level
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high

Address fields
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [2:0]
     - byte in the 64-bit word
   * - [4:3]
     - word in the 32-byte line
   * - [7:5]
     - bank (bank b sits in slice b/2 as local bank b%2)
   * - [14:8]
     - set, 128 sets of two ways
   * - [31:15]
     - tag, 17 bits

Words and lines in this document are 64-bit words and 32-byte lines, and two
accesses meet on a word when their addresses agree in bits [31:3].

Load ports
----------

A load is accepted at an edge where ``ldN_req_valid`` and ``ldN_req_ready``
are both high. The block takes nothing while ready is low, so the core may hold,
change or drop a request that has not been taken. The size aligns the address
down to a multiple of itself (bits below the size are ignored), and a load never
crosses a word. The result is the size's bytes of the word, little endian,
zero- or sign-extended to 64 bits.

As an example, take the word at 0x1000 holding 64'h8877_6655_4433_2211. A load
with ``ldN_req_addr`` = 0x1007 and size 1 reads bytes 6 and 7, so it returns
64'hFFFF_FFFF_FFFF_8877 when signed and 64'h0000_0000_0000_8877 when not.

Every load gets exactly one response, on its own port, carrying its tag. A load
that is its port's candidate in the cycle after acceptance, wins its bank there
and hits returns ``ldN_rsp_valid`` high at the seventh edge after the accept edge
(accepted at edge e, sampled at edge e+7). Any other load responds later, for
example one that loses arbitration, waits behind an older access to its word,
misses, or finds its line held by an open miss. The core sees no response at e+7 and waits
for the tag. A port returns at most one response per cycle, and responses to
different loads come back in any order. The response is a single-cycle pulse
and the core must take it, since the block has no way to hold it.

The core never reuses a tag on a port while a load with that tag is
outstanding there. The block does not check this.

Store port
----------

A store is accepted like a load. It writes the bytes of ``st_req_data`` whose
bits in ``st_req_mask`` are set, into the word at ``st_req_addr`` with bits
[2:0] ignored, and gives no response. Stores are write-allocate and write-back.
A store that misses fetches the line from L2 and merges into it, and L2 sees the
line only when it is evicted. A store with a mask of 0 changes no data but is
otherwise handled as a store (it is counted and can miss).

Ready
-----

All five readies are one registered signal. It is 0 in reset and may rise in
the first cycle after the scheduler leaves reset. Out of reset, the ready
sampled at edge e is high if and only if at least 10 of the 16 replay queue
entries are free after the grants and queue update of the cycle that ends at
edge e-1.
That leaves room for the requests accepted at edges e-1 and e, at most five
at each, which enter the queue in the next two cycles if they lose.
Outside a reset, a request is never lost once accepted.

Ordering
--------

Accesses to one word take effect in acceptance order, except that loads may
pass loads. A load and a store accepted at the same edge to the same word are
ordered load first, so the load does not see that store. A load therefore
returns the word as it stands after every store to that word accepted at an
earlier edge, and before every store accepted at the same or a later edge,
however late the load's response comes. The reference model keeps one memory
image, applies each store at its accept edge, and computes each load's result at
its accept edge. At reset the memory image is L2's contents.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, every order it names is correct and
the testbench must accept any of them.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - resource
     - case
     - outcome
   * - same word
     - two loads, same or different edges
     - Order free. Each returns the word at its own acceptance.
   * - same word
     - load and store at the same edge
     - The load is first and returns the word without this store.
   * - same word
     - store, then a load at a later edge
     - The load returns the word with the store's bytes.
   * - same word
     - load, then a store at a later edge
     - The load returns the word without the store, even when it responds
       after the store has been written.
   * - same word
     - two stores (always at different edges)
     - Acceptance order. Where masks overlap, the later store's bytes remain.
   * - same line, other words
     - any accesses
     - Order free between words, and each word follows its own rule. Loads
       to one line that are granted in one cycle share one bank slot (combined
       loads). A load combined in its first arbitration responds at e+7 on a hit
       like any other. A store is never combined.
   * - same line
     - request to a line that has an open miss in its bank
     - The request waits behind the miss and is performed after the fill,
       in arrival order with the other requests to that line.
   * - same set, other lines
     - two misses in one bank and set
     - The later miss waits until the first fill is written and then looks
       the set up again. Both complete with correct data.
   * - same bank, other lines
     - requests to one bank in one cycle
     - One slot per bank and cycle. The oldest candidate wins (with loads to
       its line if it is a load), and the others respond later than e+7.
       Order free between different words.
   * - same port response slot
     - a bank replay for port N and a new load on port N
     - A port wins at most once a cycle, so the two never respond in the
       same cycle. Order free, matched by tag.
   * - fills against stores
     - store to a line whose fill is pending
     - The store is written into the filled line after the fill. The line
       then holds L2's data with every such store applied in acceptance order.
   * - fills against stores
     - store, fill write and victim read in one bank
     - Never in the same slot. Every write takes effect.
   * - evict against read
     - a dirty line is evicted and read again
     - The evict reaches L2 before the later read of that line, so the read
       returns the stored data.
   * - way lock while a miss is open
     - ``WAY_LOCK`` written while a miss in that bank has chosen its victim
     - The open miss keeps its victim, even in the newly locked way. The lock
       binds every victim chosen after the write is performed, which is before
       ``reg_ack`` rises. For a victim chosen between ``reg_req`` rising and
       the write being performed, the order is free.
   * - L2 credit
     - credit pulse while the L1 holds all 8 credits
     - Protocol error, counted and ignored.
   * - L2 fill
     - fill whose id has no read outstanding
     - Protocol error, counted and dropped. The cache is unchanged.
   * - reset against transfers
     - any
     - See the reset tables below.

Victims and way locks
---------------------

A miss chooses its victim in its bank and set. It takes an invalid way first
(way 0 when both are), otherwise the least recently used way, and never a locked
way. A locked way is never filled, even while it is invalid, so a bank with way
0 locked from reset keeps every new line in way 1. A hit in either way, replays
included, makes that way the most recently used. The testbench checks data, and
checks locks through misses and L2 traffic. A line held in a locked way is not
evicted, and a set whose other way is locked holds one new line at a time.

L2 link
-------

The L1 sends a request at an edge where ``l2_req_valid`` is high, at most one
per cycle, and only while it holds a credit. It starts every core reset with 8
credits, each request takes one, and each ``l2_req_credit`` pulse returns one. A
read asks for the line at ``l2_req_addr`` and names a fill buffer in
``l2_req_id``. An evict carries the line's data and names an evict buffer, and
gets no answer but its credit.

L2 answers each read with one fill, at a later edge, carrying the read's id and
the line. Fills may come in any order and at any time, at most one per cycle,
and need no credit. A read is outstanding from the edge at which it is sent
until its fill arrives, and at most 16 reads are outstanding (one per id). L2
sends a fill no earlier than the edge after the one at which it took the read,
and returns a credit only for a request that it has taken.

Requests leave each bank in the order the bank issued them, and L2 performs
requests in the order it receives them. An evict of a line therefore reaches L2
before any later read of that line.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event at the L2 pins
     - outcome
   * - fill with an outstanding read's id
     - Taken (counter 9), the read is no longer outstanding.
   * - fill with an id that has no read outstanding, including a second fill
       for one read and an id that names only an evict
     - Protocol error, counted by counter 10. The fill is dropped.
   * - credit pulse while the L1 holds all 8 credits, even if a request
       leaves in that cycle
     - Protocol error, counted by counter 10. The pulse is ignored.
   * - fill and credit in the same cycle
     - Both are handled.
   * - fill or credit while the L1 is in core reset
     - Ignored and not counted.

Register port
-------------

The port runs a four-phase handshake on ``clk_reg``. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keeps them stable
until it sees ``reg_ack`` high. The block raises ``reg_ack`` with ``reg_rdata``
valid, the host lowers ``reg_req``, the block lowers ``reg_ack``, and only then
may the host raise ``reg_req`` again. The request crosses to ``clk`` through a
two-flop synchronizer, is performed there in one ``clk`` cycle, and its answer
returns through another, so the time to acknowledge depends on the phase of the
two clocks. With ``clk`` at 1.25 ns and ``clk_reg`` at 5.0 ns, ``reg_ack`` rises
at the third or fourth ``clk_reg`` edge after the edge that first samples
``reg_req`` high, and falls at the third edge after the one that first samples
it low. Both are therefore within four ``clk_reg`` cycles. ``reg_rdata`` has no
meaning for a write.

Registers are addressed by ``reg_addr[7:2]``. Unmapped addresses read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 8 58

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 
     - 32'hD1AD_0001 in the base revision
   * - 0x04
     - ``WAY_LOCK``
     - RW
     - 0
     - bits [2b+1:2b] for bank b: 0 no lock, 1 way 0 locked, 2 way 1 locked.
       Writing 3 to a field leaves it unchanged, so a field never reads 3.
       Bits [31:16] read 0.
   * - 0x08
     - ``CTRL``
     - RW
     - 1
     - bit 0 counter enable. Bit 1 clear: writing 1 clears every counter in
       that cycle, and it reads 0. Other bits read 0.
   * - 0x40 + 4k
     - ``COUNTER`` k
     - RO
     - 0
     - event counter k, k = 0 to 15, 32 bits, wraps

A counter adds the number of its events in each ``clk`` cycle while the enable
is set. A clear wins over the events of its own cycle. A counter read while
traffic runs returns a value between the counter's values when ``reg_req`` rose
and when ``reg_ack`` rose, where an event that shows at the pins counts from
the edge at which it shows there. For example, a load counts from its accept
edge and an L2 read from the edge at which it is sent.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - k
     - counts
   * - 0
     - loads accepted
   * - 1
     - stores accepted
   * - 2
     - combined loads: granted loads that shared a bank slot with another load
       (a slot of three loads adds 3)
   * - 3
     - replay queue entries written
   * - 4
     - bank replays granted
   * - 5
     - load responses
   * - 6
     - misses: L2 reads that the banks issue. A replayed request that misses
       again sends a read and counts again. Once every read has left the
       block, counter 6 equals counter 7, unless the counters were cleared or
       disabled while a read waited in the block.
   * - 7
     - L2 reads sent
   * - 8
     - evicts sent
   * - 9
     - fills taken
   * - 10
     - protocol errors (bad fill id or excess credit)
   * - 11
     - cycles with ready low while the scheduler is out of reset, that is,
       edges at which ready is sampled low from edge R+5 on (R+6 when the
       reset synchronizer's first stage goes metastable), with edge R as under
       Resets. Ready held low by the reset is not counted.
   * - 12
     - cycles with no L2 credit while a request waits
   * - 13
     - cycles out of reset, that is, every edge from edge R+3 on (R+4 when the
       reset synchronizer's first stage goes metastable)
   * - 14, 15
     - reserved, read 0

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_reg_n`` the ``clk_reg`` domain.
Both are asynchronous at the pins, are synchronized in their own domain, and can
be asserted alone or together at any time. While a domain is in reset, its ports
accept nothing. The ring has no reset and keeps shifting.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - reset
     - minimum
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The whole ``clk`` domain: cache contents (every line invalid), the
       replay queue, bank queues, the L2 link's credits and outstanding reads,
       ``WAY_LOCK``, ``CTRL`` and the counters. It must also reset the L2 end
       of the link.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - The register port's front end: ``reg_ack`` low and no request held.

Counting the first edge that samples ``rst_n`` low as edge 0, the scheduler
and slices are in reset by edge 4, or edge 5 when the synchronizer's first
stage goes metastable, and ready is low from then on. Counting the first edge that samples it high again as
edge R, they leave reset at edge R+4 or R+5, and ready may be high from that
edge on, so the first access can be accepted one edge later. The ``clk`` side
of the L2 link and the register port follows the same pattern one or two edges
earlier. A core reset writes nothing back, so dirty lines are lost and loads
after it return L2's contents.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - core reset against
     - outcome
   * - load accepted before the scheduler is in reset
     - Either responds correctly before the reset takes effect, or never.
   * - store accepted before the scheduler is in reset
     - Its bytes reach L2 only if its line was evicted before the reset, and
       are lost otherwise.
   * - L2 read or evict sent before the reset
     - L2 drops fills in flight, and performs or drops requests it held when
       its own end took the reset. Evicts that L2 performed stay in L2.
   * - fill or credit during reset
     - Ignored and not counted. After the reset any fill is a protocol error
       until a new read is sent, and so is any credit until a request is sent.
   * - register transfer already answered
     - Keeps ``reg_ack`` high and its data until ``reg_req`` falls, then
       completes normally.
   * - register transfer not yet answered
     - Waits without acknowledge until the core reset ends, then is performed
       once, on the freshly reset registers.
   * - access in the first cycle after reset
     - Performed normally. The cache is empty, so a load misses.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - register reset against
     - outcome
   * - transfer in progress, ``rst_reg_n`` alone
     - Abandoned. ``reg_ack`` goes low. A write may or may not have been
       performed, and a read has no effect. The host must drive ``reg_req``
       low before the reset ends and start again afterwards.
   * - new request after ``rst_reg_n`` alone
     - The front end takes it only once it has seen the answer of the
       abandoned transfer low through its synchronizer, which after a reset of
       the minimum length has already happened. Counting the first ``clk_reg``
       edge that samples ``rst_reg_n`` high as edge R', the front end leaves
       reset at edge R'+2, or R'+3 when its synchronizer's first stage goes
       metastable, and takes a request that is high then as if first sampled
       at that edge. A request raised in the first ``clk_reg`` cycle after the
       reset, and so first sampled at R'+1, is therefore acknowledged one
       ``clk_reg`` cycle later than a request outside a reset (two with a
       metastable first stage), with correct data.
   * - both resets together
     - Registers are at their reset values and any transfer in progress is
       abandoned. A request raised after ``rst_reg_n`` ends but before
       ``rst_n`` ends waits, and is performed once after the core reset.

In ``test_mode`` the reset synchronizers are bypassed and each reset follows
its pin, so scan controls reset directly.

Ring
----

``ring_out`` at edge t+2 equals ``ring_in`` sampled at edge t. The two stages
have no reset and no clock gate, so ``ring_out`` is unknown for two edges after
power-up and is unaffected by either reset. In ``shift`` mode the ring flops sit
on the scan chains like any other flop.

Modes
-----

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are
1 and both clocks run at 10 ns. Everything in this document describes ``func``
mode.

Final revision
--------------

The final revision adds a 64-bit fetch-and-add (an *atomic*) on the four load
ports, for the core's packet and byte counters. Everything above holds in the
final revision as well, with the additions in this section. In the base
revision every request on a load port is a load, whatever ``ldN_req_op`` and
``ldN_req_operand`` hold.

An atomic is sent and accepted like a load, under the same ready. It reads the
64-bit word, adds ``ldN_req_operand`` to it, writes the sum back and responds on
its own port with its tag and the word's value before the add. A core counts
packets with an operand of 1 and bytes with the packet length.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port
     - use for an atomic
   * - ``ldN_req_op``
     - 0 load, 1 fetch-and-add. Values 2 and 3 are reserved, and a request
       with either is handled as a load.
   * - ``ldN_req_operand``
     - addend, 64 bits. Ignored for a load.
   * - ``ldN_req_addr``
     - bits [31:3] name the word. Bits [2:0] are ignored.
   * - ``ldN_req_size``, ``ldN_req_signed``
     - ignored
   * - ``ldN_req_tag``
     - returned with the response, as for a load
   * - ``ldN_rsp_data``
     - all 64 bits of the word before the add, without alignment or extension

The add is modulo 2^64 and wraps around without any indication. An operand of
64'hFFFF_FFFF_FFFF_FFFF therefore subtracts 1, and an atomic that adds 1 to
64'hFFFF_FFFF_FFFF_FFFF writes 0 and returns 64'hFFFF_FFFF_FFFF_FFFF. An atomic
with an operand of 0 reads the word and leaves it unchanged, but its line is
still written and made dirty.

An atomic always acts on the whole aligned word. The response has no error
code, so a misaligned or sub-word atomic is not detected. It is performed as a
64-bit atomic on the word that contains its address. For example, an atomic
with ``ldN_req_addr`` = 0x1004 and size 2 adds its 64-bit operand to the word
at 0x1000 and returns all 64 bits of it, and a carry out of bit 31 changes bytes
4 to 7. Counters must therefore be 64 bits wide and aligned to 8 bytes. Narrower
counters are read and written with loads and stores only.

An atomic is write-allocate like a store. One that misses fetches the line
from L2 and adds to it, and the line is dirty afterwards. An atomic that is its
port's candidate in the cycle after acceptance, wins its bank and hits
responds at the seventh edge after the accept edge, like a load. Any other
atomic responds later. A port still returns at most one response per cycle,
loads and atomics together.

Ordering with atomics
~~~~~~~~~~~~~~~~~~~~~

The rule of the Ordering section applies, and an atomic does not count as a
load in it. Accesses to one word take effect in acceptance order, except that
loads may pass loads, so an atomic is ordered against every load, store and
atomic to its word. Requests accepted at one edge take effect in port order:
load ports 0, 1, 2 and 3, then the store port. The reference model takes the
requests of each accept edge in that order against its one memory image. A
load takes its result, an atomic takes the old value and writes the sum, and
the store is applied last.

As an example, let word W hold 5, and let the core send at one edge a load of W
on port 1, an atomic adding 3 to W on port 2, a load of W on port 3 and a full
store of 100 to W. Port 1 returns 5, port 2 returns 5 and port 3 returns 8, and
W then holds 100. An atomic adding 1 to W on the next edge returns 100 and
leaves 101.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - resource
     - case
     - outcome
   * - same word
     - load and atomic at the same edge
     - Port order. A load on a lower port returns the word without the add,
       and a load on a higher port returns the sum.
   * - same word
     - atomic, then a load at a later edge
     - The load returns the sum. It is granted no earlier than two cycles
       after the atomic, so a load accepted at the next edge responds later
       than e+7.
   * - same word
     - load, then an atomic at a later edge
     - The load returns the word without the add, even when it responds after
       the atomic.
   * - same word
     - two atomics at the same edge
     - Port order. The one on the higher port returns the sum of the other,
       and the word holds both adds.
   * - same word
     - two atomics at different edges, including the next edge
     - Acceptance order. Each returns the word as the one before left it.
   * - same word
     - atomic and store at the same edge
     - The atomic is first and returns the word without the store. The
       store's masked bytes then replace the same bytes of the sum.
   * - same word
     - store, then an atomic at a later edge
     - The atomic returns the word with the store's bytes and adds to it.
   * - same word
     - atomic, then a store at a later edge
     - The store's masked bytes replace the same bytes of the sum.
   * - same line, other words
     - atomic and loads, stores or atomics
     - Order free between words. An atomic is never combined, so a load to its
       line is never granted in its slot.
   * - same bank, other lines
     - atomic and any request in one cycle or the next
     - An atomic holds its bank for two slots, the slot of its grant and the
       next. The bank takes no other grant in the next slot, so requests to
       it then respond later than e+7. Order free between words.
   * - other banks
     - stores and atomics in one cycle
     - Each bank decides alone. A store and atomics to different banks can
       all be granted in the same cycle, and one that loses only loses to a
       request to its own bank. Order free between words.
   * - same line
     - atomic to a line that has an open miss in its bank
     - The atomic waits behind the miss and is performed after the fill, in
       arrival order with the other requests to that line.
   * - fills against atomics
     - atomic, fill write and victim read in one bank
     - Never in the same slot. Every write takes effect, and an evict carries
       the sum of every atomic performed on the line before it.

Registers and resets with atomics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 32'hD1AD_0002 in the final revision, so that software can tell the
revisions apart. An atomic counts as a load in counters 0, 3, 4, 5 and 6 and
never in counter 2. No counter counts atomics apart from loads.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - reset against
     - outcome
   * - core reset, atomic accepted before the scheduler is in reset
     - Either responds with the correct old value before the reset takes
       effect, or never. Its sum reaches L2 only if its line was evicted
       before the reset, and is lost otherwise, whether or not it responded.
   * - core reset between an atomic's read and its write
     - Nothing shows at the ports, because the reset empties the cache and
       writes nothing back.
   * - atomic in the first cycle after a core reset
     - Performed normally. The cache is empty, so it misses and returns L2's
       word.
   * - register port reset
     - No effect on atomics.
