Waccamaw-SF specification
=========================

Waccamaw-SF is one snoop-filter cluster of the 64-core server processor. It tracks
16,384 cache lines for a pair of cores and answers the home agent with the sharers
of each line. The line addresses are spread over four slices of 256 sets by 16
ways, so 4 x 256 x 16 = 16,384 entries. An entry holds a 30-bit tag, two state
bits and a 10-bit pointer into a pattern table of 1,024 distinct 64-bit sharer
vectors, which the four slices share. Every vector carries a reference count.
Because many lines share few vectors, the filter stores 42 bits a line instead of
96.

The block is built in ASAP7 for 900 MHz at SS, 0.63 V and 100 C, with hold also
closed at FF. It has two levels. The slice ``sf_slice`` is hardened once and
placed four times (``u_slice0`` to ``u_slice3``). The top ``sf_cluster`` holds
the pattern table, the 4x4 crossbar, the ports, the TAP and the BIST controller.

This document is the plan of the design: what it contains, how it is clocked and
floorplanned, and how its sizes and margins follow from the targets. What is seen
at the ports and registers is specified in the interface specification, which
also gives every ordering rule that the bench checks. The review findings and
their fixes are in the design review.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 20 52 20

   * - Level
     - Unit
     - Contents
     - Estimate
   * - slice
     - request pipeline
     - dispatch input register, set decode, way-mask apply, response and table
       request output registers
     -
   * - slice
     - tag array
     - four 256x128 macros, 4 ways of 32 bits in a row, BIST collars, 16-way
       compare
     -
   * - slice
     - pointer array
     - two 256x128 macros, 8 pointers of 10 bits and the pseudo-LRU bits in a row
     -
   * - slice
     - row merge
     - register of the rows read for a row write, field and pseudo-LRU merge,
       row buffer of the last row written, forwarded to the next cycle's write
     -
   * - slice
     - tracker
     - 17 entries (8 to 24 allowed; set by the first trial placement) of set, way, line and victim tag, hold queue
     -
   * - slice
     - total
     - 6 macros
     - 24,000 instances
   * - top
     - request port
     - 64-bit valid/ready input, configuration decode, slice dispatch
     -
   * - top
     - table
     - four ways, each one 256x64 vector macro and one 256x32 count macro, BIST
       collars, last-vector register
     -
   * - top
     - update engine
     - hash, signature find, 64-bit compare, free list, count
       read-increment-write loop with forwarding
     -
   * - top
     - crossbar
     - 4x4 between slices and table ways, both directions
     -
   * - top
     - response and snoop
     - assembly register, pin registers
     -
   * - top
     - test
     - IEEE 1149.1 TAP, BIST controller, reset synchronizers
     -
   * - top
     - total
     - 8 macros
     - 16,000 instances

The cluster therefore has 4 x 24,000 + 16,000 = 112,000 placed instances, of
which 24,000 + 16,000 = 40,000 are unique, and 4 x 6 + 8 = 32 macros. Instances
are counted as standard cells after placement repair, without taps, fill or
decap. The hold buffers on the macro pins (about five an input in this kit) come
on top of the synthesized count and are part of the budget.

Measured size
~~~~~~~~~~~~~

The routed databases of release 1.0 (slice run R12, top run T12, the same counts
as R10 and T10) and of release 1.1 (runs R14 and T14, from the release make)
hold these placed instances, sorted by ``scripts/count_instances.tcl``. Taps and
fill are left out. The counts of runs R6 and T4 in earlier copies of this table
put the tree buffers of the gated clocks among the logic, since those buffers
carry the gate's escaped path in their names; the script now cuts the hierarchy
only at an unescaped divider.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice (R12)
     - Slice (R14)
     - Top (T12)
     - Top (T14)
   * - logic
     - 18,720
     - 18,719
     - 23,229
     - 23,230
   * - flops
     - 3,722
     - 3,722
     - 6,592
     - 6,592
   * - clock gates and ties
     - 184
     - 184
     - 410
     - 410
   * - function, together
     - 22,626
     - 22,625
     - 30,231
     - 30,232
   * - clock tree
     - 982
     - 983
     - 2,023
     - 2,000
   * - hold buffers
     - 5,378
     - 884
     - 12,173
     - 2,570
   * - of which ending on scan inputs
     - 4,115
     - 241
     - 11,087
     - 788
   * - scan enable tree
     - 272
     - 272
     - 562
     - 562
   * - other repair buffers
     - 3,241
     - 3,332
     - 3,454
     - 3,442
   * - placed, together
     - 32,499
     - 28,096
     - 48,443
     - 38,806

Release 1.1's cluster holds 4 x 28,096 + 38,806 = 151,190 placed instances
(release 1.0: 4 x 32,499 + 48,443 = 178,439) against the planned 112,000. The
slice's function comes within 6% of its planned 24,000. The top's function
needs 30,232 instances, about twice the planned 16,000, because the four table
ways with their collars, the update engine's eight slots with their 64-bit
compares and the crossbar's sixteen queues are larger than the plan's estimate.
The planned size of the top is therefore 33,000 instances of function, and that
of the cluster 4 x 24,000 + 33,000 = 129,000. The RTL change of 3093ea8 removed
264 of the top's flops, the output queues' storage and pointers (see Result
ports and req_ready).

Repair and the clock trees add 5,471 instances a slice and 8,574 at the top in
release 1.1 (9,873 and 18,212 in release 1.0). In release 1.0 most were hold
buffers on scan inputs (4,115 a slice and 11,087 at the top): a scan path from
one flop to the next has almost no data delay, the stitch stage ordered the
chains by location before the clock tree existed, so most neighbours hung on
two leaves of the tree, and the flow repaired hold with a 20 ps margin on top
of the 8 ps uncertainty, at SS and FF. Release 1.1 orders each chain again by
clock leaf once the tree is built and repairs hold with a 5 ps margin, which
the global-route estimate supports (``runs/hold_recovery.rst``); the
scan-input hold buffers fall by 94% in the slice and 93% at the top. The kit's
delay cells cut the slice's hold buffers by a third at global route in release
1.0's flow but left its setup 44 ps short (run X1), so they are not used.

The tracker depth is the sizing parameter. It is set after the first synthesis,
within 8 to 24, to the depth that comes nearest 24,000 placed instances a slice,
but never below the depth that the throughput target needs (see Throughput and
sizing).

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Kit cell
     - Size (um)
     - Area (um\ :sup:`2`)
     - Count
   * - tag, pointer
     - fakeram_256x128
     - 16.72 x 84.0
     - 1,404
     - 24 (6 a slice)
   * - pattern vector
     - fakeram_256x64
     - 16.72 x 42.0
     - 702
     - 4
   * - pattern count
     - fakeram7_256x32
     - 8.36 x 42.0
     - 351
     - 4

