# Carnallite-DMM settings for OpenROAD-flow-scripts, by stage

export PLATFORM = asap7
export DESIGN_NAME = dmm
export DESIGN_NICKNAME = dmm
export FLOW_SCRIPTS = flow

# Design
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DMM_LEVEL ?= dmm
ifeq ($(DMM_LEVEL),dmm_950)
export DMM_FUNC_SDC = constraints/dmm_950_func.sdc
else
export DMM_FUNC_SDC = constraints/dmm_func.sdc
endif
export SDC_FILE = $(DMM_FUNC_SDC)
export DMM_SCAN_EN_FREE = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Repair sees the slow and the fast corner. The macros have a typical view only, used at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# Synthesis
# Yosys maps at the slow corner to LVT (flops, clock buffers and ties take the first Vt named),
# and ABC maps adders with the rest of the logic rather than to the kit's full-adder cells.
# flow.mk keeps SLVT out of synthesis, so that SLVT appears only where the resizer's Vt swap
# needs it, within the specification's 25% of cells. It also bars DFFHQx4, which has no scan
# twin, on the command line, where the platform can't overwrite DONT_USE_CELLS.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
ifeq ($(DMM_LEVEL),dmm_950)
export ABC_CLOCK_PERIOD_IN_PS = 1052
else
export ABC_CLOCK_PERIOD_IN_PS = 1176
endif

# Floorplan
export FLOORPLAN_DEF = $(RESULTS_DIR)/2_0_floorplan.def
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# Each cell is padded by one site on both sides, in global and in detailed placement, for pin
# access on M1 and M2: without it the first detailed-routing pass of r02 ended with 10,800 M2
# end-of-line and 4,100 M2 short markers in the dense logic.
# The density target is 0.55, about 12% over the least feasible (0.49). Timing-driven placement
# raises it by a tenth, and at 0.60 the logic gathered in the middle and left the bands under banks
# 0, 1, 6 and 7 empty, so the middle ran at the target and the first detailed-routing pass of r05
# left 28,403 markers. At 0.50 the logic filled the strip but placement read -142.0 ps.
export PLACE_DENSITY = 0.55
# Global placement is timing-driven without its routability mode. That mode never reached its
# target here and fell back to its least congested snapshot: in r03 at -36.2 ps after detailed
# placement, and in r04 at -166.1 ps with 18% more wire (685.6 against 578.5 million HPWL units).
# Without it the same floorplan placed at -31.5 ps. The padding and the reserves of global
# routing give the routing room instead.
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
# dmm_950 ends with about 4% more cells than dmm, and with dmm's 40 um between spare groups its
# 561 spares were 0.99% of them and one cell was 25.1 um from a group (run f01). At 36 um the
# groups are about a tenth more, and a cell at the south core edge is at most 18 + 5 um away.
ifeq ($(DMM_LEVEL),dmm_950)
export DMM_SPARE_COLUMN_UM = 36
endif
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_pre.tcl

# Clock tree
# flow/clock_tree.tcl builds the tree, then repair runs at the slow and the fast corner. Repair
# removes no buffer, in this stage and at global route, so that every port keeps its buffer: in r05
# setup repair at global route took the input buffer of scan_in[2] away.
export HOLD_SLACK_MARGIN = 10
export SKIP_BUFFER_REMOVAL = 1
# dmm_950 puts its critical paths on SLVT before repair (flow/vt_plan.tcl). The target covers the
# 4.4 ps by which placement parasitics read optimistic (r05) and the routing's spread.
ifeq ($(DMM_LEVEL),dmm_950)
export DMM_VT_SHARE = 0.20
export DMM_VT_TARGET_PS = 25
endif

# Global route
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl

# Detailed route
# Detailed routing stops after its tenth pass (iterations 0 to 9), with no antenna repair after
# it. The first three passes reroute the whole block, and the later ones only the markers. In r06
# five passes took 34.6 minutes on 12 threads and left one short; a repair that rerouted the two
# shorted nets on the routed database left 7 markers, even with 20 passes.
export DETAILED_ROUTE_END_ITERATION = 10
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Slew on the routed database
# In run f02 one net, a BUFx10 to 93 loads 20 um away, ended at 0.332 ns of slew at FF after
# routing, over the kit's 0.32 ns limit, where design repair at global route had left it under its
# 10% margin on the estimate. For dmm_950 the hold stage on the routed database
# (flow/hold_fix.tcl) buffers every signal net with a pin over 0.310 ns of extracted slew and
# routes the buffer with the delay cells. The stage's extraction read that net's slew as sign-off
# did (0.332 ns in both), and only the setup ECO's swaps come after it, so the figure keeps 3% of
# the limit. At 0.288 ns, 10% under the limit, two more nets were buffered in a trial on f02's
# routed database (run f03), and the held route of their pins had not converged after its four
# sessions.
ifeq ($(DMM_LEVEL),dmm_950)
export DMM_SLEW_REPAIR_PS = 310
export DMM_SLEW_REPAIR_CELL = BUFx10_ASAP7_75t_L
endif

# Finish
# Setup ECO on the routed database before the final report: LVT to SLVT swaps in place, which
# leave placement and routing as they are. A session of its own extracts the routed database and
# finds the swaps (flow/eco_plan.tcl); the final report applies them to the database that was
# never extracted (flow/eco.tcl), so the final database keeps the patches of detailed routing.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/eco.tcl
# dmm_950 keeps its flops LVT in the setup ECO and may swap a launch register's clock leaf there
ifeq ($(DMM_LEVEL),dmm_950)
export DMM_ECO_FLOPS_LVT = 1
export DMM_ECO_CLOCK_LEAVES = 1
endif
