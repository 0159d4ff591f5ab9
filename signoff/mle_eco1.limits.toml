# Sakata-MLE receive match engine: the specification's limits for level mle_eco1, the first ECO on release 1.0, which keeps those of level mle

kind = "block"
kit = "asap7"

# Planned size about 48,000 cells, as the requirements estimate it
cells = 48000

[limits]
# 3% per rail at 1.25 times the virus power, judged at the virus power itself
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_128x64 = 3.0 }

[timing]
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.067
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Header bus from the parser, west edge
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.694]
output_ns = [0.0, 0.694]

# Posts and completions, south edge
[[timing.port]]
name = ["post_*", "cpl0_*", "cpl1_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Results and unlink events, east edge
[[timing.port]]
name = ["res_*", "unlink_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

# Register ring, north edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in every mode, and every other port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the bench
[[goal]]
figure = "bench_header_rate_pct"
min = 99.0

[[goal]]
figure = "bench_completion_rate_pct"
min = 99.0

[[goal]]
figure = "bench_header_latency_cycles"
max = 9

# Header rate while entries are exhausted with younger headers close behind,
# counted against the slots that posts, unlinks and retirement conflicts may take
[[goal]]
figure = "bench_exhaustion_header_rate_pct"
min = 99.0

# Outline at RTL freeze: 2:1 at 54% starting utilization (die 267.894 x 136.080 um)
[[goal]]
figure = "die_area_um2"
max = 36460.0