The macros have one read-write port, a 218 ps read access, 50 ps setup and hold,
no write mask and only a typical Liberty view. Sign-off derates them by 10%.
Every timing, power and IR figure below that rests on them is an estimate.

Operation
---------

A request names a core, a line and one of the operations read-shared,
read-unique, evict and query. The slice is line address bits [1:0], the set is
bits [9:2] and the tag is bits [39:10]. The request port also takes
configuration packets (a way mask for one slice, or the hash seed), which wait
until the cluster is empty and then take effect.

A lookup finds the line in its slice, reads the line's vector from the table,
and sends the vector as found to the mesh stop as a snoop, with a response to
the home agent. An update is any request that changes a line's vector, including
an allocation on a miss and the eviction of a victim. It reads the old pattern,
finds the new one in the table or allocates it, increments the new count and
decrements the old one, and then writes the line's new pointer back into the
slice. An evict that empties a vector invalidates the way and only decrements.
An evict or query that misses allocates nothing.

When the new vector's table set is full and holds no match, the line is marked
broadcast in its state bits and takes no table entry. Its sharers are then
snooped as all 64 cores. This is the only loss of precision, and a counter
records every occurrence.

Lookup pipeline
~~~~~~~~~~~~~~~

A lookup takes 8 cycles from the request pin to the snoop pin, against a limit
of 9. One of the two spare cycles holds the access register between crossbar
arbitration and the vector macros, because the wire from the crossbar's holding
queues to the table ways takes about 400 ps. The other is left for a repeater
stage that placement may need.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Where
     - Work
   * - 1
     - top, west end
     - request input register, decode, slice select
   * - 2
     - slice input
     - dispatch register at the slice's port edge
   * - 3
     - slice
     - hold-queue and tracker check, tracker entry taken, tag and pointer macro
       address
   * - 4
     - slice
     - tag read with 32-bit way compare, victim choice, second victim compare,
       pointer select, output register, rows registered for the row merge
   * - 5
     - top
     - crossbar arbitration, access register (grant, request, vector macro
       address and enable)
   * - 6
     - top
     - last-vector register compare, vector macro access from the access
       register
   * - 7
     - top
     - vector read, snoop and response assembly register
   * - 8
     - top, north
     - snoop output register (response output register on the west)

A lookup delayed by a busy table way waits in the crossbar. Responses and snoops
can therefore leave out of order between lines, but never for one line.

The update engine's vector access has priority. The engine registers its access
one cycle before it drives the macro, so the crossbar grants no lookup that
needs a vector port in the cycle the engine takes it. A lookup needs no port
when its way's last-vector register holds its set in cycle 5 and no vector
write or read return replaces the register at the end of that cycle. A granted
lookup compares its set with the register again in cycle 6 and reads the macro
only when the register does not hold it. On a match the vector is copied at the
end of cycle 6, because a read of cycle 5 can replace the register at that
edge.

Slice rows and the row buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no write mask, so a tag or pointer write replaces a whole row of
four tags or eight pointers. A row write is therefore a read-modify-write that
goes down the lookup pipeline. It reads its rows in the cycle-3 slot, the row
merge registers them at the end of cycle 4, and in cycle 5 the merge puts the
tracker entry's tag, state and pointer into them and writes them back. With no
other row write ahead of it, the read comes 2 cycles and the write 4 cycles
after the table's answer is at tbl_rsp_valid. The macro port goes first to the
sweep, then to the write of a row write, the read of a row write, a cycle-3
read and last a pseudo-LRU write. A request due to read in cycle 3 therefore
waits one cycle for each of the two accesses of a row write.

One update reads and writes the tag macro that holds its way and both pointer
macros, at one address and in the same two cycles. Both pointer macros take
part because the pseudo-LRU tree spans them, with its root in pointer macro 0.
A row write that leaves its way valid (an allocation, or the update of a hit)
also points the tree away from that way. An invalidation leaves the tree as it
was.

Every row write and pseudo-LRU write reaches the macros 2 cycles after its own
read, so only a write in the cycle between can be missing from the rows read.
The row buffer holds the rows of the last write, with their set, for the next
cycle only. When that write went to the same set, the merge takes every row
that the write replaced from the row buffer instead of the registered read data
(the tag row only if it was the same tag macro). Writes to one set in
consecutive cycles therefore keep each other's fields. The forward mux lies in
cycle 5, between these registers and the macros' write data, and not on the tag
compare path.

The cycle-4 compare and victim choice use the macro data read in cycle 3,
without forwarding, so a lookup can read a row that a write in flight will still
change. A row write changes only its entry's way and the tree, and the entry
holds the line and the victim and reserves the way until the end of the write
cycle. Until then a request to either line waits in the hold queue and a miss in
the set does not take the way, so no lookup acts on the stale field. Victim
choice can read a pseudo-LRU tree that such a write will still change, which is
harmless because the tree is only a hint.

A pseudo-LRU update on a hit is written in cycle 5 of the hit, only when the
port has nothing else to do in that cycle. There must be no sweep, no row write
due to read or write, and no request ready for a cycle-3 read. Otherwise the
update is dropped, because replacement state is a hint. It merges into the
pointer rows that its lookup read in cycle 3, with the row buffer forwarded as
for a row write. It writes pointer macro 0, and pointer macro 1 too for a way of
the upper half (ways 8 to 15). Tag and pointer writes are never dropped.

Tracker and hold queue
~~~~~~~~~~~~~~~~~~~~~~

Every read-shared, read-unique and evict takes a tracker entry in cycle 3. The
entry records the line, and in cycle 4 the way and, for a miss that displaces a
valid line, the victim's tag. It is released when the line's row write
completes, or when the table answers that the vector did not change. An evict
that misses gives its entry back in cycle 4 and goes to the table with
tbl_req_track 0, so it gets no answer. A query takes no entry but obeys the same
waits.

A request waits in the hold queue if its line matches an entry's line or victim,
or matches any request already waiting in the hold queue. The last rule keeps a
new request from passing a held request to the same line in the cycle in which
the blocking entry is released. Held requests to one line leave in arrival
order. A held request is woken one cycle after its blocking entry is released.

In cycle 4 a request is compared again with the victims chosen since its cycle-3
check. The request one cycle ahead chooses its victim in the same cycle in which
the later request makes its cycle-3 check, so only this second compare sees it.
On a match the request goes back to the hold queue, ahead of every held request
to its line, and sends nothing to the table. Victim choice skips ways reserved by
entries of the same set and ways outside the way mask, and prefers an invalid
way. A miss that finds no way left goes back to the hold queue in the same
manner and retries. A way that an invalidation frees is seen by a miss whose
cycle 3 comes at least 5 cycles after the answer is at tbl_rsp_valid, because
the row write reads the row 2 cycles and writes it 4 cycles after the answer.
Each row write that the slice makes first adds at most 2 cycles. A miss before
then finds the way still reserved and takes another way or waits.

