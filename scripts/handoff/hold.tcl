# THREADS
# flow/setup.tcl asks for 8 threads. The hand-off sessions keep to 4, so three
# of them can run beside each other.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, 4)}]
}

source scripts/hold_report.tcl
