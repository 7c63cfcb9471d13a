# Sideband-separating back-end slice, 1.1 GHz grade: the specification's limits with core_clk at 1.1 GHz and the ADC clocks at 550 MHz
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.5              # static drop per rail, each SRAM taken as 2.2 mW at 1.1 GHz

[routing]
top_layer = "M7"               # signals on M1 to M7

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "adca_clk"
modes = ["func"]
period_ns = 1.818                # 550 MHz, forwarded by the 2.2 GS/s ADC
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "adcb_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "adca_data*"
modes = ["func"]
input_ns = [0.2, 0.9]          # data changes 0.2 to 0.9 ns after the forwarded rising edge
against = "pin"

[[timing.port]]
name = "adca_valid"
modes = ["func"]
input_ns = [0.2, 0.9]
against = "pin"

[[timing.port]]
name = "adcb_data*"
modes = ["func"]
input_ns = [0.2, 0.9]
against = "pin"

[[timing.port]]
name = "adcb_valid"
modes = ["func"]
input_ns = [0.2, 0.9]
against = "pin"

[[timing.port]]
name = "link_rx_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "link_tx_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.45]

# GOALS
[[goal]]
figure = "bench_cycles_per_frame"   # sustained workload: core cycles per 256-bin frame
max = 256

[[goal]]
figure = "die_area_um2"             # derivative outline for the chip's next floorplan: 3:2, 80% of the 34,317 um2 fixed at RTL freeze
max = 27454

[[goal]]
figure = "power_mw"                 # power in the workload at TT, 1.1 GHz: at least 10% below release 4.0's 136.5 mW
max = 122.8