A request waiting in the hold queue has not started and reserves nothing. A
miss to another line of the set can therefore choose the waiting request's line
as its victim. The victim is snooped and evicted first, and the waiting request
then sees the line as evicted. This keeps every per-line rule, because the order
between different lines is free.

Update engine and count loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table entry is free exactly when its count is zero. The count word holds the
15-bit count and a 16-bit signature of the vector. Since at most 16,384 lines can
point at one vector, 15 bits are enough. A find hashes the new vector to a table
set and reads that set in all four count macros, which lookups never read, and
compares signatures. A signature match is confirmed by one vector read and the
full 64-bit compare. A miss allocates the first free way at a rotation taken from
the hash, so patterns spread over the four ways. Every bit of the folded word
moves the rotation, by an exclusive OR with 1, 2, 3 or 0 as the bit's index
modulo 4 is 0 to 3, so the single-core patterns of eight cores that fold to
adjacent bits use all four ways, two each. The hash is given in the interface
specification, since the hash seed is programmable.

The update engine sustains about one update every three cycles, and its single
count loop makes at most one count change a cycle. Within one table set the
changes keep answer order: the victim's decrement, then the find of the new
vector, then the line's own decrement. An update passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - assembly
     - the update leaves the cycle-7 assembly register in arrival order
   * - read
     - hash, count-word address in all four count macros, and the set's four
       free bits from the 1,024-bit free list, read a cycle early
   * - count
     - count words and free bits corrected by forwarding, signature compare,
       then either the increment of a signature match or the allocation of the
       first free way from the hash rotation (broadcast when none is free), and
       the free bit written; the result loads the write register
   * - write
     - the write register drives the count macro's pins, and the vector access
       of a match or an allocation is registered and announced to the crossbar
   * - access
     - the vector macro access, a read that confirms a match or the write of an
       allocated vector
   * - confirm
     - the 64-bit compare of the read vector; on a false signature match the
       increment is taken back and the find is redone without that way;
       otherwise the answer goes to the slice

The count loop is the architecture's fixed path: count read, compare and
increment, into a register. Because the write lands a cycle after the count
stage, the forwarding path has two levels, the write register (one change
ahead) and an older-write register (two changes ahead). Each carries the count
word and the free bits of its entry. A find therefore sees every change in
flight, and an increment from zero takes the entry off the free list in the
same stage. A matched entry is incremented at once, so no allocation can take
an entry that another update has matched. A count never underflows, and the
bench checks every count change through its reference model. The bench cannot
read the count macros, so it audits them instead. It evicts the lines of a
pattern one at a time and fills the table set's free ways with new patterns at
count 1 and at count 0. A count that fell to zero too early lets a new pattern
take a way that lines still use, and one that stayed above zero leaves one way
too few. The bench run ``count_forward`` audits a table set in this way after
changing its counts 1, 2 and 3 cycles apart, and it fails with either
forwarding level removed, so both levels are needed.

The signature stored in the count word has 17 bits: the 16-bit signature of the
hash and, in a spare bit of the word, the parity of vector bits 63 to 32. The
hash alone gives equal set and signature to vectors such as {c} and {c + 16},
which made many finds retry.

Vectors never change while their count is above zero. Each table way keeps its
last vector read in a register, which serves repeated lookups of one pattern
without a macro access. The register is invalidated by every vector write to its
way, by reset and by BIST, because an entry that is freed and allocated again
holds a new vector.

Every lookup reads one vector macro, and every update uses one find access in
each count macro, an increment and a decrement (a read and a write each) and one
vector access. At one request a cycle with one update in four, spread over four
ways, each vector macro is busy 1/4 + 1/16 = 31% of cycles and each count macro
(1 + 4/4)/4 = 50%.

Throughput and sizing
---------------------

The cluster accepts one request a cycle over a run while at most one in four is
an update, the addresses spread over the four slices and the vectors that
lookups read spread over the four table ways. The limits that set this rate,
and the sizes that follow from them, are these.

Result ports and req_ready
   Responses and snoops have no back-pressure. The table emits at most one
   response and one snoop a cycle, and every request has exactly one response
   and at most one snoop. The response and the snoop of one request enter their
   pin registers in the same cycle, and both pins take one word a cycle, so
   results leave in the order the table produced them and no queue is needed.
   req_ready is registered and waits only for the slices' input queues, the
   port's own configuration and reserved packets, and BIST. Up to the frozen
   RTL of 8ef3bef each result port had a queue behind a bypass, with a credit on
   req_ready. An sby proof showed on both queue widths that nothing was ever
   stored after reset, for any inputs and scan_en, and it failed on a copy of
   the queue that stored every word. The queues were removed in the RTL change
   of 3093ea8 (see RTL freeze).

Table credits
   A slice sends a lookup in cycle 3 only with a table credit, and the crossbar
   returns the credit when the lookup leaves it in cycle 5. The credit reaches
   the slice one cycle later, so a loop of four cycles needs four credits for
   one lookup a cycle from one slice. Each slice starts with 4.

Slice input queue
   A slice asserts req_stop while its input queue has fewer than 4 free places.
   The stop is registered in the slice, seen by the top's dispatch logic and
   takes effect after the top's input and dispatch registers, so up to three
   requests are already on their way. The fourth place is margin.

Update engine
   The engine takes an update every second cycle, which is twice the rate of
   one update in four requests.

Patterns in one table way
   Every update that finds or allocates a pattern takes the vector port of the
   pattern's way for one cycle, for a confirm read or an allocation write, and
   the crossbar grants no lookup that needs that port in that cycle. Each way
   has one port. When the vectors in use lie in one way, that port carries
   every such update and every lookup that the last-vector register does not
   serve. With an update share u and a share m of lookups that read the macro,
   the cluster then accepts at most 1 / (m + u) requests a cycle, which is 0.8
   at u = 1/4 when no lookup finds its vector in the register. This figure is
   derived from the port count and no bench run measures it. Lines on {3} and
   {7} are such a case, since both vectors lie in way 0 at seed 0, in different
   table sets, and lookups that alternate between them miss the register. With
   the vectors spread over the ways, a 250-cycle window can still fall below
   0.98 when several lookups in a row need one way, so the rate holds over a
   run and not in every window.

Tracker
   An entry is held from cycle 3 until the row write, about 17 cycles for an
   update and about 7 cycles for a request that changes nothing. Without
   waits, an update's answer is at tbl_rsp_valid in cycle 15 and its row write
   follows 4 cycles later, in cycle 19. At one request in four updating, a
   request holds an entry for 0.75 x 7 + 0.25 x 17 = 9.5 cycles on average.
   Four slices at one request a cycle in total keep between two and three
   entries a slice busy, and a stream to one slice about 6. At 17 entries
   neither limits the rate. At 8 entries, bursts of updates to one slice stall
   cycle 3.

