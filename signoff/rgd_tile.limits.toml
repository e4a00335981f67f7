# Tomball-RGD tile (hardened partition), from the specification
kind = "block"
kit = "asap7"
cells = 72000                  # ceiling: twice the 36,000-cell estimate

[limits]
ir_drop_pct = 0.6              # the tile's share of 3% at 1.25x full load (2.4% at the workload's power)

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714              # 1.4 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[goal]]
figure = "die_area_um2"          # outline at RTL freeze: 64% starting utilization, 72.1 um square
max = 5250.0
