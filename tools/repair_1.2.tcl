# Repair options of the layout tool for release 1.2, sourced by the hooks in flow/1.2. The tool's
# hold repair also pads ends that already meet the margin, which put in most of the hold buffers of
# 1.1 (runs/hold_1.1.rst); here it mends only the ends that miss.
if {[info commands repair_timing_helper_stock] eq ""} {
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper {args} {
    repair_timing_helper_stock -hold_missed_only {*}$args
  }
}
