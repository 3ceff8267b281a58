# Wesel-TRK: free memory and swap before a detailed route

# The router holds every worker of a quarter of the die until that quarter
# ends, whatever the thread count: at this size it passed 42 GB two thirds
# into its first iteration (runs/012). It does not start without room for
# that, so that the kernel never stops it half-way.
proc meminfo_kb {key} {
  set stream [open /proc/meminfo]
  set text [read $stream]
  close $stream
  if {![regexp -line "^${key}:\\s+(\\d+) kB" $text -> value]} {
    fail "no $key in /proc/meminfo"
  }
  return $value
}

proc require_router_memory {} {
  set room_gb [expr {([meminfo_kb MemAvailable] + [meminfo_kb SwapFree]) / 1048576.0}]
  set need_gb $::env(FLOW_ROUTE_MEMORY_GB)
  puts [format "memory and swap free: %.1f GB, the router needs %s GB" $room_gb $need_gb]
  if {$room_gb < $need_gb} {
    fail [format "%.1f GB of memory and swap free, %s GB needed: add swap (see the README)" $room_gb $need_gb]
  }
}
