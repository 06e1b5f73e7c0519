# Chiffchaff-CSC with the traffic counters of the status read, a functional ECO: the block's limits from the specification, unchanged
kind = "block"
kit = "asap7"
cells = 98000                        # ceiling, twice the planned 49,000 cells

[timing]
max_delay_ns = 1.0                   # crossings and asynchronous inputs, one core_clk period

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk_a"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk_b"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads
[[timing.port]]
name = "*clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scheduler side, north
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# Write-data bus
[[timing.port]]
name = "wdb_in"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "wdb_out"
modes = ["func"]
output_ns = [0.0, 0.4]

# Decoder, east
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# Read ports, timed at the pin against their forwarded clocks
[[timing.port]]
name = "rd_a_*"
modes = ["func"]
input_ns = [0.08, 0.35]
against = "pin"

[[timing.port]]
name = "rd_b_*"
modes = ["func"]
input_ns = [0.08, 0.35]
against = "pin"

# Scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeram7_64x28 = 1.0 }

# Rate and read latency, from the testbench's runs
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

# One port's lines alone, lookups alternating with updates, all hits
[[goal]]
figure = "bench_one_port_requests_per_kcycle"
min = 1000

# Streaming lookups at 50 cycles of read latency, sequential data lines, issued as the
# two x32 subchannels take reads: each port at most one 64-byte read every two cycles
# (BL16 at 8000 MT/s), the ports side by side. One fill per 16 data lines on each port
# and one tag bubble per install bound the rate at 941
[[goal]]
figure = "bench_stream_miss_requests_per_kcycle"
min = 900

# The same stream with each check line's sixteen lookups offered to its port in sixteen
# cycles, twice the rate at which a subchannel takes reads: recorded, not bounded
[[goal]]
figure = "bench_stream_burst_requests_per_kcycle"

[[goal]]
figure = "bench_decoder_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 8

# Outline of the design with the shared fill-buffer pool: 53% of the placed area with
# scan flops, taps and macros (17,480 um2), a 1.25:1 rectangle with margins of whole
# sites and rows, 206.6 x 166.3 um (34,362 um2)
[[goal]]
figure = "die_area_um2"
max = 34400
