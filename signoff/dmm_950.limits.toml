# Carnallite-DMM: the specification's limits for the level dmm_950, the 950 MHz speed grade of dmm
# Same function, outline and pins as dmm; the port budgets keep their share of the period.

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The base's SRAM power estimates scaled by 950/850
[power.macro_mw]
fakeram_256x64 = 3.36
fakeregfile_128x64 = 1.68

# Core clock in the functional mode, 950 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052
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
input_pct = [0, 45]

# Read responses to the operand network, 40% outside
[[timing.port]]
name = ["resp*"]
modes = ["func"]
output_pct = [0, 40]

# Status, 45% outside
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_pct = [0, 45]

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

# The outline of dmm, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 29562
