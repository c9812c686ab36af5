Waccamaw-SF interface specification
===================================

Waccamaw-SF takes requests from the home agent on one 64-bit valid/ready channel,
answers each with a 24-bit response, and sends snoops of a line address with its
sharer vector to the mesh stop. This document gives everything that is seen at
the ports and registers of ``sf_cluster`` and of the slice ``sf_slice``: the
formats, the rules by which a request changes the filter, the order of results
wherever requests meet, the rates, the resets and the test access. A bench can
be written from it alone.

Ports of sf_cluster
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 900 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, low active, synchronized inside
   * - req_valid
     - in
     - 1
     - clk
     - a request is offered
   * - req_data
     - in
     - 64
     - clk
     - request word
   * - req_ready
     - out
     - 1
     - clk
     - registered; the cluster takes the offered request
   * - rsp_valid
     - out
     - 1
     - clk
     - a response is on rsp_data
   * - rsp_data
     - out
     - 24
     - clk
     - response word
   * - snp_valid
     - out
     - 1
     - clk
     - a snoop is on snp_addr and snp_sharers
   * - snp_addr
     - out
     - 40
     - clk
     - line address of the snoop
   * - snp_sharers
     - out
     - 64
     - clk
     - sharer vector, bit c for core c
   * - tck
     - in
     - 1
     -
     - TAP clock, 50 MHz, asynchronous to clk
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, low active
   * - tap_tms, tap_tdi
     - in
     - 1
     - tck
     - sampled on the rising edge of tck
   * - tap_tdo
     - out
     - 1
     - tck
     - changes on the falling edge of tck
   * - tap_tdo_en
     - out
     - 1
     - tck
     - high while tap_tdo carries data (Shift-IR and Shift-DR), low from trst_n on
   * - scan_en
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - scan_in
     - in
     - 16
     - clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - clk
     - scan chain outputs

Every functional input is sampled, and every functional output is driven, by a
register next to its pin. All clk ports are timed against the rising edge of
clk.

Request channel
---------------

A request is transferred at a rising edge of clk at which req_valid and
req_ready are both high. req_ready is registered, so the home agent sees it a
full cycle ahead. The home agent may raise req_valid at any time and must hold
req_data stable while req_valid is high and req_ready is low. A request that is
offered while req_ready is low is not taken, and nothing in the cluster depends
on it, except that a BIST start is refused while req_valid is high (see BIST).

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - opcode
     - see below
   * - [59:54]
     - core
     - requesting core, 0 to 63
   * - [53:40]
     - txid
     - transaction id, returned in the response
   * - [39:0]
     - address
     - line address; slice = [1:0], set = [9:2], tag = [39:10]

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 4'h1
     - READ_SHARED
     - the core reads the line and shares it
   * - 4'h2
     - READ_UNIQUE
     - the core takes the line alone
   * - 4'h3
     - EVICT
     - the core drops the line
   * - 4'h4
     - QUERY
     - the sharers are reported, nothing changes
   * - 4'h8
     - CONFIG
     - configuration packet, address field below
   * - others
     - reserved
     - answered with status ERROR, nothing changes

req_ready is high only when all of these hold: the cluster is out of reset and
every slice and the table have finished the initialization sweep, no slice
asserts req_stop, no configuration packet or reserved opcode is held at the
port, and no BIST run is starting or running. Results have no back-pressure, so
req_ready never waits for the response and snoop ports.

Configuration packets
---------------------

.. list-table:: CONFIG address field
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:38]
     - kind
     - 2'b00 way mask, 2'b01 hash seed, others reserved
   * - [37:36]
     - slice
     - way mask: the slice it applies to
   * - [15:0]
     - mask
     - way mask: bit w allows allocation into way w
   * - [31:0]
     - seed
     - hash seed

