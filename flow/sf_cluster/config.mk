# sf_cluster flow settings

# Design
DESIGN_NAME = sf_cluster
RTL_DIRS = rtl/common rtl/slice rtl/top
# The slice macro is read too, because the slice RTL is parsed although the slice stays a black box.
KIT_MACROS = fakeram_256x64 fakeram7_256x32 fakeram_256x128
BLACKBOXES = sf_slice
BLOCKS = sf_slice

# Synthesis
# LVT comes first, so flops and clock buffers are LVT; SLVT must stay under 32% of instances.
VT_FLAVOURS = LVT RVT SLVT
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to the QN flops that the scan stage swaps.
# The lockup latches stay DLLx1, as the chain description names them: repair resized four to DLLx2 in
# run T2, and a dont_touch latch stops the tree builder (ODB-0370). They also keep the RVT flavour, since
# repair swapped three to SLVT in run T4.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_SL DLLx2* DLLx3*
ABC_SCRIPT = speed
KEEP_HIERARCHY = 1

# Floorplan
# The table macros stand in one row across the spine's centre, and every wire from the west half to the
# east half, and out of the macros' own pin edges, passes around that row. With a 60 um spine, 6.5 um
# gaps and a 19 um engine, global routing overflowed there; the taller spine and the wider gaps give
# those wires 19 um above and below the row and room to leave each pin edge.
SPINE_HEIGHT = 79.92
CHANNEL_WIDTH = 11.664
CORE_MARGIN = 0.432 0.54
MACRO_PLACE_HALO = 1 1
TABLE_GAP = 12.96
ENGINE_WIDTH = 30.24
TAP_DISTANCE = 25
PIN_LAYER_VERTICAL = M5
PIN_LAYER_HORIZONTAL = M4
MESH_STRIPE_PERIOD = 12.288
MESH_STRIPE_WIDTH = 4.096

# Routing
# The clock routes on M4 and above. Horizontal tracks bind in the spine, where only M2, M4 and M6 run
# along it, so global routing keeps only a third of M2 and M3 for pin access.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_ROUTING_LAYER = M4
ROUTING_ADJUSTMENT_LOW = 0.35
ROUTING_ADJUSTMENT_HIGH = 0.15
# Clock nets keep the tree builder's double spacing (1) or route with the default rule (0).
CLOCK_NDR = 0
# The top's clock runs mostly in long trunks on M4 and above, so its clock wires are estimated with M5's
# figures. The slice's leaf fit (51 ohm/um) put run T4's register mean at 604 ps at the tree stage against
# 447 ps at sign-off, and the macro and slice branches were aimed at those arrivals; run T3, estimated on
# M5, met setup.
CLOCK_WIRE_LAYER = M5

# Placement
# The spine's cells fill about a fifth of it, so a low density spreads the table and crossbar logic along
# the spine instead of packing its wires into the centre.
PLACE_DENSITY = 0.40
# Setup margin of the repair after legalization, in ps, kept for the clock tree's skew
PLACE_SETUP_MARGIN = 20

# Clock tree
# Tree buffers come from the first flavour. Margins are in ps, at SS for setup and FF for hold.
CTS_BUFFERS = 4 8 12
# Further arguments of the tree builder
# Run T2 left 285 clock pins over the 60 ps clock slew limit at TT (worst 124.8 ps), all on leaf nets of
# 20 to 30 registers behind the update engine's payload gates and the request port's configuration gate,
# spread over the table: leaves take at most 12 registers within 40 um.
CTS_ARGS = -sink_clustering_size 12 -sink_clustering_max_diameter 40
MACRO_CLOCK_BUFFER = 12
# Macro and slice clock branches, in ps: the two buffers' delay, and the table macros' arrival against the
# registers' mean. Each slice's clock pin is aimed at the registers' mean less its insertion delay.
MACRO_BRANCH_DELAY = 100
MACRO_CLOCK_WINDOW = 15
MACRO_CLOCK_OFFSET_OTHER = 0
# Run T2 missed setup by 24 ps at four clock gate enables of the update engine and hold by 8 ps at FF on
# scan paths of the request port, with margins of 25 and 10 ps.
CTS_SETUP_MARGIN = 35
# Hold repair kept 20 ps until release 1.0. On run T12, endpoints within 30 ps of a miss read 4.4 ps (95th
# percentile) and 14.7 ps (99th) more hold slack on the global-route estimate than on the extracted routed
# top at FF, and the ECO stage repairs what remains on that extraction.
CTS_HOLD_MARGIN = 5

# Timing ECO
# Targets and the other check's guard in ps, on the extracted routed database.
ECO_SETUP_TARGET = 5
# Trial T13 signed off hold at +0.6 ps at FF on a scan hop of the update engine (u_table/u_update/_14625_
# to u_table/u_xbar/_4925_/SI) with a 3 ps target here, so the top keeps 5 ps.
ECO_HOLD_TARGET = 5
ECO_GUARD = 15
# Slew target of the driver swaps in ps, under the specification's 320 ps limit.
ECO_SLEW_TARGET = 300
# Hold buffers of the ECO stage and the delay of one at FF in ps: run T5's BUFx2 RVT hold buffers on the
# update engine's scan inputs took 11.4 to 13.0 ps each at FF.
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
ECO_HOLD_BUFFER_DELAY = 10
# Port registers further than this from their mean clock arrival at SS are moved, in ps. Run T14's step
# read none over 45 ps with its mean at 470.6 ps, while sign-off read its mean at 478.1 ps and an early
# register of the request port 55.65 ps from it against 55.55 ps, so the top keeps 7.5 ps more.
ECO_PORT_SKEW_SS = 37.5
# Repeaters on output port wires longer than this, in um (eco_apply.tcl).
ECO_REPEATER_SPAN = 100
