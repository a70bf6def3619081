Design review
=============

The plan was reviewed before any design work, against the requirements alone, by
working concrete cases through it. Each fault below was shown with a failing case,
and the plan was corrected before the units were written. A second review covered
the scheduler and bank pin rules once they were fixed, and its four cases follow
the first twelve. A third review (R3) covered the closure changes after the first
full layout pass, against the requirements and the plan with the change written
out: the L2 link's chain of selects, request fields shared by the banks of a slice,
and three changes already made (the scheduler's wider outline, the 250/850 ps
split of the bank request crossing and the partitions' track-grid placement). A fourth review (R4) covered the final
revision's atomic rules as the specification and the interface specification
give them in their Final revision sections, with the shared store-data bus
already dropped (R3-2), against the requirements and the plan. Bench runs are named by their ``+test`` argument, and runs in
``runs/`` by what they measure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Port 1 misses in banks 0 and 6, and both fills return together. If line
       replays were unconditional reservations, both banks would take the same
       slot for port 1, and two lines would meet at its one response slot. One
       response is lost and the thread hangs. The reservation also lacked the
       offset and sign to align a sub-word load.
     - high
     - A bank's load replay is an offer that competes as its port's candidate
       and stays up until granted. Only fill writes and victim reads reserve
       slots. The offer carries tag, offset, size and sign.
     - ``model grant_pipeline``, ``+test=review``
   * - DR-2
     - A store wins slot s in a bank whose fill write holds s+1. The store's
       merged write and the fill write land in the same cycle, and one is lost.
       A victim read or a replay in s+1 collides the same way.
     - high
     - A store (and later an atomic) is eligible only when neither s nor s+1 is
       held, and the bank shows the hold on s+1 during cycle s.
     - ``model grant_pipeline``, ``+test=review``
   * - DR-3
     - A load to line X misses in slot 30 and a store to X wins slot 31. In T
       the store sees only queue entries, which do not hold the load yet, so it
       misses on its own and sends a second read of X. A reversed fill order
       then writes stale data over the store or puts X in both ways.
     - high
     - The line match in T compares with every queue entry and with the
       request in C.
     - ``model grant_pipeline``, ``+test=review``
   * - DR-4
     - Two misses in one set, or one miss with the other way locked, pick their
       victims from the same stale state. With fills in any order the second
       overwrites a dirty line with no evict, or its tag word drops the first
       fill's tag, because the tag SRAM has no write mask.
     - high
     - One open miss per set and bank. A later miss waits and looks the set up
       again after the fill. The victim is chosen at the miss and its valid bit
       cleared in C, and the fill writes the other way's tag as read at the
       miss. A lock applies to victims chosen after its write.
     - ``model grant_pipeline``, ``+test=review``
   * - DR-5
     - A store hit set the dirty bit one cycle after D. A miss to the same set
       two slots later took that way as a clean victim, and the store was lost
       without an evict.
     - high
     - Dirty and LRU bits are written in C, where the hit is known.
     - ``+test=review``
   * - DR-6
     - ``rst_n`` asserted alone with L2 reads open. Ids and credits restart, L2
       still returns the old fill under a reused id, and its data is taken as a
       new line. Returned credits overflow the count.
     - high
     - ``rst_n`` also resets the L2 end of the link, L2 drops fills in flight,
       and the L1 restarts with all its credits. Fills and credits are ignored
       during reset.
     - ``+test=review_reset``, ``model l2_link``
   * - DR-7
     - A core reset clears the ``clk`` side of a register transfer that was
       already answered. ``reg_ack`` then rises with cleared data, falls while
       ``reg_req`` is high, or a short reset performs the request twice.
     - medium
     - An answered transfer keeps its answer until ``reg_req`` falls. An
       unanswered one waits without acknowledge until the core reset ends, and
       is then performed once.
     - ``+test=review_reset``
   * - DR-8
     - With any number of candidates per port and one win per port, the bank
       grants chain through about 30 gate levels, over 1,100 ps at SS against
       about 950 ps available.
     - high
     - Each port offers only its oldest candidate, so every bank picks the
       oldest of at most five. The same-word check is a parallel compare with
       all replay entries.
     - run: placed grant-loop timing at SS
   * - DR-9
     - In rows of five SRAMs facing the scheduler, four SRAMs' pins face the
       back of the next one. A partition has no horizontal layer above the
       SRAMs, and about 950 wires need 120 to 160% of the tracks between rows.
     - high
     - Data SRAMs in two back-to-back rows of four across a tall slice, in
       facing pairs with 10 um escape channels into each bank's logic band.
       Tag SRAMs stand in the logic bands.
     - run: first slice floorplan and global route
   * - DR-10
     - The top's L2 interface, register port and counters, about 1,600 um2 of
       cells, were planned into the 384 um2 of channel under the scheduler.
     - medium
     - The top logic takes the whole south channel, and the ring stages the
       west and east edge channels.
     - run: top placement utilization per channel
   * - DR-11
     - A cell ceiling of twice each level's estimate lets synthesis reach three
       times the estimate before the size check fails.
     - medium
     - None. The ceiling stays at twice the estimate because synthesis settings
       alone move the count by half. The outline added at RTL freeze and the
       utilization check bound the size.
     - run: cell count per level at first synthesis
   * - DR-12
     - A bank takes at most ``BANK_QUEUE_DEPTH``/4 grants a cycle. Sizing the
       depth by cell count alone could choose 2, which gives about 2.4 to 2.7
       loads per cycle against the goal of 2.9.
     - medium
     - The depth is set nearest the planned size, never below the smallest
       depth that meets the goal. Ready is computed from the occupancy after
       the grant, inside the grant loop.
     - ``+test=workload``, run: workload at depths 2 to 6 (``runs/first-synthesis.rst``)
   * - R2-1
     - A load on port 0 and a store to the same word are accepted in one cycle.
       Port 0 offers an older replay entry that cycle, so the load sits only in
       its port register and is not a candidate. The store sees no older
       candidate to the word, wins, and the load later returns the store's data.
     - high
     - Every valid port register counts in the same-word check, offered or
       not, and every port register not granted in G moves to the replay queue.
     - ``model grant_pipeline``, ``+test=cases``, ``+test=random``
   * - R2-2
     - A bank's replay offer had no way to mark a store or an atomic as
       two-slot, so a replayed store was granted under the one-slot rule and
       its write collided as in DR-2. The partition pins freeze with the base,
       before atomics exist.
     - high
     - The offer carries ``bkB_replay_two_slot`` in both revisions, set for a
       store and tied off for atomics in the base. When set, the offer gets a
       store's two-slot eligibility.
     - ``model grant_pipeline``, ``+test=cases`` (replayed stores against fill writes and victim reads), ``+test=random``
   * - R2-3
     - If a bank replay needed a credit, misses could hold all the credits
       of a bank while their own replays waited for one, and the bank hung. If a replay took a credit and its hit returned one, the count
       grew past the queue depth.
     - high
     - A bank replay needs and takes no credit, and its hit returns none. Only
       the entry's retirement returns the credit that the miss took.
     - ``model grant_pipeline``, ``+test=cases``, ``+test=random``
   * - R2-4
     - ``rst_reg_n`` alone during a read clears the front end while the
       ``clk`` side still holds its answer for the old read. A new read started
       at once sees that answer and is acknowledged with the old data.
     - medium
     - The specification defines what ``rst_reg_n`` alone does and the minimum
       reset lengths. The front end registers no new request until it has seen
       the answer low through its synchronizer, which has no reset.
     - ``+test=review_reset``
   * - R3-1
     - At 36.3 um the scheduler has about 1,230 usable vertical tracks. Sharing
       the request fields removes at most 130 crossings, and only below mid
       height, and moving the replay queue's store fields at most 72 more, so
       the worst cut still holds about 1,548 nets (126%).
     - high
     - The outline is set from a measured crossing count. The count by group
       was taken at 36 um, and the narrowest outline that routes was searched
       with the line-bus bit order shared by slice and scheduler. The 7,700 um2
       goal stays a listed miss until an outline at it routes.
     - run: scheduler crossing study and widths (``runs/sched-route.rst``)
   * - R3-2
     - One store-data bus shared by all banks allows one store or atomic per
       cycle. In the final revision two atomics and a store to banks 0, 4 and 6
       accepted at one edge are then refused across banks, which puts at least
       three logic levels into the grant loop after the bank pins (about -43 ps
       planned) and makes one bank's grant depend on another's.
     - high
     - Not made. Data, mask and word stay per bank, so no cross-bank rule is
       needed and the grant loop is unchanged.
     - none needed (the change was not made)
   * - R3-3
     - Request fields shared by a slice's two banks must cross the slice's SRAM
       rows to reach both bands, adding at least 130 nets to M5 there, which is
       already at about 94% (126 tracks over at placement).
     - high
     - Not made. The slice keeps its per-bank request pins. The crossing study
       also found no overflow gain from sharing (69,921 tracks over against
       67,649 at 36 um).
     - run: scheduler crossing study (``runs/sched-route.rst``)
   * - R3-4
     - Stores to the two banks of one slice granted at t and t+1. With fields
       valid for one cycle only, a bank that read data or mask after T would
       write the second store's bytes with the first's address.
     - medium
     - No change: the bank registers every request field in T (its entry
       payload and its C stage registers), and the fields stay per bank.
     - ``+test=random`` (back-to-back stores across banks)
   * - R3-5
     - ``u_slice0``'s bank pins to the scheduler's rows span about 116 um
       across plus up to 53 um of vertical jog, about 169 ps against the top's
       150 ps share of the crossing.
     - medium
     - Open. The crossing is judged by flat timing across the hierarchy on the
       routed top, which on the last layout found its worst paths in the L2
       link instead. A pin rule packing the outer slices' groups toward the
       SRAM rows is the fix if it misses.
     - ``make check-flat-timing``
   * - R3-6
     - Under ``u_slice1`` the south channel carries a request bus, the fill
       bus and control, about 560 wires, against about 388 tracks on M4 and M6
       once the channel's cells take M2.
     - medium
     - The buses may use M6 over the slices' south bands. Placed and globally
       routed, the chain of selects left 667 tracks over at the top, against
       6,380 with the old link.
     - run: top global route with the new link (``runs/top-route.rst``)
   * - R3-7
     - All 551 L2 pins within 40 um under the scheduler use 76% of the slots,
       and the request and fill registers beside them fill about 80% of the
       channel there, as in the first pass.
     - medium
     - The L2 pins stay spread along the south edge. With them within 120 um
       of the scheduler's middle, global routing read 15,818 tracks over,
       mostly in the channels beside the scheduler.
     - run: top global route with the new link (``runs/top-route.rst``)
   * - R3-8
     - The link's arbiter, select chain and pop-to-ready loop take about 790 ps
       and 775 ps, not the 300 ps of wire that the change quoted.
     - low
     - No change needed: the paths pass with 200 to 385 ps at SS. They are
       timed at the top in every run.
     - sign-off ``slack`` at the top, ``make check-flat-timing``
   * - R3-9
     - The change's figures did not add up: the request fields are 163 bits,
       92.0 x 212 um is 19,504 um2, and 474 x 236 um with 12 um channels is
       476.3 um wide.
     - low
     - Outlines are taken from the goals in um2: a slice of 91.746 x 211.950 um
       (19,446 um2).
     - sign-off ``goals`` on each placed outline in CI
   * - R4-1
     - Atomics on ports 0 to 3 to banks 3, 5, 1 and 7, the two bottom rows of
       the scheduler, are granted in one cycle. Without the shared bus every
       port's operand must reach every row of bank request fields, so 256
       operand nets run from the port registers and replay queue at the north
       edge down the whole height of the scheduler. They are constant in the
       base and absent from its crossing count, and they add about 17% to the
       1,548 nets of the worst cut in R3-1, in an outline that is frozen and
       was chosen as the narrowest that routes.
     - high
     - The crossing count is taken again on the final revision's netlist at
       the frozen outline before it is laid out. If the worst cut is then
       over, the operand goes to its bank in two 32-bit halves on the same
       pins, the upper half in the held second slot from a register at the
       port, and a port is not granted an atomic in the cycle after its own
       atomic (a registered term). That halves the added nets.
     - run: scheduler crossing count and global route of the final revision
       at the frozen outline (to be made)
   * - R4-2
     - Atomics on ports 0 and 2 win banks 3 and 6 in one cycle. Each bank's
       data field must then come from its winning port, so the winner bits,
       the last signals of the grant loop, gain a 64-bit select in every row
       copy and about three times their fan-out. In the base a bank's data
       field takes the store port's candidate with no grant term at all. The
       change gives depth figures only for the dropped bus, while the loop has
       about one level to spare on the paths from the bank pins.
     - medium
     - Each bank's data field is loaded from the oldest store or atomic among
       the port candidates to that bank that passes the same-word wait, picked
       with the age matrix in parallel with the loop. Every other eligibility
       term is the same for all writes to one bank, so when a write wins it is
       that one, and when a load or a bank replay wins the field is unused.
       The pick must use the candidates and not each port's oldest entry,
       because a port that offers a bank replay leaves its own write waiting
       while another port's store wins.
     - run: synthesis of the final scheduler (grant loop -110.7 ps against
       -111.4 ps on the base, -157.2 ps with the winner as the select), placed
       grant-loop timing at SS on the final revision (to be made),
       ``+test=atomic_banks`` (to be written)
   * - R4-3
     - A testbench written from the interface specification's table (row
       "other banks") expects all but one of the atomics and the store of R4-1
       to respond later than e+7, while the RTL without the bus grants all
       five in one cycle. The specification's Final revision section still
       builds the patch on a base round with the bus, sends the operand on it,
       counts its depth, and limits four ports to one atomic per cycle in its
       throughput paragraph, and its grant rules keep the shared data bus rule.
     - medium
     - The bus rule, its depth paragraph and the bus clause of the model's
       findings are removed, and the operand is sent on the bank's own request
       pins. The interface row states that each bank grants on its own, so
       atomics and a store to different banks are granted in one cycle, and
       the throughput paragraph gives one atomic every two cycles per bank.
     - ``+test=atomic_banks`` (to be written): atomics on ports 0 to 3 and a
       store to five banks at one edge, each to respond at e+7
   * - R4-4
     - The grant pipeline model settled the atomic points with the bus rule in
       it, so it never reached two writes granted in one cycle, for example
       atomics on ports 0 and 1 to banks 0 and 1 at one edge, both granted at
       once and both banks held in the next slot. Its order and deadlock
       results therefore do not cover the rule that the RTL will have.
     - medium
     - The model drops the bus rule and is run again with atomics before the
       patch's RTL is written, within the five minutes of ``make model``, and
       the findings in the specification are restated from that run.
     - ``model grant_pipeline_atomic`` without the bus rule (passes, with a
       cover of a store and an atomic granted to two banks in one cycle)