Stream to one slice
   A stream to one slice alone is limited by the slice's macro ports. Every
   request reads the tag and pointer macros once in cycle 3, and every update
   writes its row by a read-modify-write, which takes two port cycles from
   lookups. With a share w of requests that write a row, a stream to one slice
   is accepted at 1 / (1 + 2w) requests a cycle, which is 0.667 at w = 1/4. Pseudo-LRU writes find no idle
   cycle in such a stream and are all dropped. The slice's input queue then
   stops the port through req_stop.

The bench measures the cluster rate with its workload run (``req_per_cycle``, at
least 0.98) and checks the one-slice rate with a separate run. The ``patterns``
run measures the rate with few patterns spread over three ways. Its 256 lines
use {48}, {49} and {48, 49}, which lie in table ways 1, 2 and 3 at seed 0, and
it prints its worst 250-cycle window with at most one update in four as
``few_patterns_window_req_per_cycle``, which sign-off holds to 0.98 (0.996 in
the sign-off of run T12). No bench run covers patterns that lie in one way.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - clk
     - clk
     - 1.111 ns (900 MHz), 10 ns in scan shift
     - DDR5-7200 controller clock at 1:4, setup uncertainty 33 ps, hold 8 ps
   * - tck
     - tck
     - 20 ns (50 MHz)
     - asynchronous to clk, top only

Every flop of the clk domain sits behind an integrated clock gate (ICG cell
through the wrapper ``sf_clock_gate``), whose test enable is ``scan_en``. Flops
have no asynchronous reset, because the kit's scan flops have none. ``rst_n`` is
synchronized at the top and reaches the slices as a registered synchronous
reset, ``rst``. ``trst_n`` resets the TAP asynchronously.

The macros keep their contents through a reset. After ``rst_n`` rises, the
cluster therefore runs an initialization sweep of 256 cycles, one a set, that
writes every tag row invalid, every pointer row and count word zero and the whole
free list free. req_ready stays low until every slice and the table report the
sweep done. A core reset empties the filter. The reset lengths and what a reset
of one domain alone does are given in the interface specification.

The TAP's state machine, instruction register and test-mode register are clocked
by tck and hold the test mode while the chains shift. The TAP's data shift
register, its command register, the falling-edge TDO flops and the tck side of
the crossing, with its request flops and acknowledge synchronizers, are clocked
by tck too. No register clocked by tck is on the core chains, because tck is
rated at 50 MHz and can't shift with clk at 100 MHz. These registers are tested
through the TAP's own 1149.1 instructions. Every other register, the BIST pause
length and log select and the clk side of the crossing included, lives in the
clk domain and is on scan. Commands cross from tck to clk with a four-phase request and
acknowledge through two-flop synchronizers, and are acted on only at a rising
request after a low one has been seen, so a reset on either side never creates
a command. Status data is copied in the clk domain and qualified by the
synchronized acknowledge. Each crossing has a set_max_delay of one clk period.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - clk
     - scan_en
     - test_mode
     - BIST mux
     - Purpose
   * - func
     - 1.111 ns
     - 0
     - 0
     - 0
     - normal operation
   * - shift
     - 10 ns
     - 1
     - 1
     - 0
     - scan shift at 100 MHz
   * - capture
     - 1.111 ns
     - 0
     - 1
     - 0
     - at-speed capture
   * - mbist
     - 1.111 ns
     - 0
     - 0
     - 1
     - all 32 macros under BIST
   * - tap
     - 1.111 ns
     - 0
     - 0
     - free
     - TAP access, crossings timed as they switch

The slice has the first four modes. tck is defined in every top mode, so the TAP
is timed everywhere. The shift constraints leave scan_en free rather than at 1,
so that its paths to every scan-enable and clock-gate test pin are timed against
the 5 ns that the Pins table gives it.

The clk tree runs from the west pin along the spine to the die center, then
branches to the four slices' clock pins at the middle of their port edges and to
the top's own sinks. The top balances its sinks to the slices' insertion delay,
taken from their Liberty views. Macro clock pins hang on the register tree.

The tree builder would give the macros and the slices a tree of their own, so
their clock pins are held out of the build and hung on the built tree after it.
Each macro pair, and each slice, gets a branch of two buffers: one at a tap of
the tree drives the long wire, and one beside the loads drives their clock pins.
A tap is any tree net ahead of every clock gate. The branch starts at the tap
whose arrival, plus the branch's own delay, meets a target within 15 ps:

.. list-table::
   :header-rows: 1

   * - loads
     - target arrival at the clock pins
     - reason
   * - tag macros
     - registers' mean minus 30 ps
     - the tag read and way compare is the longer side of the tag macros
   * - pointer and table macros
     - registers' mean plus 30 ps (slice), the mean (top)
     - the pointer macros' inputs are their longer side
   * - slices
     - top registers' mean minus the slice's insertion delay
     - the slice's registers then meet the top's

The insertion delay is the middle of the shortest and longest clock paths that
the slice's slow Liberty view gives. Each branch is timed once built and moved
to another tap until its loads meet the target, because a branch's delay
depends on its length and load.

Floorplan
---------

Slice
~~~~~

The slice outline was first derived from its macro area, a cell estimate, 52%
utilization and a 1.5:1 aspect ratio (width to height), and sized in each run
from the placed cell area. The tree and repair then moved the routed figure by
up to 2.5 points (run R4: 51% planned, 54.0% routed). At RTL freeze the outline
is therefore fixed from the frozen design's routed area. Utilization counts
cells, taps and macros over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - macro area
     - 8,427 um\ :sup:`2`
     - 6 x 16.72 x 84.0
   * - routed area
     - 12,940 um\ :sup:`2`
     - cells, taps and macros of the routed slice of run R4
   * - core area
     - 24,873 um\ :sup:`2`
     - 193.536 x 128.52 um, the nearest core on the 0.432 um strap pitch and
       the 0.54 um row pair to 12,940 / 0.52
   * - outline
     - 194.4 x 129.6 um
     - the core plus margins of 0.432 and 0.54 um, 25,194 um\ :sup:`2` at
       1.5:1
   * - macro share
     - 34%
     - 8,427 / 24,873

The routed slice of runs R7 to R10 sits at 52.2% in this outline (R6: 52.1%).

The long edge faces the spine and carries every port (the port edge). Logic
lies along that edge. The six macros stand in three facing pairs along the far
edge, 84 um tall, so they leave a 36 um strip along the port edge and about 70
um beside them for logic. Each pair is mirrored so that the read-data pins of
both macros face the 36 um strip. Macro halos and the rows between pairs are set
in the floorplan script.

Top
~~~

