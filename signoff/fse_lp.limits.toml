# Burgundy-FSE low-power respin sign-off limits: release 1.2 in its slot, with less power

kind  = "block"
kit   = "asap7"
cells = 104000                   # ceiling: twice the planned 52,000

[limits]
ir_drop_pct = 2.0                # static drop on VDD and on VSS

[routing]
top_layer        = "M7"          # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry the grid

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["apb_pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.008, 0.027]

# Ports

[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name      = ["dly_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["apb_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Throughput

[[goal]]
figure = "bench_fit_cycles"      # last beat of a window to the delay-word update
max    = 960

# Outline of release 1.2: 111.942 x 179.010 um, 1.6 tall to 1 wide,
# 53% starting utilization

[[goal]]
figure = "die_area_um2"
min    = 19900
max    = 20040

# Power at the workload, typical corner, each SRAM with its 2.0 mW

[[goal]]
figure = "power_mw"
max    = 72.0
