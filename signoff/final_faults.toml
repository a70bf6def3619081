# Faults of the final revision's atomic logic, planted by the faults check in the final RTL. Only the final
# revision's configurations include this file, since the patches apply to the RTL after eco/final.patch.
[[fault]]
patch = "tests/cases/atomic_faults/adder_carry_cut_at_31.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/adder_reads_word_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/adder_xor.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/atomic_ignores_rsv_next.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/atomic_joins_load_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/atomic_keeps_size.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/atomic_leaves_line_clean.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/atomic_passes_load_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/bank_request_without_op.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/load_passes_atomic_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/loads_join_atomic_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/one_slot_hold_for_atomic.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/queue_entry_forgets_atomic.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/replay_offer_one_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/replayed_atomic_as_load.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/reserved_op_3_as_atomic.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/same_edge_port_order_stores_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/sum_not_written.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/atomic_faults/write_data_of_youngest.patch"
fails = "bench"