The top has two rows of two slices about a horizontal spine. The north slices
are mirrored (MX) so that every slice faces the spine with its port edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - width
     - 401.33 um
     - 194.4 + 11.664 + 194.4 um of slices and channel, plus the core margins
   * - height
     - 340.2 um
     - 129.6 + 79.92 + 129.6 um of slices and spine, plus the core margins
   * - spine
     - 400 x 80 um
     - 32,000 um\ :sup:`2` for the top's 8 macros (4,213 um\ :sup:`2`), its
       cells (about 6,000 um\ :sup:`2` with the tree and hold buffers) and the
       ports, about a third full
   * - channels
     - 12 um
     - between slices 0 and 1, and between slices 2 and 3

The spine's west end holds the request and response ports and their registers,
with clk and rst_n. Its center holds the crossbar, the update engine and the
four table ways, with the macros' pin edges facing the logic. The spine is
80 um tall rather than the 60 um first planned. The 42 um tall table macros
stand in one row across its centre, 13 um apart with a 30 um gap for the update
engine, and every wire between the spine's two halves passes around that row.
With 60 um, 6.5 um gaps and a 19 um engine, global routing of the top
overflowed there on the horizontal layers (M2, M4 and M6). The taller spine
leaves 19 um above and below the row. The channel between
slices 0 and 1 carries the snoop bus (105 signals) to its output registers and
pins on the north edge. The channel between slices 2 and 3 carries the test
ports from the south edge to the TAP and the BIST controller. These two are the
only channels between slices, and the 12 um limit applies to them. The spine is
a placement region of the top, not a channel.

M7 tracks
~~~~~~~~~

M7 is vertical with a 64 nm pitch, so the 380 um outline has 5,937 M7 tracks.
The chip reserves a third of them (1,979) for its mesh links with routing
blockages in evenly spaced stripes, which no signal or strap uses. The top does
not need M7 for its own traffic:

* The crossbar traffic runs west to east along the spine. A slice has about 240
  signals to the top (a 112-bit table request, a 62-bit dispatch, a 20-bit table
  answer, the 16-bit way mask, BIST and status). The busiest cut, at the spine
  center, carries about 700 nets. The spine's horizontal layers give
  80 um / 48 nm = 1,665 M4 tracks and 80 um / 64 nm = 1,249 M6 tracks, but at
  the table macros' row only the 38 um beside the row is open below M5.
* The snoop bus crosses the 12 um channel with 105 nets. The channel holds
  12 um / 48 nm = 250 M5 tracks and 333 M3 tracks, so the bus fits in less than
  half of M5.

The slices route M1 to M6, the top to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (ns)
   * - request (req_valid, req_data, req_ready)
     - west
     - in 0.5, out 0.5
   * - response (rsp_valid, rsp_data)
     - west
     - out 0.445
   * - snoop (snp_valid, snp_addr, snp_sharers)
     - north
     - out 0.555
   * - TAP (tck, trst_n, tap_tms, tap_tdi, tap_tdo, tap_tdo_en)
     - south
     - in 10, out 10
   * - scan (scan_en, scan_in, scan_out)
     - south
     - in 5, out 5 in shift
   * - clock and reset (clk, rst_n)
     - west
     - rst_n asynchronous

Every functional port is registered next to its pin. The slice's ports use the
prefixes ``req_``, ``rsp_``, ``tbl_``, ``cfg_``, ``bist_``, ``scan_`` and
``test_``, with ``clk`` and ``rst``, and every slice port is registered on the
slice's side.

Timing budgets
--------------

The clock period is 1,111 ps. After 33 ps of setup uncertainty, 1,078 ps remain
for a path, from which the 5% OCV derate and the clock skew are taken. The two
paths that the architecture fixes are budgeted here. All macro figures are
estimates from the typical view with the 10% derate.

.. list-table:: Tag read with way compare (slice cycle 4)
   :header-rows: 1

   * - Step
     - ps
   * - macro clock to read data, 218 ps derated 10%
     - 240
   * - wire from macro pins to the compare, up to 60 um
     - 40
   * - 32-bit compare (XNOR and a four-level AND tree)
     - 140
   * - 16-way hit OR, way encode and victim mux
     - 150
   * - output register setup
     - 30
   * - clock skew and OCV
     - 105
   * - total, of 1,078
     - 705

The BIST collar's address and data muxes sit on the macro's input pins, in the
cycle-3 path that ends at the macro's 55 ps derated setup. In cycle 4 the
collar's compare and the row merge's register only tap the read data, so this
path carries their load but no mux. The margin of about 370 ps covers the hold
buffers that the macro inputs need and a longer wire if the macros move.

.. list-table:: Count read-increment-write loop (update engine)
   :header-rows: 1

   * - Step
     - ps
   * - count macro clock to read data, derated
     - 240
   * - forward mux, value written in the previous cycle
     - 45
   * - 15-bit increment or decrement
     - 130
   * - zero detect for the free bit, write-data mux
     - 60
   * - wire to the macro's data pins
     - 50
   * - macro setup, 50 ps derated
     - 55
   * - clock skew and OCV
     - 90
   * - total, of 1,078
     - 670

Port budgets
~~~~~~~~~~~~

Every functional port is registered next to its pin, so only the pin wire, a
buffer and the clock insertion delay use the external budget. The insertion
delay of the top's tree at the port registers is estimated at 250 ps, which
delays an output launch and also delays an input capture.

.. list-table::
   :header-rows: 1

   * - Port
     - External (ps)
     - Inside the block (ps)
     - Needed (ps)
     - Margin (ps)
   * - req_* in
     - 500
     - 1,078 - 500 + 250 insertion = 828
     - pin wire and buffer 60, setup 30
     - 738
   * - req_ready out
     - 500
     - 1,078 - 500 = 578
     - insertion 250, clock to output 60, wire 40
     - 228
   * - rsp_* out
     - 445
     - 1,078 - 445 = 633
     - insertion 250, clock to output 60, wire 40
     - 283
   * - snp_* out
     - 555
     - 1,078 - 555 = 523
     - insertion 250, clock to output 60, wire 40
     - 173
   * - tap_tms, tap_tdi in
     - 10,000
     - 20,000 - 10,000 = 10,000
     - wire and setup, under 500
     - above 9,000
   * - tap_tdo out
     - 10,000 from the falling edge
     - 10,000
     - insertion and clock to output, under 1,000
     - above 9,000

The snoop port has the least margin, so its registers are placed at the north
end of the channel between slices 0 and 1, beside the pins.

Power grid and IR drop
----------------------

The static drop must stay within 3% per rail at 1.25 times the MBIST load with
all 32 macros active, each taken as 1.6 mW. Drop scales linearly with load, so
the limit at 1.0 times that load is 3% / 1.25 = 2.4%. The drops of the two levels
add, and the limit is shared as 0.4% in the slice and 2.0% at the top.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - MBIST load, 32 macros
     - 51.2 mW, 81 mA at 0.63 V
   * - at 1.25 times
     - 64 mW
   * - slice share, 0.4% of 0.63 V
     - 2.5 mV
   * - top share, 2.0% of 0.63 V
     - 12.6 mV
   * - densest load, one slice's macros
     - 9.6 mW in about 8,400 um\ :sup:`2`