A configuration packet, and a request with a reserved opcode, is held at the
port, which stops accepting until the cluster is empty (no request in any slice,
the crossbar or the table). The packet then takes effect and the port writes its
response itself. Every request that arrived before the packet therefore sees the
old configuration, and every request after it sees the new one.

The way mask limits allocation only. Lines already in a way outside the mask
stay valid, hit and can be chosen as victims only by misses that the mask
allows into that way. An all-zero way mask is refused with status ERROR, and the
old mask stays in force, because a slice with no permitted way could never
complete a miss. The way masks reset to all ones.

The hash seed resets to 32'h0000_0000. A new seed moves new patterns to other
table sets. Patterns already in the table keep their entries and counts, so a
later find of the same vector can allocate a second entry for it. Counts stay
exact.

Responses
---------

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:10]
     - txid
     - from the request
   * - [9:7]
     - status
     - see below
   * - [6:0]
     - count
     - number of cores in the vector as found, before the request; 64 for a
       broadcast line; 0 on a miss, a configuration packet or an error

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - HIT
     - line found with a precise vector
   * - 1
     - HIT_BCAST
     - line found in broadcast state, count 64
   * - 2
     - MISS_ALLOC
     - READ_SHARED or READ_UNIQUE missed and a way was allocated
   * - 3
     - MISS
     - EVICT or QUERY missed, nothing changed
   * - 4
     - CFG_OK
     - configuration packet applied
   * - 5
     - ERROR
     - reserved opcode, reserved configuration kind or all-zero way mask;
       nothing changed

Every accepted request and packet gets exactly one response.

Snoops
------

A snoop carries a line address and a sharer vector. Every hit, of any opcode,
emits one snoop of the line with its vector as found, all ones for a broadcast
line. A READ_SHARED or READ_UNIQUE miss that displaces a valid victim emits one
snoop of the victim's address with the victim's vector. Other requests emit no
snoop, so a request emits at most one. The snoop carries no kind. The receiver
tells a victim snoop from the requester's own by the address, which for a victim
differs from the request's line in its tag and equals it in its set and slice.

Filter rules
------------

Core c changes a line's vector as follows. The vector is precise unless the
line is in broadcast state.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Opcode
     - Precise hit
     - Broadcast hit
     - Miss
   * - READ_SHARED
     - new = old | (1 << c)
     - stays broadcast, no table change
     - allocate a way, new = (1 << c)
   * - READ_UNIQUE
     - new = (1 << c)
     - becomes precise, new = (1 << c)
     - allocate a way, new = (1 << c)
   * - EVICT
     - new = old & ~(1 << c); an empty result invalidates the way
     - stays broadcast, no table change
     - nothing
   * - QUERY
     - no change
     - no change
     - nothing

A miss takes an invalid way that the way mask allows, or else the valid way
that pseudo-LRU chooses among the allowed ways. A displaced valid line is
snooped and its pattern count decremented, and its cores must drop it.

