# ---------------------------------------------------------------------------
# rsdec_160_crossings.sdc  Resets and crossings, 160 MHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------
set reset_ports [get_ports {rst_n pt_rst_n presetn}]

# Each reset port is asserted asynchronously and released through the
# two-stage synchronizer of its domain, or reaches the reset pins directly in
# test mode. Its bound stays at release 1.0's 7.142 ns, because it is a port
# budget and the chip's reset timing does not change with the core clock.
set_max_delay 7.142 -ignore_clock_latency -from $reset_ports

# An asynchronous reset input has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# APB clock to core clock
# ---------------------------------------------------------------------------
set core_sync [get_pins {u_core_regs.u_*_sync.first_stage*/D}]

# The configuration and snapshot requests are levels that enter two-flop
# synchronizers. One core period bounds their delay.
set_max_delay 6.250 -ignore_clock_latency -from [get_clocks pclk] -to $core_sync

# A synchronizer's first stage has no hold relation to the sending clock.
set_false_path -hold -from [get_clocks pclk] -to $core_sync

set config_hold [get_cells {u_apb.config_hold*}]

# The holding register is loaded before the request rises and holds still
# until the acknowledge has returned, so the core reads it two or more core
# periods after it settled. One core period bounds it.
set_max_delay 6.250 -ignore_clock_latency -from $config_hold -to [get_clocks clk]

# The holding register does not change while the core takes it.
set_false_path -hold -from $config_hold -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Core clock to APB clock
# ---------------------------------------------------------------------------
set apb_sync [get_pins {u_apb.u_*_sync.first_stage*/D}]

# The acknowledges, want_config, core_ready and config_pending are levels
# that enter two-flop synchronizers. One core period bounds their delay.
set_max_delay 6.250 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync

# A synchronizer's first stage has no hold relation to the sending clock.
set_false_path -hold -from [get_clocks clk] -to $apb_sync

set read_data [get_pins {u_apb.apb_rdata*/D}]

# Of the core clock, only the counter snapshot reaches the APB read data. It
# is copied before the acknowledge rises and holds still until the request
# falls, so the APB side reads it two or more APB periods after it settled.
# One core period bounds it.
set_max_delay 6.250 -ignore_clock_latency -from [get_clocks clk] -to $read_data

# The snapshot does not change while the APB side reads it.
set_false_path -hold -from [get_clocks clk] -to $read_data