The slice's grid has M1 and M2 rails and M5 and M6 straps, with M5 straps over
the macros' M4 supply pins, and its supply pins on M6. The top adds M7, M8 and M9
straps, fed by bumps on a 50 um array with VDD and VSS alternating. Each bump is a
20 um pad, modeled as source points on every M9 strap under it. The 401 x 340 um
outline holds 8 x 7 bumps on an array centred on the die, half of them VDD, and
each pad covers two M9 straps of its net (scripts/bump_sources.tcl writes the
points from the top's grid). The floorplan spreads the
slice macro groups and the table ways so that no bump feeds much more than its
share. The M7 straps avoid the reserved stripes.

Test
----

Every flop of the clk domain is on full scan, stitched after placement by the
project's own scripts and ordered by location. The flops clocked by tck stay off
the chains (section Clocks, resets and modes), found by the clock that reaches
them. Once the clock tree is built, each stretch of a chain between its ports,
lockup latches and blocks is ordered again, one leaf of the tree after another,
keeping its first and last flop, so that most neighbours share a clock leaf and
their shift paths need no hold buffer. The slice has 4 chains. The top has 16
chains, and chain k is the top's own segment k followed by chain k mod 4 of slice
k div 4. A DLLx1 lockup latch, clocked from the launching flop's branch, sits at
each crossing between the top's tree and a slice's tree. Chain lengths match
within 2% at each level.

The BIST controller runs the march of the reference document "Technology and
Layout-Related Testing of Semiconductor RAMs", in its section on the self-test
of BISRAMGEN, on all 32 macros in parallel at 900 MHz:

    up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), pause,
    up(r0,w1), pause, up(r1)

Its elements hold 1 + 2 + 2 + 2 + 2 + 2 + 1 = 12 operations an address, so a
run takes 12N cycles for N = 256 addresses plus two pauses of P cycles:
12 x 256 + 2P = 3,072 + 2P. With the default P = 16,384 that is 35,840 cycles,
and the initialization sweep that ends every run adds 256, for about 36,100.
A run stays under the 50,000-cycle limit for P up to 23,000. The pause length is
programmed over the TAP in a 27-bit count, which holds the 90,000,000 cycles of a
100 ms retention pause.

A BIST start is accepted only when the request port is held low and the cluster
is empty. Commands reach each slice through a register stage at its edge. Each
macro has a collar with the address and data mux, a read compare, a sticky fail
flag and the first failing address and march element. The TAP reads any macro's
log through a select register, and a summary gives the first failing macro.
There are no spare rows.

Memory BIST fault coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The march writes and reads whole words, every bit of a word with the same value, so a word is all zeros
or all ones. Its elements are numbered from 0 in the log, with the two pauses as elements 5 and 7. The
reference document "Technology and Layout-Related Testing of Semiconductor RAMs", in its section on the
self-test technique used by BISRAMGEN, gives the march's coverage as stuck-at faults, address decoder
faults, transition faults, unlinked idempotent and inversion coupling faults, pairwise state coupling
faults and data retention faults. The table gives the first failing march element that a fault of each
class leaves in the collar's log. Here v is the victim word and a the aggressor word of a coupling fault.
For an address decoder fault a is the second word that the faulty address reaches.

.. list-table::
   :header-rows: 1

   * - Fault class
     - a below v
     - a above v
   * - stuck-at 0
     - 2
     -
   * - stuck-at 1
     - 1
     -
   * - transition up (0 to 1 fails)
     - 2
     -
   * - transition down (1 to 0 fails)
     - 3
     -
   * - data retention of a 0
     - 6
     -
   * - data retention of a 1
     - 8
     -
   * - inversion coupling, rising aggressor
     - 1
     - 2
   * - inversion coupling, falling aggressor
     - 2
     - 3
   * - idempotent coupling, rising aggressor forces 0
     - 4
     - 2
   * - idempotent coupling, rising aggressor forces 1
     - 1
     - 3
   * - idempotent coupling, falling aggressor forces 0
     - 2
     - 4
   * - idempotent coupling, falling aggressor forces 1
     - 6
     - 3
   * - state coupling, aggressor 0 holds victim 0
     - 2
     - 2
   * - state coupling, aggressor 0 holds victim 1
     - 1
     - 1
   * - state coupling, aggressor 1 holds victim 0
     - 2
     - 2
   * - state coupling, aggressor 1 holds victim 1
     - 1
     - 3
   * - address reaches the other word instead of its own
     - 1
     - 1
   * - address reaches both words, read as their AND
     - 2
     - 1

An address decoder fault is logged at the higher of the two addresses. Every class was run on the final
top netlist in each macro type (tag, pointer, vector and count), through the delivered BIST sequence and
its 16,384-cycle pauses, and each fault was found in its own macro's log at the address and element
above.

The march does not cover the classes below, and the BIST results say nothing about them.

* Linked coupling faults. The coverage of the BISRAMGEN self-test in "Technology and Layout-Related
  Testing of Semiconductor RAMs" (section on the self-test technique used by BISRAMGEN) is limited to
  unlinked idempotent and inversion couplings. Two couplings on one victim can mask each other.
* Neighbourhood pattern-sensitive faults. The same document's fault model for RAM (section "Fault Model
  for RAM") includes static and dynamic pattern-sensitive faults in five-cell and nine-cell
  neighbourhoods. They are not in the BISRAMGEN coverage list, and the document tests them with separate
  algorithms (sections "Parallel PSF Test" and "Deterministic BIST for Embedded Memories"), which need
  the physical cell neighbourhood that the kit's macros do not give.
* Stuck-open and delay faults in the cells, and parametric faults. The same document (sections
  "Technology-Related Tests for SRAMs" and "Parametric Testing for Layout Defects") detects them with
  current measurements, soft-defect detection and voltage and timing stress, not with a march. The BIST
  runs at the functional clock, so only delays that fail at 900 MHz show.
* Stuck-open addressing faults. "Physical Design of Memory and Detection of Stuck-at Faults" (section
  2.5) names them among the faults of the read and write circuitry, because they turn the address
  decoder into a sequential circuit. The BISRAMGEN coverage names address decoder faults without them.
  A read of an address whose word is never selected returns the previous read's data, which the march
  reads back as the expected value, so it is not found.
* Couplings inside one word. Neither reference treats word-oriented data backgrounds. Because the march
  writes the aggressor and the victim bit of one word together, an idempotent coupling whose forced
  value equals the data written with the aggressor's transition (a rising aggressor forcing 1, or a
  falling one forcing 0) never shows. Two such faults were run on the final top netlist and, as
  expected, were not logged. Covering them needs further data backgrounds in the BIST controller, which
  is an RTL change.

