# Carnallite-DMM: the specification's limits for the level dmm_lp, the low-power revision of dmm
# Same function, clocks, port budgets, outline and pins as dmm, with a bound on power at the workload.

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 1.5

# Core clock in the functional mode, 850 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift clock on the same port, 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Step bus from the processor cluster, 45% of the period outside
[[timing.port]]
name = ["step_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

# Read responses to the operand network, 40% outside
[[timing.port]]
name = ["resp*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Status, 45% outside
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

# Other ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift, tester budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained rate: two reads and one write every clock
[[goal]]
figure = "bench_reads_per_clock"
min = 2.0

[[goal]]
figure = "bench_writes_per_clock"
min = 1.0

# A full epoch drains within 256 clocks
[[goal]]
figure = "bench_drain_clocks"
max = 256

# Outline fixed at RTL freeze: die 380.16 x 77.76 um from the scan netlist at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 29562

# Power at the bench's workload at 850 MHz, sign-off's figure: at least 20% below dmm's 98.4 mW
[[goal]]
figure = "power_mw"
max = 78.0
