# dfc_core: the top level with its SRAMs and sixteen tiles

kind  = "block"
kit   = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x64   = 1.5

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets

[[timing.port]]
name      = ["fwd_in_*", "fwd_out_*", "grad_in_*", "grad_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["upd_in_*", "upd_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput

[[goal]]
figure = "bench_sample_cycles"
max    = 600