Data retention is tested only over the programmed pause. The reference's BISRAMGEN test disables the RAM
for two 100 ms delays, which is a pause of 90,000,000 cycles and a run of about 0.2 s. The delivered
sequence uses 16,384 cycles (about 18 us), so that a run stays under the 50,000-cycle limit, and finds
only cells that lose their data within that time. For a production retention screen, load the pause
length of 90,000,000 in MBIST_CTRL and extend the sequence's wait to match. The memory models make a
retention fault leak after three quarters of the pause, so the runs show that such a fault is logged at
the right element, not how long a cell holds its data.

Protocol models
---------------

Two Murphi models check the protocol and the update pipeline before the RTL is
trusted with them. ``make model`` builds them with rumur, compiles the verifiers
with ``-O2 -mcx16`` and runs them outside CI. Each model also has variants with
one fix removed, and the target requires every variant to fail with its known
counterexample, so a model that stops detecting a fault fails the target.
Both models undefine every idle field, so an empty slot has one state.

Message model
~~~~~~~~~~~~~

The message model covers the home agent, the cluster and the mesh stop at the
level of whole messages. The home agent issues requests and configuration
packets for two cores on two lines of one set, through a valid/ready port whose
req_ready stays low from the acceptance of a configuration packet until it is
applied and reads no result credit, as in the RTL (see Result ports and
req_ready). The cluster applies requests to different lines in any order and to
one line in arrival order, with a nondeterministic full table. A result's
response and snoop enter their pin registers together and leave before the
table's next result, since the pins take a word every cycle and have no
back-pressure; the model expresses this by letting the table make a result only
when the pins are empty.
The mesh stop takes a victim snoop as an invalidation of every core in it and a
read-unique snoop as an invalidation of every core except the requester.

A message that a state does not expect is an error: a response to a transaction
that is not outstanding, a status that does not fit the operation, a response
that passes an earlier request to its line, a configuration answered before an
earlier request, a snoop with no sharer, and a result loaded into a full pin
register. Ownership is an invariant: a core that holds a line is in its vector,
or the line is broadcast, or a snoop on its way will take the line from it. A
liveness property requires that every state can drain to an empty cluster, and
a state with no move is reported as a deadlock.

The model has 2 cores, 2 lines and 2 ways. Up to the RTL change of 3093ea8 it
modeled output queues of 2 with a credit on req_ready, and 3 outstanding
transactions (2,209,733 states). Without the credit the cluster holds every
outstanding transaction, and 3 of them make 35,723,187 states, whose run takes
about half an hour with one thread. ``make model`` therefore runs the model with
2 outstanding transactions, and ``make model-long`` with 3. Both find no error,
liveness included (see Model results).

When the credit was first taken out, the model still held req_ready low only
for a configuration packet at the head of the accepted requests, and it
deadlocked: a read, then a configuration packet, then a read to the same line
were accepted; the configuration packet waited for an empty cluster and the
second read waited behind it. The RTL turns req_ready off in the cycle it
accepts a configuration packet and keeps it off until the packet is applied
(see Result ports and req_ready), and the model now does the same.

It found one fault in the plan. With independent response and snoop queues,
a snoop can leave before the response of an earlier request to the same line. A
core that was snooped for read-unique before its own read-shared response
arrived then holds the line while the filter lists only the new owner. The
interface specification now requires results to leave in the order the table
produced them, with a request's response and snoop in the same cycle. The model
keeps one register of both words to express this, and the variant with a
response queue behind the response pin, so that a snoop can leave before the
responses of earlier requests, fails.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model is cycle-accurate from the slice's input queue to the
slice's row write, and it follows the frozen RTL of the top stage by stage. One
rule is one clock of the whole slice and table, with the home agent's request
as the only input. On the slice side it contains the hold queue and its
one-cycle wake-up, the tracker, the tag and pointer rows of one set in the macro
and in the plan's copy of the set's rows, the row write and its port priority
over cycle-3 reads, the pseudo-LRU write in idle cycles, and the cycle-4 compare
and victim choice with the second victim compare.

On the top side it contains these registers, each at the cycle at which the RTL
loads it:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work in the model
   * - 5
     - crossbar holding queue and grant into the access register, with the
       answer-queue, engine-room and vector-port conditions; the credit
       register, and the slice's own credit register a cycle later
   * - 6
     - last-vector compare against the way's register, else the vector macro
       read; the crossbar's copy of every way's register
   * - 7
     - lookup register, vector as found, and the assembly register toward the
       engine or the direct answer
   * - engine
     - slots in arrival order; issue of one count operation a cycle (replay,
       oldest find or oldest decrement, with the order, loop and unresolved
       rules); read, count, write and older-write registers with both
       forwarding levels and the lost-read replay; free bits; vector, access
       and compare stages with the false-match retry and its undo
   * - answer
     - engine priority, the direct-answer queue, the port register and the
       slice's response register

