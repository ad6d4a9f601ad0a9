# =============================================================================
# thread_count.tcl : the thread count that openroad granted this session
# =============================================================================

# Read by scripts/openroad_threads.sh
puts "threads granted: [ord::thread_count]"
