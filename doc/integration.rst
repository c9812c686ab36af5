Waccamaw-SF integration notes
=============================

Waccamaw-SF is one snoop-filter cluster, ``sf_cluster``, placed 32 times on the
64-core server processor, once for each pair of cores. These notes tell you what
the block delivers and what it expects from the chip around it. The ports,
formats and ordering rules are in the interface specification.

Views delivered
---------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - sf_slice, sf_cluster
     - the top's GDS contains the four slice instances
   * - LEF
     - sf_slice, sf_cluster
     - abstract with pins, obstructions to M7 and the reserved M7 stripes open
   * - Liberty
     - sf_slice, sf_cluster
     - timing models at SS 0.63 V 100 C and FF; estimates where they rest on the
       typical-only SRAM views
   * - netlist
     - sf_slice, sf_cluster
     - Verilog, scan stitched
   * - SPEF
     - sf_slice, sf_cluster
     - extracted parasitics of the routed database
   * - SDC
     - sf_slice: func, shift, capture, mbist; sf_cluster: func, shift, capture,
       mbist, tap
     - one file a mode
   * - chain description
     - sf_cluster
     - the 16 chains, their lengths, order and lockup latches
   * - BIST sequence
     - sf_cluster
     - the TAP sequence that starts a run, waits and reads every macro's log

``make`` builds these views from a clean checkout. Where a figure in them rests
on the SRAM macros' typical-only Liberty view, it is an estimate.

Pins and edges
--------------

The outline is 389 x 332 um. Pins sit on the edges below. The reserved M7
stripes, one third of the M7 tracks in evenly spaced stripes over the whole
outline, are free for the chip's mesh links.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - clk, rst_n, req_valid, req_data[63:0], req_ready, rsp_valid,
       rsp_data[23:0]
   * - north
     - snp_valid, snp_addr[39:0], snp_sharers[63:0]
   * - south
     - tck, trst_n, tap_tms, tap_tdi, tap_tdo, tap_tdo_en, scan_en,
       scan_in[15:0], scan_out[15:0]

Every functional pin is registered inside the block next to the pin. The
budgets that the chip must meet outside the block are these.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget given to the chip (ns)
   * - req_valid, req_data in
     - arrive within 0.5 after the clk edge
   * - req_ready out
     - valid 0.5 after the clk edge
   * - rsp_* out
     - valid 0.445 after the clk edge
   * - snp_* out
     - valid 0.555 after the clk edge
   * - tap_tms, tap_tdi in
     - arrive within 10 after the rising tck edge
   * - tap_tdo, tap_tdo_en out
     - valid within 10 after the falling tck edge that launches them
   * - scan_in, scan_out in shift
     - 5 in, 5 out, at the 100 MHz shift clock

Clocking
--------

clk is the DDR5-7200 controller clock at 1:4, 900 MHz, and 100 MHz in scan
shift. Its tree inside the block starts at the west clk pin and is balanced to
the slices' insertion delay. The insertion delay of the top at the port
registers is reported with the timing run, because the chip balances its own
tree against it.

tck runs at 50 MHz and is asynchronous to clk. tap_tms and tap_tdi are sampled
on the rising edge of tck, and tap_tdo changes on the falling edge. Its output
delay is set against that falling edge, so TDO is valid within 10 ns of the edge
that launches it. The receiving device samples TDO on the next rising edge,
10 ns after the falling one, so the chip needs the block's clock-to-pin delay to
close that path.

.. list-table:: TDO clock-to-pin delay
   :header-rows: 1

   * - Corner
     - tck falling edge to tap_tdo (ns)
     - tck falling edge to tap_tdo_en (ns)
   * - SS 0.63 V 100 C
     - to be filled from the routed top's timing run
     - to be filled from the routed top's timing run
   * - FF
     - to be filled from the routed top's timing run
     - to be filled from the routed top's timing run

No routed top exists yet, so these figures are not measured.

Reset
-----

rst_n resets the core domain. It is asynchronous at the pin and synchronized
inside, and clk must run while it is low. Hold it low for at least 4 clk cycles.
After it rises, the block sweeps its memories for 256 cycles and then raises
req_ready. Requests in flight at a reset get no response, so reset the home
agent with the cluster. The filter is empty after the sweep, so the cores must
have dropped their lines too.

trst_n resets the TAP asynchronously and can be held low at any time without
disturbing the core domain. Hold it low for at least 20 ns. tap_tdo_en is low
from trst_n on. At power-up, hold trst_n low (or reset the TAP by holding tap_tms
high for five tck edges) before rst_n rises: until the TAP is reset its test mode
is unknown, and a memory sweep that runs in test mode writes nothing, while
cfg_init_done still rises.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE
32'h15F0_0001. It has no boundary register, since the block has no pads.
SCAN_MODE sets test mode for scan, and MBIST_CTRL and MBIST_STATUS start a BIST
run and read its results.

For scan, load SCAN_MODE, then shift with scan_en high at up to 100 MHz on clk
through the 16 chains from scan_in to scan_out. Chain lengths match within 2%.
Capture runs at speed with scan_en low. The TAP's controller, instruction and
test-mode registers are off the chains, because they hold the test mode while
the chains shift.

For memory BIST, keep req_valid low, load MBIST_CTRL with the start bit, the
pause length and a log select, and read MBIST_STATUS until done or refused is
set. A run tests all 32 macros in parallel and takes about 36,100 cycles with
the default pause of 16,384 cycles. It destroys the filter's contents and ends
with the sweep, so run it only when the cores hold no lines that the filter
tracks. A failing macro is reported by number with its first failing address
and march element. The macros have no spare rows, so a failing block is
rejected.

Power
-----

The block's supply pins are on the top's M9 straps under the bump array, a
50 um array with VDD and VSS alternating. The peak load is memory BIST with all
32 macros active, taken as 1.6 mW a macro, which gives 51.2 mW. The block's
static drop at 1.25 times that load is held within its share of the 3% limit,
0.4% in the slice and 2.0% at the top. These figures rest on the typical-only
SRAM power and are estimates.
