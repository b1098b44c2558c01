# Carnallite-DMM: the specification's port budgets for the I/O ECO revision of dmm
# Included ahead of signoff/dmm.limits.toml, so that these entries bind before its own.

kind = "block"
kit = "asap7"

# Step bus from the processor cluster, 50% of the period outside
[[timing.port]]
name = ["step_*"]
modes = ["func"]
input_ns = [0.0, 0.590]

# Read responses to the relocated port of the operand network, 55% outside
[[timing.port]]
name = ["resp*"]
modes = ["func"]
output_ns = [0.0, 0.650]
