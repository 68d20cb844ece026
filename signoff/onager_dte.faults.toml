# dr-1 gather line lost behind a bank conflict
[[fault]]
patch = "tests/cases/faults/gather_ready_from_credits.patch"
fails = "bench:run/test=bank_conflict"

# dr-2 partial line held in the packer
[[fault]]
patch = "tests/cases/faults/packer_holds_partial_line.patch"
fails = "bench:run/test=latency,latency_wrap,latency_dropped"

# dr-16 partial line written only when idle
[[fault]]
patch = "tests/cases/faults/packer_writes_partial_line_when_idle.patch"
fails = "bench:run/test=latency,latency_wrap,latency_dropped"

# dr-3 saturation direction from the kept bytes
[[fault]]
patch = "tests/cases/faults/saturation_sign_from_kept_bytes.patch"
fails = "bench:run/test=conversion"

# dr-5 table entry written in two halves
[[fault]]
patch = "tests/cases/faults/table_entry_written_in_halves.patch"
fails = "bench:run/test=table"

# dr-13 table access without a wait bound
[[fault]]
patch = "tests/cases/faults/table_access_waits_unbounded.patch"
fails = "bench:run/test=table"

# dr-6 packet line lost with pkt_ready low
[[fault]]
patch = "tests/cases/faults/packet_read_ignores_line_in_flight.patch"
fails = "bench:run/test=backpressure"

# dr-6 packet rate with two credits
[[fault]]
patch = "tests/cases/faults/packet_queue_two_credits.patch"
fails = "bench:run/test=workload"

# dr-14 source lines freed before the last element
[[fault]]
patch = "tests/cases/faults/source_lines_freed_at_close.patch"
fails = "bench:run/test=range"

# dr-14 source lines never freed
[[fault]]
patch = "tests/cases/faults/source_lines_kept_after_early_release.patch"
fails = "bench:run/test=range"

# dr-14 no range error beyond line 255
[[fault]]
patch = "tests/cases/faults/sequencer_waits_beyond_line_255.patch"
fails = "bench:run/test=range"

# dr-4 request toggle kept over a core reset
[[fault]]
patch = "tests/cases/faults/ahb_toggle_cleared_by_own_reset.patch"
fails = "bench:run/test=core_reset"

# dr-15 reset request not held for the acknowledge
[[fault]]
patch = "tests/cases/faults/link_request_ends_with_reset.patch"
fails = "bench:run/test=core_reset"

# dr-17 reset echo depends on the answering side
[[fault]]
patch = "tests/cases/faults/link_acknowledge_needs_own_request.patch"
fails = "bench:run/test=fabric_reset"

# dr-15 core side acts in its first quiet cycle, with the late settle
[[fault]]
patch = "tests/cases/link_faults/core_acts_in_first_quiet_cycle.patch"
command = "make regression REGRESSION_SETTLE=1 REGRESSION_TESTS=fabric_reset:1 REGRESSION_JOBS=1"
says = "FAIL fabric_reset seed 1: BENCH FAIL"

# dr-15 AHB side acts in its first quiet cycle, with the late settle
[[fault]]
patch = "tests/cases/link_faults/fabric_acts_in_first_quiet_cycle.patch"
command = "make regression REGRESSION_SETTLE=1 REGRESSION_TESTS=core_reset:1 REGRESSION_JOBS=1"
says = "FAIL core_reset seed 1: BENCH FAIL"

# output staging written one cycle late, caught only with both bank conflicts
[[fault]]
patch = "tests/cases/faults/staging_write_one_cycle_late.patch"
fails = "bench:run/test=latency,latency_wrap,latency_dropped"
