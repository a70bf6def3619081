Design review
=============

The plan was reviewed before any design work, against the requirements alone, by
working concrete cases through it. Each fault below was shown with a failing case,
and the plan was corrected before the units were written. A second review covered
the scheduler and bank pin rules once they were fixed, and its four cases follow
the first twelve. Bench runs are named by their ``+test`` argument, and runs in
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
     - If a bank replay needed a credit, four misses could hold all four
       credits of a bank while their own replays waited for one, and the bank
       hung. If a replay took a credit and its hit returned one, the count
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