Cases of the fourth review that found no fault were these. On one word, an
atomic followed by a load at the next edge is granted at t and the load at t+2,
so the load reads at t+5 after the sum is written at t+4. A load on a lower
port, an atomic and a store at one edge go in port order through the same-word
wait, whether each is offered from its port register or the replay queue, and
four ports adding to one counter are granted one every two cycles in acceptance
order. A load to another word of the atomic's line never shares its slot, and a
load to the atomic's own word is not eligible to combine behind an older load.
The rule that a bank takes no grant after a two-slot grant also closes the
second slot to bank replays. A reservation decided before the grant shows on
``bkB_rsv_next``, and a fill write or victim read in slot t+2 uses the data
SRAMs at t+5, after the sum, so an evict carries it. A miss granted before the
atomic that takes its line as a victim makes the atomic miss and wait behind
that open miss. An atomic that misses keeps its credit in an entry of its own,
replays after the fill in arrival order with ``bkB_replay_two_slot`` set and
without a credit, and returns the credit when the entry retires. Ready and the
replay queue are unchanged, because atomics enter like loads. A core reset at
any stage of an atomic clears every valid bit, the sum register included, and
empties the cache, the register port reset does not touch the ``clk`` side, and
an atomic in the first cycle after a core reset misses. Apart from R4-2, the
atomic adds only registered terms to the grant loop (the opcode in the
same-word and combining terms and the two-slot bit of a port candidate). The
counter rule was checked only against the final revision's own text, because
the register table was not part of what this review read, and the replay of an
atomic against a reserved next slot, which the model does not reach, is left
to the testbench as the specification says.
