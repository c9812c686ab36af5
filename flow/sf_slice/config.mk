# sf_slice flow settings

# Design
DESIGN_NAME = sf_slice
RTL_DIRS = rtl/common rtl/slice
KIT_MACROS = fakeram_256x128
BLACKBOXES =
BLOCKS =

# Synthesis
# LVT comes first, so flops and clock buffers are LVT; SLVT must stay under 32% of instances.
VT_FLAVOURS = LVT RVT SLVT
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to the QN flops that the scan stage swaps.
# The lockup latches keep the RVT flavour that the chain description names.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_SL
ABC_SCRIPT = speed
KEEP_HIERARCHY = 1

# Floorplan
# The outline is fixed from the frozen design's routed area: run R4 routed 12,940 um2 of cells, taps and
# macros. A die of 194.4 x 129.6 um (1.5:1) gives a core of 24,873 um2 and 52.0% for that area.
DIE_SIZE = 194.4 129.6
ASPECT_RATIO = 1.5
CORE_MARGIN = 0.432 0.54
MACRO_PLACE_HALO = 2 2
MACRO_CHANNEL = 10.368
TAP_DISTANCE = 25
PIN_LAYER_VERTICAL = M5
PIN_LAYER_HORIZONTAL = M4

# Routing
# The clock routes on M4 and above. Global routing keeps half of M2 and M3 free for pin access and
# moves long wires up to M4 to M6.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLOCK_ROUTING_LAYER = M4
ROUTING_ADJUSTMENT_LOW = 0.5
ROUTING_ADJUSTMENT_HIGH = 0.15
# Clock nets keep the tree builder's double spacing (1) or route with the default rule (0).
CLOCK_NDR = 1

# Placement
PLACE_DENSITY = 0.62
# Setup margin of the repair after legalization, in ps, kept for the clock tree's skew
PLACE_SETUP_MARGIN = 20

# Clock tree
# Tree buffers come from the first flavour. Margins are in ps, at SS for setup and FF for hold.
CTS_BUFFERS = 4 8 12
# Further arguments of the tree builder
CTS_ARGS =
MACRO_CLOCK_BUFFER = 12
# Macro clock branches, in ps: the two buffers' delay, and each class's arrival against the registers' mean.
# Tag macros launch the compare path and are clocked early; the pointer macros' inputs are the longer side.
MACRO_BRANCH_DELAY = 70
MACRO_CLOCK_WINDOW = 15
MACRO_CLOCK_OFFSET_TAG = -30
MACRO_CLOCK_OFFSET_OTHER = 30
# Run R3 lost 14 ps of setup between global route and the routed, extracted slice, against a 25 ps margin.
CTS_SETUP_MARGIN = 35
# Hold repair kept 20 ps over the uncertainty until release 1.0, which gave nearly every scan hop a buffer
# or two. On run R12, endpoints within 30 ps of a miss read 2.7 ps (95th percentile) and 4.8 ps (99th)
# more hold slack on the global-route estimate than on the extracted routed slice at FF, and the ECO
# stage repairs what remains on that extraction.
CTS_HOLD_MARGIN = 5

# Timing ECO
# Targets and the other check's guard in ps, on the extracted routed database.
ECO_SETUP_TARGET = 5
ECO_HOLD_TARGET = 3
ECO_GUARD = 15
# Slew target of the driver swaps in ps, under the specification's 320 ps limit.
ECO_SLEW_TARGET = 300
