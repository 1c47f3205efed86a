# jtx_lane implementation settings

DESIGN_NAME := jtx_lane
SDC_FILE := constraints/jtx_lane.func.sdc
CLOCK_PERIOD := 941
MACROS := fakeram_256x128
BLOCKS :=

# Synthesis
SYNTH_FLATTEN_MODULES := jtx_sram_256x128 jtx_clock_gate
SYNTH_BLACKBOXES :=
SYNTH_PARAMETERS :=

# Floorplan
# The outline is sized from the netlist: cells grow by scan, repair, the tree and hold
# buffers, and the result at CORE_UTILIZATION gives the core at ASPECT_RATIO (width over height).
CORE_UTILIZATION := 0.48
ASPECT_RATIO := 2.0
CELL_GROWTH := 0.12
HOLD_BUFFERS_PER_SRAM_INPUT := 5
CORE_MARGIN := 2.16
SRAM_CHANNEL := 10.0
MACRO_HALO := 2.0
PIN_LAYER := M5

# Power
POWER_PIN_LAYER := M6

# Routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# Scan
SCAN_ENABLE := scan_en
SCAN_CHAINS := 4

# Placement
# Repair may use SLVT. The specification caps it at 32% of the cells at each level.
VT_FLAVORS := L R SL
GPL_ROUTABILITY_DRIVEN := 1
GPL_TIMING_DRIVEN := 1
PLACE_DENSITY := 0.62

# Closing
# The ECO stage routes every net afresh after its repair, and that route can bring new
# slew misses (lane-9: 55 pins behind three drivers). The patch stage repairs them on the
# routed block and reroutes only the touched nets, but its detailed route has not yet
# finished on the lane (DRT-1231 stops on untouched pins, each a new start; lane-10), so
# the final stage starts from the ECO stage, as lane-9 did. FINAL_FROM=patch on make's
# command line takes the patch stage's database instead.
FINAL_FROM := eco
# The ECO stage's repair aims 30% below the slew limit (224 ps), not the flow's 10%. Its
# route from scratch lengthens some nets: net3768 read between 240 and 288 ps on lane-5's
# route, below the 10% aim, and 350 ps on lane-9's new route (+22% or more). On lane-5's
# route 44 nets carry a pin over 240 ps, 8 over 288 ps.
ECO_SLEW_MARGIN := 30
# Clock pins over ECO_CLOCK_SLEW ps at the slow corner get a larger driver, and the ECO
# hook moves or splits their leaf. The specification's 60 ps holds at TT. On lane-13 the
# worst register clock pin read 64.4 ps at the slow corner in the flow and 61.0 ps at TT
# in sign-off, so 65 at the slow corner let TT misses through; 60 leaves about 5%.
ECO_CLOCK_SLEW := 60
# The final stage's swaps load the typical corner too. On lane-16 they brought the worst
# hold at FF to +0.4 ps, and sign-off then read -0.67 ps at TT on a scan path
# (u_token_asm.g_advance[2].base64_room[4]_reg to u_text_scatter.slot_data[493]_reg/SI),
# a corner that the stages before do not load.
FINAL_CORNERS := slow typical fast