When the new vector is not in its table set and the set's four ways all hold
live patterns, the line goes to broadcast state, takes no table entry, and the
broadcast counter (read through the TAP's STATS instruction) increments. The
counter saturates at 16'hffff.

Table hash
~~~~~~~~~~

For a vector v and the seed:

.. code-block:: text

   x[31:0]   = v[31:0] ^ {v[47:32], v[63:48]} ^ seed
   set[7:0]  = x[7:0] ^ x[15:8] ^ x[23:16] ^ x[31:24]
   sig[15:0] = x[31:16] ^ {x[10:0], x[15:11]}
   rot[0]    = ^(x & 32'h5555_5555)
   rot[1]    = ^(x & 32'h6666_6666)

The pattern is stored in table set ``set``. Allocation tries ways rot, rot+1,
rot+2 and rot+3 (modulo 4) and takes the first free one. The pointer of a line is
{way, set}. Signature and rotation are internal, and only the set decides when a
line goes to broadcast state, so a bench must model the table's sets and their
free ways to predict broadcast state.

Order of results
----------------

Requests to one line take effect and are answered in arrival order. Between
lines the order is free. Results leave in the order the table produced them: the
response and the snoop of one request leave in the same cycle, and a snoop never
leaves before the response of a request produced before it. A bench can
therefore check, for every line, that responses come in arrival order and that
each snoop's vector is the vector that the arrival order gives.

The table below gives the outcome wherever requests meet on one resource.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests meet on
     - Outcome
   * - one line
     - Strict arrival order. A later request waits in its slice's hold queue
       until the earlier one has written its pointer, and sees its result.
   * - one set, different lines
     - Order free. A request has started once it is looked up and holds a
       tracker entry, and it holds the entry until its pointer is written. A
       miss never chooses as its victim a line whose request has started, and
       two misses never choose the same way. A request that is still waiting in
       its slice's hold queue has not started and reserves nothing, so a miss
       can choose its line as the victim. The victim is then snooped and
       evicted first, and the waiting request takes effect afterwards and sees
       the line evicted (usually a miss). A request that arrives at a line while
       a miss is evicting it also waits and then sees it evicted. A miss with no
       allowed way left waits until one is released.
   * - one pattern
     - Order free. Count changes are serialized, and every count equals the
       number of lines pointing at its entry once the changes in flight are
       done. Two slices can hit one pattern in the same cycle.
   * - one table way
     - Order free. A lookup waits in the crossbar while its way's vector macro
       is busy, so results of different lines can leave in another order than
       their requests arrived.
   * - a configuration packet
     - The packet takes effect after every earlier request has left the slices
       and the table, and before any later request is accepted. Its response
       follows every earlier response.
   * - a BIST run
     - A start is refused unless the request port is idle and the cluster is
       empty (see BIST). A run holds req_ready low until it ends, and ends with
       the initialization sweep, so the filter is empty afterwards.
   * - a reset
     - Requests in flight are lost without a response. No request is accepted
       until the sweep after the reset is done.

Rates and latency
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lookup latency, request pin to response and snoop pins, without
       contention
     - 8 cycles for every result, with or without a snoop (request sampled at
       edge 1, response and snoop driven after edge 8)
   * - accepted rate over a run, addresses spread over the slices and the
       vectors that lookups read spread over the table ways, at most one update
       in four requests
     - one request a cycle (the bench requires at least 0.98)
   * - accepted rate, a stream to one slice
     - 1 / (1 + 2w) requests a cycle, where w is the share of requests that
       change a line (updates), because every update writes its row by a
       read-modify-write that takes two port cycles; 0.667 at w = 1/4 (the
       bench requires at least 0.95 of this rate)
   * - responses and snoops
     - at most one of each a cycle

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Effect
   * - rst_n
     - 4 clk cycles low
     - Resets the clk domain: the request port, the slices, the table, the
       update engine, the output registers, the BIST controller and its settings
       (pause length to 16,384, log select 0, logs cleared), the way masks and
       the hash seed. Counting from the first clk edge A that samples rst_n
       low, every register is in reset at A + 3. req_ready falls at A + 2, so
       it is low from A + 3 on, and rsp_valid and snp_valid fall at A + 3.
       After rst_n rises, the 256-cycle sweep runs,
       and req_ready rises in the first cycle after the sweep is done in every
       slice and the table. The TAP is not affected.
   * - trst_n
     - 20 ns low (one tck period)
     - Resets the TAP asynchronously: controller to Test-Logic-Reset,
       instruction to IDCODE, test mode off, tap_tdo_en low. The clk domain runs
       on. A BIST run in progress continues, and its settings are kept.
   * - both
     - the longer of the two
     - Every register is reset. After both rise the cluster behaves as after
       power-up with the sweep done.

The length of rst_n covers the two-flop synchronizer (2 cycles), the registered
distribution to the slices (1 cycle) and one cycle of synchronous reset in every
register. A pulse shorter than 4 cycles may still act, but is not guaranteed to.
It can reset the cluster in part, and the cluster's results are undefined until
a pulse of full length follows.
The TAP can also be reset without trst_n by holding tap_tms high for five rising
edges of tck.

A reset of one domain alone never creates a BIST command. A command crosses
with a four-phase request and acknowledge. The clk side acknowledges a request
after any reset, so the TAP side never waits forever, but acts only on a rising
request that follows a low one seen since its own reset. A command therefore
acts when its request reaches the clk domain (see BIST for the delay). One that
arrives while the clk domain is in reset is lost, and the status (see
MBIST_STATUS) shows that no run started. One whose Update-DR came shortly
before rst_n fell but which arrives after the reset has ended takes effect.
After a trst_n reset the TAP's request is low, so nothing is created either.

Requests in flight at a core reset get no response, and the home agent must be
reset with the cluster. The filter is empty after the sweep, so every core must
also have dropped its lines, since the filter no longer lists them.

TAP and test registers
----------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its capture value
is 4'b0101. The block has no pads and therefore no boundary register.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 4'h1
     - IDCODE
     - 32 bits, 32'h15F0_0001; selected after reset
   * - 4'h2
     - SCAN_MODE
     - 1-bit bypass; sets test_mode while it is the current instruction
   * - 4'h3
     - MBIST_CTRL
     - 33 bits, command
   * - 4'h4
     - MBIST_STATUS
     - 60 bits, status snapshot
   * - 4'h5
     - STATS
     - 17 bits, broadcast counter snapshot
   * - others
     - BYPASS
     - 1 bit, captures 0

.. list-table:: MBIST_CTRL (written at Update-DR)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - start
     - 1 starts a run
   * - [27:1]
     - pause
     - pause length in clk cycles, taken only when the controller is idle;
       reset 16,384
   * - [32:28]
     - select
     - macro whose log MBIST_STATUS shows (numbering below)

The DR captures the last value written since the last Test-Logic-Reset, or 0 if
none, whether or not that value was sent. An Update-DR sends a command, which
also sets the pause and the select, when at least 6 tck cycles have passed since
the Update-DR of the last command sent, counted between the rising edges of tck
that end them. The command's handshake is open until then. Its acknowledge
reaches the TAP side through the two-flop synchronizer at the second edge, the
request falls at the third, and the acknowledge's fall arrives at the fifth,
because the clk side answers each change within 3 clk cycles, which is less than
one tck period. An Update-DR that ends sooner is dropped and changes nothing in
the clk domain. A dropped start never runs, and MBIST_STATUS keeps the select
of the command before it. Only a path without a shift or with a one-bit shift is
that short. The shortest, Select-DR-Scan, Capture-DR, Exit1-DR and Update-DR, is 4
cycles, and a full 33-bit shift takes at least 37.

.. list-table:: MBIST_STATUS (captured at Capture-DR, bit 0 shifts out first)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - 1 when the snapshot below is valid
   * - [1]
     - busy
     - a run is starting or running
   * - [2]
     - done
     - the last run finished, with its sweep. A refused start leaves it
       unchanged
   * - [3]
     - refused
     - the last start was refused
   * - [4]
     - first valid
     - a failure was logged
   * - [9:5]
     - first macro
     - lowest-numbered failing macro
   * - [14:10]
     - select
     - current log select
   * - [15]
     - selected fail
     - the selected macro failed
   * - [23:16]
     - address
     - first failing address of the selected macro
   * - [27:24]
     - element
     - first failing march element of the selected macro, numbered 0 to 8 in
       march order with the two pauses as 5 and 7
   * - [59:28]
     - fail flags
     - sticky fail flag of every macro, bit n for macro n

.. list-table:: Macro numbering
   :header-rows: 1

   * - Number
     - Macro
   * - 6s + k, k = 0 to 3
     - tag macro k of slice s (ways 4k to 4k+3)
   * - 6s + 4, 6s + 5
     - pointer macros 0 and 1 of slice s
   * - 24 to 27
     - vector macros of table ways 0 to 3
   * - 28 to 31
     - count macros of table ways 0 to 3

STATS holds the valid bit in [0] and the broadcast counter in [16:1].

Both read registers show a snapshot of the clk domain. Capture-IR discards any
snapshot held or in flight, and Update-IR of MBIST_STATUS or STATS requests a new
one. The first Capture-DR after the instruction has been shifted in and at least
one cycle in Run-Test/Idle therefore finds a valid snapshot, taken after the
Update-IR and so after every command sent before it. This relies on the clk side
answering within four clk cycles, which is less than one tck period. Each
Capture-DR of a read instruction requests the next snapshot, so a later
Capture-DR shows the state from about three tck cycles after the previous one.
The valid bit is 0 when no snapshot has arrived, for example when Update-IR goes
straight to Select-DR-Scan, or while the clk domain is in reset.

The clk side copies a snapshot only for a request that rises after a low one
seen since its own reset, as it does for commands. A read request held in
Run-Test/Idle across rst_n is therefore not answered. The first Capture-DR after
the reset shows valid 0, and because Capture-DR drops and raises the request, the
next one shows a snapshot taken after the reset.

BIST
~~~~

A start command moves the controller to a hold of 5 cycles. Counting from the
clk edge E0 that enters the hold, req_ready is low as E2, E3 and E4 sample it,
and the controller watches req_valid at those three edges and decides at E5. The
run starts only if req_valid was low at E2, E3 and E4 and the cluster was empty
at E5. Otherwise the start is refused, the refused bit is set and the filter is
untouched, and req_ready is also low at E5 and E6 and can be high again from E7.
The cluster counts as empty once no request is left in the slices or the table
and the idle flags that report this have stayed high for two more cycles. A
slice's flag rises two cycles after its last row write, which can end several
cycles after its request's response. The table's flag stays low during the
sweep after rst_n, so a start that arrives then can be refused. A start while a
run is starting or running is ignored, and only its select is taken.

A command takes effect in the clk domain at most half a tck period plus 4 clk
cycles after the falling edge of tck in its Update-DR, which is about 13 clk
cycles at 50 MHz. The TAP raises the request at the rising edge of tck that
ends Update-DR, and the two-flop synchronizer and the controller's register
take the rest. A start lowers req_ready one cycle later. A run clears the logs,
runs the march on all 32 macros in parallel, and ends with the 256-cycle sweep,
after which done is set and req_ready can rise. From the falling edge of tck in
the start's Update-DR until req_ready rises, a run with pause length P takes at
most 3,072 + 2P + 256 + 34 clk cycles at 50 MHz tck, which is 36,130 cycles at
the default P = 16,384. A run leaves the broadcast counter, the way masks and
the hash seed as they were.

Scan
~~~~

With scan_en high, clk is the 100 MHz shift clock and every clk-domain flop shifts.
Chain k runs from scan_in[k] to scan_out[k]. In RTL the scan ports are unconnected
and scan_out is low. The chains are stitched after placement and described in the
chain description delivered with the netlist.

The registers clocked by tck are on no chain, and the chain description lists
them. While the chains shift, tck may be stopped low or run at up to 50 MHz,
asynchronous to clk. With tap_tms low the controller stays in Run-Test/Idle, so
the instruction and test mode hold. scan_en also enables the TAP's clock gates,
so with tck running the data shift register and the command register can change
on each rising edge of tck, and a Capture-DR of MBIST_CTRL after the shift need
not show the command loaded before it. No command is sent, because that needs
Update-DR.

Ports of sf_slice
-----------------

Every slice input and output is registered on the slice's side. The top's cycle
1 request register feeds the slice's dispatch register (cycle 2).

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst
     - in
     - 1
     - clock; synchronous reset, high active, registered at the top
   * - req_valid
     - in
     - 1
     - one request for this slice
   * - req_op
     - in
     - 3
     - 3'd1 READ_SHARED, 3'd2 READ_UNIQUE, 3'd3 EVICT, 3'd4 QUERY
   * - req_core, req_txid
     - in
     - 6, 14
     - from the request
   * - req_line
     - in
     - 38
     - {tag[29:0], set[7:0]}, address bits [39:2]
   * - req_stop
     - out
     - 1
     - the top sends no new request; high while the input queue has fewer than 4
       free places, in reset and in the sweep
   * - req_idle
     - out
     - 1
     - no request anywhere in the slice
   * - cfg_way_mask
     - in
     - 16
     - allocation mask; changes only while the cluster is empty
   * - cfg_init_done
     - out
     - 1
     - the sweep is finished; low in reset and during a sweep, which starts when
       rst falls and when bist_mode falls
   * - tbl_req_valid
     - out
     - 1
     - lookup result of cycle 4
   * - tbl_req_entry, tbl_req_track
     - out
     - 5, 1
     - tracker entry; track is 1 when the slice waits for tbl_rsp for it
   * - tbl_req_op, tbl_req_core, tbl_req_txid, tbl_req_line
     - out
     - 3, 6, 14, 38
     - from the request
   * - tbl_req_hit
     - out
     - 1
     - the line was found
   * - tbl_req_state
     - out
     - 2
     - state of the hit line, or of the victim on a miss: 2'b00 invalid, 2'b01
       precise, 2'b10 broadcast
   * - tbl_req_ptr
     - out
     - 10
     - pointer of the hit line, or of the victim
   * - tbl_req_victim, tbl_req_victim_tag
     - out
     - 1, 30
     - a valid victim is displaced, and its tag (same set)
   * - tbl_credit
     - in
     - 1
     - a pulse returns one table credit; the slice starts with 4 and sends a
       lookup in cycle 3 only with a credit
   * - tbl_rsp_valid, tbl_rsp_entry
     - in
     - 1, 5
     - update result for one tracker entry. Answers for different entries
       come in any order. The top answers at least 4 cycles after the entry's
       tbl_req_valid (a release or an invalidation takes exactly 4 without
       contention), and the slice takes an answer of any kind from the cycle
       after its tbl_req_valid on
   * - tbl_rsp_write
     - in
     - 1
     - 1 writes the pointer and state of the entry's way, and its tag on an
       allocation; 0 releases the entry without a write
   * - tbl_rsp_ptr, tbl_rsp_state
     - in
     - 10, 2
     - new pointer and state; state 2'b00 invalidates the way
   * - bist_mode
     - in
     - 1
     - collars give the macro pins to the BIST controller
   * - bist_ce, bist_we, bist_addr, bist_wdata
     - in
     - 1, 1, 8, 1
     - macro access; wdata is the background bit, copied over the word
   * - bist_check, bist_expect, bist_elem
     - in
     - 1, 1, 4
     - compare this cycle's read (data next cycle) with expect; elem is logged
   * - bist_clear, bist_sel
     - in
     - 1, 3
     - clear the logs; which of the 6 macros drives the log outputs
   * - bist_fail
     - out
     - 6
     - sticky fail flags (tag 0 to 3, pointer 0 and 1)
   * - bist_log_addr, bist_log_elem
     - out
     - 8, 4
     - first failing address and element of the selected macro
   * - scan_en, test_mode
     - in
     - 1
     - clock-gate test enable and scan shift; test mode
   * - scan_in, scan_out
     - in, out
     - 4
     - chains, stitched after placement

Tag macro k holds ways 4k to 4k+3, 32 bits each ([29:0] tag, [31:30] state).
Pointer macro k holds ways 8k to 8k+7 in bits [79:0], 10 bits each, and its half
of the 15-bit tree pseudo-LRU above them. Rows are indexed by set.
