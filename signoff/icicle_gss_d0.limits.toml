# Icicle-GSS revision D0 limits from the specification: revision C0's
# limits with a 512-row window pool (one flat level)
kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice D0's estimate of about 75,000 cells (C0's 71,917 with
# the 512-row free map, wider row pointers and the bank select), since
# synthesis settings alone move the count by half
cells = 150000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clock and static inputs
[[timing.port]]
name = ["clk", "apb_clk"]
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n", "apb_rst_n", "scan_en", "scan_mode"]
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_2"

# Converter interface, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"

# Defect-map interface across the channel, east edge
[[timing.port]]
name = "mrg_*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# APB, north edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# Functional ports while shifting
[[timing.port]]
name = "*"
modes = ["scan_shift"]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput, latency and drops from the sustained workload
[[goal]]
figure = "fit_cycles_at_3_lanes"
value = "bench_fit_cycles_max * bench_fit_lanes / 3"
max = 500

[[goal]]
figure = "bench_fit_lanes"
min = 2
max = 4

[[goal]]
figure = "clipped_interval_at_3_lanes"
value = "bench_clipped_interval_cycles * bench_fit_lanes / 3"
max = 500

[[goal]]
figure = "bench_clipped_events"
min = 64

[[goal]]
figure = "bench_merged_dropped"
max = 0

[[goal]]
figure = "bench_events_dropped"
max = 0

[[goal]]
figure = "bench_merge_latency_cycles"
max = 7

# The deeper pool: a scene that keeps more than 384 rows in use at once,
# with no row dropped
[[goal]]
figure = "bench_dense_rows_held_max"
min = 384

[[goal]]
figure = "bench_dense_rows_dropped"
max = 0
