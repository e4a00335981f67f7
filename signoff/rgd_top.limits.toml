# Tomball-RGD block top level, from the specification
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the 25,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.8              # the top's share of 3% at 1.25x full load (2.4% at the workload's power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.714              # 1.4 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "syn_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "corr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_round_interval_cycles"    # sustained cycles per accepted round
max = 12.0

[[goal]]
figure = "bench_cube_latency_cycles"      # longest tile cube, start to last result word
max = 96.0

[[goal]]
figure = "die_area_um2"          # outline at RTL freeze: two rows of four tiles, 10 um channels, 22-SRAM spine
max = 120000.0