It checks, at every cycle 7, that requests to one line take effect in arrival
order and that the vector as found equals the vector that the specification's
rules give for that line (the model's reference), or covers it if the line is
broadcast. It checks that no count underflows or overflows, that no lookup
reads a vector port that the engine drives in the same cycle, that the free
bits equal the zero counts in every state, and that the crossbar's copy of each
last-vector register equals the way's register in every state. When the
cluster is empty it checks that every count equals the number of lines
pointing at its entry and that every line's vector equals the reference. A
deadlock is a state whose only move leads back to itself (rumur's stuttering
check). The model does not check livelock.

``make model`` runs the pipeline model in two table shapes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Size
     - ``sf_pipeline``
     - ``sf_pipeline_one_way``
   * - cores, lines
     - 2, 2 lines in one slice set of 2 ways
     - same
   * - tracker, credits, input queue
     - 2, 2, 1
     - same
   * - requests from dispatch to tracker release
     - at most 2
     - same
   * - pattern table
     - 2 sets of 2 ways
     - 2 sets of 1 way
   * - engine slots, answer queue
     - 3, 2
     - same

Vector {0} hashes to set 1 at rotation 1, {1} to set 0 at rotation 0 and
{0, 1} to set 1 at rotation 1. {0} and {0, 1} share one signature, so a find
can match falsely and must retry. With one way, set 1 fills and the engine
answers broadcast. With two ways, a find can write the way of a decrement at
the other set, so the decrement loses its read and is replayed. Each of these
paths was reached in a scratch copy of the model with an assertion that forbids
it: the false-match retry, the replay, a grant held back by the engine's port,
a find waiting for the count loop, a find taking its word from the older-write
register, a lookup served by the last-vector register, a direct answer queued
behind the engine, and the broadcast answer (one-way shape).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* A request counts against the limit of two from dispatch until its tracker
  entry is released. With the limit counted only up to the assembly register,
  the one-set shape had explored 8.5 million states in 315 seconds with its
  queue still growing, so it was cut down. Three requests to one line (a held
  request overtaken by a third) are covered only by the variant run, which
  finds its counterexample with three requests before the state space grows.
* The slice side is the plan's slice. The model keeps a copy of the set's
  rows from the first cycle-4 read while the set has a tracker entry or a
  pending write. Cycle-4 reads take that copy instead of the macro data, and a
  row write merges its field into the copy when the answer arrives and writes
  the macro in the next cycle, in one port cycle. The RTL keeps no such copy.
  Its row write is a read-modify-write through the cycle-4 and cycle-5
  registers that forwards only the row written in the cycle before, and its
  cycle-4 reads take the macro data (section "Slice rows and the row buffer").
  Its hold queue also wakes through one bit, where the model wakes each request.
  These RTL mechanisms are checked only by the bench.
* The top's input and dispatch registers (cycles 1 and 2) and the response and
  snoop pin registers (cycle 8) are not in the pipeline model. The message
  model has the pin registers and req_ready without a result credit, as built
  since 3093ea8. Its variants run with 2 outstanding transactions only.
* Signatures are exact except for the one shared pair. The hash, the seed and
  the 17-bit signature are not modeled.
* The engine has 3 slots instead of 8, the answer queue 2 places instead of 4,
  and the slice 2 credits instead of 4.
* The model checks deadlock but not livelock. A request that bounced between
  the hold queue and cycle 4 forever would go unseen. The bench's watchdog on
  every request's response covers this.
* The pipeline model has one slice. Two slices that hit one pattern in the same
  cycle meet only in the update engine, whose slots serialize them in the same
  way as two updates from one slice.
* Queries are left out of the pipeline model, because they change nothing and
  obey the same waits as other requests. The message model includes them.
* Victim choice among equal candidates is free, which covers any pseudo-LRU
  state.
* Resets, BIST runs and configuration packets other than the way mask are not
  in the pipeline model. The message model covers configuration packets and the
  all-zero way mask.

Decisions made for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan left these points open, and the models fix them as follows. The RTL
and the bench follow the same rules.

* Results leave in the order the table produced them (message model finding).
* A row write takes the port before a cycle-3 read, in the RTL in both its read
  and its write cycle. A cycle-3 read stalls one cycle each time instead of the
  write waiting for an idle cycle, which could starve under a stream to one
  slice.
* In the model a pseudo-LRU write takes its pointer rows from the copy of
  the set's rows when that copy exists. The RTL keeps no copy, and its
  pseudo-LRU write, like a row write, merges into the rows that it read 2
  cycles before, with the row written in the cycle between forwarded.
* A request sent back from cycle 4 goes to the hold queue ahead of every held
  request to its line, since it is older than all of them.
* The engine issues one count operation a cycle. A count operation reads the
  word one cycle before the operation one ahead writes it, and in the cycle in
  which the operation two ahead writes it, so both forwarding levels are
  needed. The model's variants without either level fail (case M2 of the
  design review).
* A find matches only an entry whose free bit is clear. A freed entry that
  still holds its vector is taken again only by allocation.
* A vector write replaces the way's last-vector register (case L2).
* The engine announces its vector access one cycle ahead, because the crossbar
  grant is registered (case M3).
* A core has one request to a line outstanding at a time in both models, and
  evicts only a line that it holds. Different cores can have requests to one
  line outstanding together.

Model results
~~~~~~~~~~~~~

``make model`` was run with one thread (``MODEL_THREADS``, default 1), with the
message model's result pin register held as one word and a full flag. Each run
builds the verifier, explores every reachable state and reports the first error
it meets. The whole target, 3 runs and 8 variants, took 15 minutes 7 seconds,
most of it in building the 11 verifiers. ``make model-long`` ran the message
model with 3 outstanding transactions (``SLOT_COUNT=3``): 35,723,187 states, no
error, liveness included, in 1,757 seconds with one thread. The register was
first modeled as a short queue with a count. As one word with a flag it gives
the same state and rule counts and the same counterexamples in the two message
variants, and a state takes 142 bits instead of 200 (172 instead of 230 with 3
outstanding transactions).

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 10 16

   * - Run
     - What is removed
     - States
     - Time (s)
     - Result
   * - sf_messages
     - nothing, 2 outstanding transactions
     - 1,421,801
     - 44
     - no error
   * - sf_pipeline
     - nothing
     - 1,403,280
     - 56
     - no error
   * - sf_pipeline_one_way
     - nothing, one table way
     - 1,302,980
     - 45
     - no error
   * - split_queues
     - one register for a result's response and snoop (a response queue)
     - 5,433
     - 0
     - ownership fails (M1)
   * - zero_mask
     - refusal of an all-zero way mask
     - 11,112
     - 0
     - deadlock (L4)
   * - no_victim_recheck
     - second victim compare in cycle 4
     - 18,481
     - 0
     - vector as found wrong (L1)
   * - no_last_vector_write
     - vector write into the last-vector register
     - 304,443
     - 12
     - vector as found wrong (L2)
   * - no_hold_compare
     - compare of new requests with the hold queue, three requests
     - 62,655
     - 3
     - line order broken (L3)
   * - no_busy_ahead
     - engine port announced from the vector stage
     - 288,668
     - 12
     - lookup reads the engine's port (M3)
   * - no_write_forward
     - forwarding from the write register
     - 91,915
     - 3
     - counts wrong at rest (M2)
   * - no_older_forward
     - forwarding from the older-write register
     - 4,739
     - 0
     - counts wrong at rest (M2)

Each counterexample is a bench case in the design review.

RTL freeze
----------

The RTL was frozen at commit 8ef3bef. The first full pass through the clock
trees, routing and sign-off of both levels called for one RTL change, the
parallel selection of the hit way's fields in the slice's cycle 4. From there on
an RTL change needs a reason from a report, a review or a failing test.

The closing passes (slice runs R6 to R10, top runs T4 to T8) made no RTL change.
Commit 3093ea8 makes one, in the top only, for two findings:

* The few-patterns bench run failed its sign-off goal, 0.880 requests a cycle
  in the worst window against 0.98 (run T8). Its patterns {48}, {49} and
  {48, 49} all started at table way 0, since the rotation read only 4 of the 32
  folded bits, and that way's vector port was shared by every lookup and every
  update. The rotation now takes every folded bit (see Update engine and count loop). The run
  reaches 0.996, and the workload run 0.991 (0.995 before).
* The output queues' storage beyond the bypass was proven never to be written.
  It is removed with its credit logic (see Result ports and req_ready).

The slice's RTL is unchanged, so its run R10 stands. Top run T9 is the first
with this change, and T10 the one signed off. The RTL is frozen again at
3093ea8.

The instance counts, cell areas, clock insertion delays and IR figures in this
specification are derivations. The measured figures are in the run records,
and figures that rest on the typical-only SRAM views are estimates. The TDO
clock-to-pin delay is reported in the integration notes once the top is timed.
