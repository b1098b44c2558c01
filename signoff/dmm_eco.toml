include = ["signoff/dmm_eco.limits.toml", "signoff/dmm.limits.toml"]
design = "design.json"

# The ECO is made on the base revision's final database and keeps the frozen function, so its
# netlist is compared with the frozen RTL's synthesis, and its bench is the frozen RTL's
[files]
synth = "build/flow/results/asap7/dmm/base/1_synth.v"
odb = "build/eco/results/asap7/dmm/eco/6_final.odb"
gds = "build/eco/results/asap7/dmm/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmm_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters only the two-flop dmm_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after global placement"

# Against the base revision's final database
# The response pins move and their paths get repeaters, so placement and the response pins'
# shapes are not kept. The pin order is left out too: the status pins stay where they are, but
# once the responses leave, stat_conflict is the first pin after the south-west corner, which
# pin_order counts as a change. Every other pin's shape is held by pins.
[frozen]
start = "build/flow/results/asap7/dmm/base/6_final.odb"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["resp*"]
reason = "the read-response bus moves to the east third of the south edge, where the relocated port of the operand network lands"

# Bump feeds for the IR check, the same as the base revision's (flow/bumps.py)
[power.sources]
VDD = [["M9", 19.66, 14.0], ["M9", 19.66, 64.0], ["M9", 25.06, 14.0], ["M9", 25.06, 64.0], ["M9", 30.46, 14.0], ["M9", 30.46, 64.0], ["M9", 68.26, 14.0], ["M9", 68.26, 64.0], ["M9", 73.66, 14.0], ["M9", 73.66, 64.0], ["M9", 79.06, 14.0], ["M9", 79.06, 64.0], ["M9", 116.86, 14.0], ["M9", 116.86, 64.0], ["M9", 122.26, 14.0], ["M9", 122.26, 64.0], ["M9", 127.66, 14.0], ["M9", 127.66, 64.0], ["M9", 133.06, 14.0], ["M9", 133.06, 64.0], ["M9", 170.86, 14.0], ["M9", 170.86, 64.0], ["M9", 176.26, 14.0], ["M9", 176.26, 64.0], ["M9", 181.66, 14.0], ["M9", 181.66, 64.0], ["M9", 219.46, 14.0], ["M9", 219.46, 64.0], ["M9", 224.86, 14.0], ["M9", 224.86, 64.0], ["M9", 230.26, 14.0], ["M9", 230.26, 64.0], ["M9", 268.06, 14.0], ["M9", 268.06, 64.0], ["M9", 273.46, 14.0], ["M9", 273.46, 64.0], ["M9", 278.86, 14.0], ["M9", 278.86, 64.0], ["M9", 316.66, 14.0], ["M9", 316.66, 64.0], ["M9", 322.06, 14.0], ["M9", 322.06, 64.0], ["M9", 327.46, 14.0], ["M9", 327.46, 64.0], ["M9", 332.86, 14.0], ["M9", 332.86, 64.0], ["M9", 370.66, 14.0], ["M9", 370.66, 64.0]]
VSS = [["M9", 43.96, 14.0], ["M9", 43.96, 64.0], ["M9", 49.36, 14.0], ["M9", 49.36, 64.0], ["M9", 54.76, 14.0], ["M9", 54.76, 64.0], ["M9", 92.56, 14.0], ["M9", 92.56, 64.0], ["M9", 97.96, 14.0], ["M9", 97.96, 64.0], ["M9", 103.36, 14.0], ["M9", 103.36, 64.0], ["M9", 108.76, 14.0], ["M9", 108.76, 64.0], ["M9", 146.56, 14.0], ["M9", 146.56, 64.0], ["M9", 151.96, 14.0], ["M9", 151.96, 64.0], ["M9", 157.36, 14.0], ["M9", 157.36, 64.0], ["M9", 195.16, 14.0], ["M9", 195.16, 64.0], ["M9", 200.56, 14.0], ["M9", 200.56, 64.0], ["M9", 205.96, 14.0], ["M9", 205.96, 64.0], ["M9", 243.76, 14.0], ["M9", 243.76, 64.0], ["M9", 249.16, 14.0], ["M9", 249.16, 64.0], ["M9", 254.56, 14.0], ["M9", 254.56, 64.0], ["M9", 292.36, 14.0], ["M9", 292.36, 64.0], ["M9", 297.76, 14.0], ["M9", 297.76, 64.0], ["M9", 303.16, 14.0], ["M9", 303.16, 64.0], ["M9", 308.56, 14.0], ["M9", 308.56, 64.0], ["M9", 346.36, 14.0], ["M9", 346.36, 64.0], ["M9", 351.76, 14.0], ["M9", 351.76, 64.0], ["M9", 357.16, 14.0], ["M9", 357.16, 64.0]]
