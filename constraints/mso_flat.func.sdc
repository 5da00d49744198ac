# Flat design, functional mode: the top's constraints and the partitions' crossings

source [file join [file dirname [info script]] mso_top.func.sdc]

# Partition crossings
# Inside each segment partition the two lane clocks and the core clock are
# asynchronous to one another, and every path between them ends in a
# synchronizer's first stage, a reset synchronizer, a register loaded from
# data held stable behind a synchronized pointer or handshake, or a scan
# lockup latch. The partition's own constraints bound these at 6.0 ns of data
# path without their hold checks; here the same bound names the top's lane
# clocks that drive each partition's lane0_clk and lane1_clk.
set segment_lanes {
  {rxa_l0_clk rxa_l1_clk}
  {rxa_l2_clk rxa_l3_clk}
  {rxb_l0_clk rxb_l1_clk}
  {rxb_l2_clk rxb_l3_clk}
}
foreach lanes $segment_lanes {
  set domains [concat $lanes core_clk]
  foreach launch $domains {
    foreach capture $domains {
      if {$launch ne $capture} {
        set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}
