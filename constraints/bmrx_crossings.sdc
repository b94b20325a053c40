# ------------------------------------------------------------------------------
# bmrx_crossings.sdc  Bounds on clock-domain crossings and reset inputs
# ------------------------------------------------------------------------------

# Every crossing passes a two-stage synchronizer, a Gray pointer or a held
# handshake word. Each is bounded to one period of the faster clock of its
# pair, measured without clock latency, so that Gray bits and handshake data
# settle within one sampling cycle of the receiving side. Hold is not checked
# across the pair because the launch and capture edges have no fixed phase.

# ------------------------------------------------------------------------------
# clk_rx and clk_core
# ------------------------------------------------------------------------------

# Receive FIFO write pointers and data, frame-sync ready and the receive-side
# crossing resets, sampled through synchronizers in clk_core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Receive FIFO read pointers, grant FIFO write pointers and the frame-start
# toggle, sampled through synchronizers in clk_rx. The grant SRAM is written
# on clk_core and read on clk_rx inside the macro, which has no arc between
# its two clocks. Its words are read only after the pointer crossing above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# ------------------------------------------------------------------------------
# clk_fab and clk_core
# ------------------------------------------------------------------------------

# Register request toggle and its held address and write data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Acknowledge toggle, held read data and the domain status bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# ------------------------------------------------------------------------------
# clk_fab and clk_rx
# ------------------------------------------------------------------------------

# Lane enables, synchronized in clk_rx while the lane configuration is static.
set_max_delay 1607.5 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_rx]

# Receive-side ready level for the status register.
set_max_delay 1607.5 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_fab]

# ------------------------------------------------------------------------------
# scan_clk and the functional clocks
# ------------------------------------------------------------------------------

# In capture the clk_fab domain runs on scan_clk, so the register handshake
# with clk_core, the lane enables and the receive ready level cross here.
set_max_delay 1000   -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay 1000   -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_max_delay 1607.5 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_rx]
set_max_delay 1607.5 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Static test inputs and resets
# ------------------------------------------------------------------------------

# The pulse programming is set by the tester before a pattern and sampled by
# the controllers' counters on the fast clocks, so it is bounded like a
# crossing to one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {test_pulse_core test_pulse_rx test_pulse_double}]
set_false_path -hold -from [get_ports {test_pulse_core test_pulse_rx test_pulse_double}]

# Resets are asserted asynchronously and released through two-stage
# synchronizers, so their ports carry no budget. The bound of one clk_core
# period keeps the reset tree short enough for every domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_fab_n}]
