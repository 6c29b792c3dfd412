# the clocks are asynchronous. each class of crossing path below is held to half of the bound derived
# for it in the specification (front-end crossing), which leaves the other half for clock spread and
# setup, and has no hold check. a path between the clocks outside these classes stays timed as
# a synchronous one, so that it fails.

# gray pointers: the bits must settle within a period of the launching clock, and within the capture
# period that the crossing proofs allow the first stage, so the shorter period bounds them
set pointer_bound [expr {0.5 * min($core_period, $fe_period)}]
set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks clk_core] -to [get_pins u_fe_cdc.u_read_gray_sync.sync_first*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_fe_cdc.u_read_gray_sync.sync_first*/D]
set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks clk_fe] -to [get_pins u_fe_cdc.u_write_gray_sync.sync_first*/D]
set_false_path -hold -from [get_clocks clk_fe] -to [get_pins u_fe_cdc.u_write_gray_sync.sync_first*/D]

# bridge flags: each is a level held until the far side answers, so only its latency counts, which
# the crossing proofs allow to be one capture period
set core_flags [get_pins {u_fe_cdc.u_core_ack_sync.sync_first*/D u_fe_cdc.u_core_req_sync.sync_first*/D}]
set_max_delay -ignore_clock_latency [expr {0.5 * $fe_period}] -from [get_clocks clk_core] -to $core_flags
set_false_path -hold -from [get_clocks clk_core] -to $core_flags
set fe_flags [get_pins {u_fe_cdc.u_fe_stop_sync.sync_first*/D u_fe_cdc.u_fe_cut_sync.sync_first*/D}]
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_clocks clk_fe] -to $fe_flags
set_false_path -hold -from [get_clocks clk_fe] -to $fe_flags

# fifo words: a word is written at the edge that advances write_gray, and the first read that the
# synchronized pointer allows captures it two clk_core periods after the pointer's first stage
set word_outputs [get_pins {u_fe_cdc.out_data*/D u_fe_cdc.out_first*/D u_fe_cdc.out_last*/D}]
set_max_delay -ignore_clock_latency [expr {0.5 * 2 * $core_period}] -from [get_clocks clk_fe] -to $word_outputs
set_false_path -hold -from [get_clocks clk_fe] -to $word_outputs
