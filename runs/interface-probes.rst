Interface statements checked at the ports
=========================================

Before the interface specification was given the queue depth's effect, the
register handshake's edges, the counters' first counted edges and the ready
rule (commits ``df73fe1`` to ``94e1df0``), each statement was run in a
directed simulation of the base RTL at ``c56f46d``. The bench was written for
this purpose outside the repository: a top that instantiates ``diadem_l1d``
with the SRAM and clock gate models of ``tb/models``, the L2 agent and register
host of ``tb/``, and cases of its own. It was run in the simulator and again in
Verilator with the same results, ``clk`` at 1.25 ns and ``clk_reg`` at 5.0 ns
unless a row says otherwise. It is not committed, so these figures cannot be
rebuilt from the repository (``signoff/pending``, ``interface_edges_bench``).

Edge e is an accept edge, Q the ``clk_reg`` edge that first samples
``reg_req`` high, F the one that first samples it low, R the first ``clk``
edge that samples ``rst_n`` high and R' the first ``clk_reg`` edge that
samples ``rst_reg_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - statement
     - seen
     - verdict
   * - a hit in a bank with four open entries (two misses held by L2, a load
       behind each) returns at e+7
     - at four accept edges, each 7 edges later; a fifth open entry left no
       credit and the hit waited 45 edges
     - holds
   * - hit rate with k open entries is (5 - k)/4, at most 1
     - 1.000, 1.000, 0.750, 0.500, 0.250, 0 over 400 edges for k = 0 to 5
       (0.93, 0.93, 0.70, 0.47, 0.24, 0 over the first 100)
     - holds
   * - an invalid way first, way 0 when both are
     - 24 of 24 (8 banks, 3 lock settings, each after a core reset)
     - holds
   * - ``WAY_LOCK`` bits [31:16] read 0
     - 12 fixed and 20 random patterns
     - holds
   * - ``reg_ack`` rises at the third or fourth ``clk_reg`` edge after Q and
       falls at the third after F
     - 4,400 reads and 4,400 writes rose at Q+3, 800 and 800 with coinciding
       clock edges at Q+4; all fell at F+3 (nine ``clk_reg`` periods near
       5.0 ns, several phases)
     - holds
   * - after ``rst_reg_n`` alone the front end takes a request from R'+2
     - first sampled at R': answered after Q+5; at R'+1: Q+4; at R'+2: Q+3;
       40 of 40 each, correct data
     - holds; "taken at once" did not
   * - a counter read lies between its values at ``reg_req`` and ``reg_ack``
       rising, an event counting from the edge at which it shows at the pins
     - about 19,200 reads of counters 0, 1, 5, 7, 9 and 13 at ``clk_reg``
       periods from 1.25 to 10 ns, no violation
     - holds
   * - counter 6 counts every L2 read that a bank issues and equals counter 7
       once the reads have left the block
     - a replay that missed again sent and counted its own read; four random
       rounds 382 to 1,512 on both
     - holds
   * - counter 13 counts from R+3 (R+4 with a late synchronizer stage)
     - 16 of 16 resets, and 8 of 8 with the first stage forced late
     - holds
   * - counter 11 counts from R+3
     - read 0 after every quiet reset although ready is low at R+3 and R+4;
       it counts ready-low edges from R+5 (R+6) only, 240 resets and 4,521
       reads with no window violation
     - does not hold; the specification gives R+5
   * - ready at edge e is high exactly when at least 10 entries are free after
       the update of the cycle that ends at e-1
     - 1,254,077 edges compared with the queue's occupancy, no mismatch
     - holds

Not run: a real metastable flop (a forced late first stage and coinciding
edges stood in), netlists, and the final revision. The project's testbench
checks none of the edge rules above exactly; its register checks bound each
answer by the window of its transfer, and its register reset case raises the
next request as the reset pin rises, so that request is first sampled at R'.
