Waccamaw-SF design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it to break
it. The plan in the specification is the fixed version. Cases R1 to R15 are the
findings of that review. Cases L1 to L4 were found later by reading the plan
again, and cases M1 to M3 by the protocol models. Cases V1 to V14 were found in
verification, by bench runs on copies of the RTL with one fault planted, by the
sign-off checks and by a proof. A case is serious when it loses or corrupts
filter state, breaks an ordering rule, hangs the cluster or misses a target, and
minor otherwise.

Every serious case names the bench run or the check that covers it. Bench runs
are named by what they do. The model variants are run by ``make model``, which
requires each of them to fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Two misses or updates to one set in flight each write back the row they
       read. The macros have no write mask, so the second write restores a stale
       tag or pointer, a line is lost, and a later eviction underflows a count.
     - serious
     - Every row write reads its row again 2 cycles before it writes it and
       merges its field into that row. The row buffer forwards the row written
       in the cycle between, so writes to one set in consecutive cycles keep
       each other's fields.
     - Bench run of back-to-back misses and updates to one set, with every
       vector and count checked against the model. Pipeline model (two lines in
       one row), which keeps the plan's copy of the row instead of the RTL's
       read-modify-write.
   * - R2
     - The tracker held only the requested line. Two misses to one set chose
       the same victim, which was snooped and decremented twice, and a request
       to a line being evicted hit its stale tag.
     - serious
     - Every request that can change a line takes an entry in cycle 3 with set,
       way and victim tag. Victim choice skips reserved ways, and a request to a
       victim in flight waits.
     - Bench runs of misses to a full set and of requests to a line while it is
       evicted. Pipeline model.
   * - R3
     - A count fell to zero and the entry was freed while another update had
       matched it, so an allocation overwrote a pattern in use. Two updates a
       cycle apart could allocate the same free way.
     - serious
     - Free means count zero. The free list is written in the count stage and
       forwarded with the count, and a find whose match was allocated in flight
       searches again.
     - Bench run of two slices moving to and from one pattern in the same
       cycles, with a count check on every change. Pipeline model and its
       variant without forwarding.
   * - R4
     - A table search read all four vector macros, so lookups slipped, two
       responses fell in one cycle on ports without back-pressure, and the rate
       fell to 0.8. Lowest-way-first allocation loaded one macro.
     - serious
     - The find reads the count macros' signatures and confirms with one vector
       read. Allocation starts at a hashed way. Each way keeps its last vector.
       Output queues with credits drive a registered req_ready.
     - Workload run (req_per_cycle at least 0.98) and a run with few distinct
       patterns, both checking every response and snoop.
   * - R5
     - A pseudo-LRU write on every hit took a second pointer-macro cycle, which
       limited the cluster to 0.8 and a stream to one slice to 0.5.
     - serious
     - LRU writes use idle cycles only and are dropped otherwise. The
       specification states the one-slice rate, 1 / (1 + 2w).
     - Workload run, and a one-slice stream run that checks the stated rate.
   * - R6
     - After a core reset the macros kept old tags and counts, and a request
       accepted before the slices left reset was lost.
     - serious
     - A 256-cycle sweep clears tags, pointers, counts and the free list after
       reset. req_ready stays low until every level reports it done.
     - Bench runs of rst_n alone in mid-traffic at its minimum length, and of a
       request in the first cycle that req_ready is high.
   * - R7
     - A reset of either clock domain alone could turn the toggle handshake
       into a BIST start, and a run overwrote the macros while requests flowed.
     - serious
     - Four-phase command handshake, acted on only at a rising request after a
       low one. BIST starts only with the port idle and the cluster empty, and
       ends with the sweep.
     - Bench runs of trst_n alone and rst_n alone during a command, checking
       that no run starts, and of a start during traffic, checking the refusal.
   * - R8
     - Point sources for alternating bumps at 50 um gave about 3.9% drop at the
       macro groups, beyond the top's share.
     - serious
     - Bumps are 20 um pads with source points on every M9 strap under them.
       Macro groups and table ways are spread. Shares 0.4% slice, 2.0% top.
     - signoff IR check of both levels at the MBIST load, with the bump model in
       the run record.
   * - R9
     - TDO launched on the falling edge with 10 ns output delay against the
       next rising edge left nothing inside the block.
     - minor
     - The output delay is set against the launching falling edge, and the
       clock-to-pin delay is reported for integration.
     - Timing in every top mode, and the TDO figure in the integration notes.
   * - R10
     - tap_tdo_en could leave reset undefined, since the kit has no
       falling-edge flop with an asynchronous reset.
     - minor
     - The enable is gated by a flop that trst_n clears asynchronously.
     - Four-state reset simulation, and a bench run of trst_n alone.
   * - R11
     - Every tck flop was left off the chains, more than test mode needs.
     - minor
     - Settings live in the clk domain, on scan. The flops clocked from tck
       (the TAP's controller, instruction, test-mode, data and command
       registers, its TDO flops and the bridge's tck side) stay off, because
       tck is rated at 50 MHz and can't follow the 100 MHz shift. They are
       tested through the TAP.
     - Chain check script, which lists every flop off the chains and requires
       it to be clocked from tck. Shift simulation with tck stopped and
       running.
   * - R12
     - An evict that emptied a vector allocated a zero pattern, and an evict or
       query that missed allocated a line.
     - minor
     - Such an evict invalidates the way and only decrements. An evict or query
       that misses allocates nothing.
     - Bench checks against the model.
   * - R13
     - A new way mask or hash seed acted on requests that arrived before it.
     - minor
     - A configuration packet waits until the cluster is empty.
     - Bench run of configuration packets in mid-traffic. Message model.
   * - R14
     - The cell estimate left out the hold buffers on the macro pins, about
       five an input.
     - minor
     - Size is counted as placed standard cells, and the hold buffers are
       budgeted.
     - Trial placement's cell count in the runs table.
   * - R15
     - The 12 um channel limit, read as any gap between slices, failed on the
       spine.
     - minor
     - The limit applies to the two channels between slices. The spine is a
       placement region.
     - Floorplan check script.
   * - L1
     - A request one cycle behind a miss checks the tracker in the same cycle
       in which the miss chooses its victim. If the victim is the request's
       line, the request passes its check and hits the stale tag, so the line
       is updated while it is being evicted.
     - serious
     - In cycle 4 every request is compared again with the victims chosen since
       its cycle-3 check, and on a match goes back to the hold queue before it
       sends anything to the table.
     - Pipeline model variant without the second compare. Bench run
       set_conflict, part "a request one cycle behind a miss that picks its
       line".
   * - L2
     - The last-vector register of a table way keeps an old vector after its
       entry is freed and allocated again for another vector, so a later lookup
       through the register returns the old sharers.
     - serious
     - Every vector write to a way replaces the way's register with the written
       set and vector, and reset and BIST clear it. The crossbar's copy of the
       register follows the same rule.
     - Pipeline model variant without the write into the register (vector as
       found differs). Bench run patterns, part "a pattern emptied and taken
       again in one stream", where the freed entry is allocated to a new vector
       and looked up again.
   * - L3
     - A new request reaches cycle 3 in the cycle after the tracker entry
       blocking its line is released, while a held request to the same line is
       woken only a cycle later. The new request overtakes the held one, and
       one line's requests take effect out of order.
     - serious
     - New requests are compared with the hold queue as well as the tracker,
       and held requests to one line leave in arrival order.
     - Pipeline model variant without the hold-queue compare (three requests).
       Bench run set_conflict, part "deep hold queues", where later requests to
       one line must wait behind every held one.
   * - L4
     - A configuration packet with an all-zero way mask leaves a slice with no
       way to allocate. The next miss in that slice waits for a way forever,
       the output credits run out and the cluster hangs.
     - serious
     - The packet is refused with status ERROR, and the old mask stays in
       force.
     - Message model variant that accepts the mask (deadlock). Bench run
       config, part "an all-zero mask is refused", which checks ERROR and that
       later misses in that slice still allocate under the old mask.
   * - M1
     - With independent response and snoop queues, a snoop can leave before
       the response of an earlier request to its line. A core snooped for a
       read-unique before its own read-shared response arrives then holds the
       line while the filter lists only the new owner.
     - serious
     - Results leave in the order the table produced them, and the response and
       snoop of one request leave in the same cycle. The table produces at most
       one of each a cycle, and both queues drain one word a cycle. Since
       3093ea8 each port is one pin register, loaded for both ports in one
       cycle.
     - Message model variant with a response queue behind the response pin
       (the model has the pin registers since 3093ea8). Every bench run checks, for
       each line, that responses come in arrival order and that each snoop's
       vector is the one the arrival order gives.
   * - M2
     - A count operation reads the count word one cycle before the operation
       one ahead of it writes the macro, and in the cycle in which the
       operation two ahead writes it. Without the write register's forwarding,
       two evicts that empty two lines of one pattern issue their decrements
       one cycle apart, both read the count 2, and the entry is left at count
       1 with no line pointing at it. Without the older-write register's
       forwarding, two read-shared misses of one core to two lines issue their
       finds two cycles apart, the second sees the entry as free, allocates it
       again and writes count 1 for two lines.
     - serious
     - The count stage takes the word and the free bits from the write
       register when it holds the same set, else from the older-write
       register, else from the macro.
     - Pipeline model variants without the write-register level and without
       the older-write level (both fail as counts that do not match the
       pointers at rest). Bench run count_forward (case V1).
   * - M3
     - With the crossbar grant registered, a granted lookup reads the vector
       macro one cycle after arbitration. A crossbar that checked the engine's
       access stage, the port use of the grant cycle, would grant a lookup into
       the cycle in which the engine's confirm read or allocation write drives
       the same way's port, and the lookup would return the engine's word.
     - serious
     - The engine announces its vector access from its vector stage, one cycle
       ahead (port_busy), and the crossbar grants no lookup that needs that
       port unless the way's last-vector register holds the lookup's set and
       keeps it through the grant edge.
     - Pipeline model, which asserts that no lookup reads a port that the
       engine drives, and its variant that checks the access stage instead
       (the assertion fails). Bench run patterns (V2), where way 0 carries
       both the engine's accesses and the lookups.
   * - V1
     - A count change one or two places behind another on the same table set
       reads the count word before that write reaches the macro. Without the
       write register's forwarding an increment is lost, the entry is freed
       while lines still point at it, and a later allocation overwrites the
       pattern. Without the older-write register's forwarding the same happens
       two changes apart. Every bench run passed with the first level removed,
       and every run but config with the second removed.
     - serious
     - None in the RTL, which has both levels. The bench lacked a run that sees
       a count that is wrong inside the table, and now has one.
     - Bench run count_forward: increments, decrements and moves between two
       patterns of one table set 1, 2 and 3 cycles apart, from one slice and
       from two, then every pattern evicted line by line with the set audited
       at count 1 and at count 0. It fails with
       tests/cases/bench/forward_write_register.patch (distance 1) and with
       forward_older_register.patch (distance 2).
   * - V2
     - Few distinct patterns with one hash rotation ({48}, {49} and {48, 49}
       all start at way 0) put every update's confirm read or allocation write,
       and every lookup that the last-vector register does not serve, on the
       vector port of way 0. The crossbar grants no lookup that needs the port
       while the engine holds it, so in the worst 250-cycle window with at most
       one update in four the cluster accepts 0.880 requests a cycle, against
       0.98.
     - serious
     - The engine queue (1.7 of 8 slots on average, never full) and the output
       credits were not the limit. The rotation read only 4 of the 32 folded
       hash bits. In the RTL change of 3093ea8 every folded bit moves it, by an
       exclusive OR with 1, 2, 3 or 0 as the bit's index modulo 4 is 0 to 3,
       so the three patterns start at ways 1, 2 and 3. Two hot patterns can still share a way,
       since 4 ways serve every pattern, and then lookups that alternate
       between them share that way's port with the engine.
     - Bench run patterns, part "few distinct patterns at one request a
       cycle", which prints the worst such window as
       few_patterns_window_req_per_cycle, held to at least 0.98 by a sign-off
       goal. It failed at 0.880 before the change (sign-off of run T8) and
       gives 0.996 after it.
   * - V3
     - A snapshot request that the TAP holds high across a core reset is
       answered at once after the reset if the clk side's status handshake
       leaves reset armed. The first Capture-DR then shows a snapshot that no
       request after the reset asked for. No bench run noticed a handshake
       that left reset armed.
     - minor
     - None needed. The RTL arms the handshake only after it has seen the
       request low.
     - Bench run core_reset, part "MBIST_STATUS read request held across
       rst_n", which fails with tests/cases/bench/status_armed_inverted.patch.
   * - V4
     - The output queues' storage beyond the bypass is never written. A word is
       stored only when it arrives while an older word waits, but at most one
       word arrives a cycle and the pin takes one a cycle. The queues stay
       empty and their credit stays high after reset, so about 260 flops and
       their clock gates serve no function.
     - minor
     - Removed in the RTL change of 3093ea8, with the credit on req_ready.
       Each result port keeps its pin register.
     - Before the removal, an sby proof on both queue widths showed that
       nothing was stored after reset for any inputs and scan_en, and it
       failed on a copy of the queue that stored every word. The proof left
       with the queues. The bench runs at sf_cluster check every response and
       snoop on the pin registers that remain.
   * - V5
     - At a release only the main bench of a level counts. The slice was judged
       by the top's bench, as sf_tb.dut.u_slice0, which reaches the slice only
       through the top's traffic. That bench alone caught 66.7% of the slice's
       mutants against the release bar of 85% (80% in control logic, bar 70%),
       so sf_slice could not pass a release.
     - serious
     - The slice bench is the main bench of sf_slice, with a workload run and
       MBIST runs of its own. The top's bench still tests all four slices where
       they stand.
     - Mutants and coverage at sf_slice with the slice bench alone: 28 of 30
       and 20 of 20 caught, 100% of lines and 99.1% of branches.
   * - V6
     - With the slice bench as main bench, the locked power workload
       test=mbist named no run of that bench, so the power check would fail.
     - serious
     - The slice bench has its own mbist run, which drives the march on all six
       macros through the slice's BIST ports as the controller does, then
       checks the logs and the sweep.
     - Bench run mbist. The power check at sf_slice on that run gives 29.75 mW
       at SS with every pin annotated, and the ir check 0.140% on VDD and 0.142%
       on VSS, against 0.4%.
   * - V7
     - A lost bist_clear in the slice (mutant 8) kept the fail flag and log of
       an earlier run, and a lost BIST select on one tag macro (mutant 26) left
       that macro out of the march. Only the top's MBIST runs saw either, and
       they do not count for the slice at a release.
     - serious
     - The slice bench runs the march on good macros and requires every flag
       and log to stay clear. Its fault run places a retention fault in pointer
       macro 1, requires exactly that flag with address 100 and element 8, and
       then requires a second run with short pauses to clear both.
     - Bench runs mbist (catches mutant 26) and mbist_fault (catches mutant 8).
   * - V8
     - Mutants 5 (the response register of tracker entry 8 clocked on the
       falling edge) and 20 (bit 4 of the row-write index ignored by entry 2)
       survive every bench.
     - minor
     - None. Entry 8 loads its response half a cycle early from a port register
       that holds for the whole cycle, and the value is read only after the
       entry's pending bit is set at the next rising edge, so only a second
       response to a pending entry would show it, and the table never sends
       one. The row-write index is an entry number below 17, so it never holds
       18, the only value that the mutant makes equal to entry 2.
     - Both stay survivors within the bar. Edited copies of the tracker with
       either change also passed 7 slice bench runs with 8 seeds each.
   * - V9
     - The recorded figures of sf_slice come from the top's bench
       (bench_req_per_cycle 0.995, bench_lookup_latency_cycles 8) and its power
       from the top's MBIST run (27.07 mW). The slice bench reports
       slice_req_per_cycle 0.666, slice_update_share 0.246 and
       slice_lookup_cycles 3 instead, and 29.75 mW, so the record check differs
       until the level is recorded again.
     - minor
     - sf_slice is recorded again once a whole run passes with the slice bench
       as main bench.
     - Record check at sf_slice.
   * - V10
     - The slice bench required scan_out to stay low. That holds in RTL and in
       the synthesized netlist, but the final netlist drives scan_out from the
       last flop of each stitched chain. With the slice bench as main bench,
       gate simulation runs it on that netlist, and every run failed in the
       first cycle after reset.
     - serious
     - The check is removed from the slice bench, which cannot tell RTL from a
       stitched netlist. The shift simulation covers the chains.
     - Gate simulation at sf_slice with the slice bench as main bench, on the
       synthesized and final netlists from three random starts and all ones.
   * - V11
     - Seven of the 50 mutants drawn at sf_cluster survived the top's bench:
       2 (slice 0's answer queue always ready to the crossbar), 4 (slice 0's
       row merge always took the upper pointer row of its last write, in
       whatever set), 8 (tracker entry 13 of slice 1 reloaded its line every
       cycle), 91 (slice 1 took the lookup one cycle ahead for one in the same
       set, whatever its set), 97 (the gate of the assembly's update register
       without its reset term), 106 (tracker entry 12 of slice 0 recorded no
       victim) and 109 (the table's init_done not cleared by reset or BIST). No
       run wrote two full sets of one slice in turn, sent a miss right behind
       a miss in another set that took the same way, or asked for a victim
       while the deepest tracker entry of a burst held its miss.
     - serious
     - None in the RTL. Four bench parts were added. Mutant 97 changes no
       output. The gate of mutant 97 still opens on a lookup and
       while either valid bit is set, so a valid bit that is set at reset is
       still cleared and a clear one stays clear, and only the data registers
       beside them load less often. Nothing reads those data registers while
       their valid bits are low. The engine loads a slot's payload and flags
       only on a new update, the answer queue stores only a pushed answer, and
       a slice takes an answer's entry, write bit, pointer and state into its
       tracker only with tbl_rsp_valid. The answer port register also loads
       the direct answer in a reset and in the cycle after it delivers one,
       but its valid bit is low then. In the draw after V13 this mutant is
       number 99 in control. Mutant 109 changes no output that the
       interface defines, for every core reset that holds rst for at least two
       cycles (the minimum rst_n of 4 cycles gives three). The table's
       init_done reaches three places. The port and the BIST controller read
       it together with the slices' flags. A slice takes rst and bist_mode
       through a register at its edge and registers its own flag, so that flag
       is low from the third cycle of a reset and the fourth cycle of a BIST
       run until two cycles after the table's sweep ends. The combined flag
       therefore differs only in the second reset cycle, while rst still holds
       req_ready low and the controller in reset, and in the second and third
       BIST cycles, while bist_hold holds req_ready low and the controller is
       in its march, where it does not read the flag. The crossbar's enable
       differs during a reset and during each sweep. Every valid bit in the
       crossbar is cleared by rst, no slice sends a table request after the
       second reset cycle, and no request enters the cluster during a sweep,
       so no head is eligible and the last-vector copy stays invalid in both
       designs. The table's idle flag differs through a BIST run and in the
       cycle after each sweep starts, because the sweep loads the engine's
       write register in every one of its cycles. That flag feeds only the
       port's empty count. No held packet can wait during a run, because the
       start needs an empty input register, req_ready falls in the second hold
       cycle, and a request taken before that is still in the cluster at the
       end of the hold, which refuses the start. The
       controller acts on a start only in its idle state, which it leaves for
       the whole run. After a reset the controller is
       idle, but the flag is high for one cycle, the port needs it for three
       cycles in a row, and the count is cleared again in the next cycle.
       Grants made while rst is high load stale requests into the crossbar's
       data registers, so rsp_data can differ while rsp_valid is low, where
       the interface gives it no meaning. A simulation that ran both designs side by
       side on the stimulus of every bench run, built outside the project's
       benches and not kept, showed no other difference at the ports; it is
       not a proof, and the sign-off's mutant check still counts 109 as a
       survivor. A one-cycle rst, which only a rst_n pulse shorter than the minimum can
       give, lets req_ready rise in its third cycle on the mutant. Mutants 2
       and 8 were taken to proofs, which ``make proofs`` runs outside CI with
       SymbiYosys on the RTL in functional mode (scan_en and test_mode low,
       rst_n low for at least 4 cycles from power-up and in every pulse), with
       the macro outputs and the TAP free. Mutant 2 changes the outputs. Proven
       for the table alone with every slice port free, by k-induction at depth
       4 in 4 s: an answer queue and the direct answers of its slice in the
       access, lookup and assembly registers never hold more than 4. The same
       proof fails with ready[0] held high, and on the cluster with its real
       slices the mutant's queue of slice 0 reaches 5 answers 29 cycles after
       power-up (BMC, with each initialization sweep allowed to end early).
       There five updates of slice 0 whose finds share one table set and
       signature are answered by the engine in five cycles in a row, while five
       direct answers of slice 0 leave the assembly register in the same
       cycles. The fifth direct answer is never stored and the queue delivers
       the fourth again in its place, so the fifth lookup's tracker entry is
       never released and a later request to its line is held for good. The
       engine issues finds in back-to-back cycles only when each one's table
       set is that of the find two cycles ahead. A third run finds ready[0] low
       outside reset while slice 0's head is otherwise eligible (25 cycles), so
       the mutant also moves grants where no queue overflows. These traces take
       any macro read data, so the burst is also sent on the real design, by
       bench run table. Five read-shared misses of core 5 into slice 0 increment the
       pattern {5}, and after 0 to 3 idle cycles eight unchanged re-reads by
       core 6 of its own lines in slice 0 follow, whose pattern starts at
       another table way. With no gap and with a gap of one cycle the engine
       answers slice 0 in five cycles in a row and re-read answers arrive in
       four of them, so the queue holds 4 answers, as a probe build outside
       the bench showed. On the mutant the crossbar goes on granting slice 0,
       the queue reaches 5, the answers of the last three re-reads are lost,
       and queries to their lines are never answered. Mutant 8 stays
       unproven. The tracker has 17 entries, and an entry's line register is
       read only through its valid, pending and started bits, so the mutant is
       harmless if no slice ever sets those bits for entries 13 to 16. The
       proof is split in three parts, each run for one slice with the other
       slices' outputs free and every result that rests on data (tag, set and
       signature compares, hits, victims, vector changes, engine hazards) free.
       The first part is proven for each slice by k-induction at depth 8 in
       15 to 17 s: the slice's credit count, table request register, crossbar
       queue, credit register and credit return always add up to 4, the
       engine's slots with the tracked lookups in the access and lookup
       registers and the arriving update never exceed 8, each busy engine slot
       has exactly one operation in flight, the crossbar queue pointers stay
       one fill apart, the answer queue bound above holds, and every rst pulse
       lasts at least two cycles. The second part (every waiting entry is named
       in exactly one place between cycle 4 and the slice's response register)
       and the third (a claim sees at most 12 valid entries, and entries 13 to
       16 stay free) did not close with abc pdr or with k-induction at depths 2
       to 20, and ``make proofs`` reports both as failed after 600 s. When the
       tracker may take any free entry, the third part fails 14 cycles after
       power-up. In the draw after V13 the same mutant is number 8 and holds
       the line's clock gate open. Counting credits and engine room bounds
       what a claim can see. A slice's lookups from its cycle-4 register up to
       the crossbar's lookup register hold at most its 4 credits, and the
       engine's slots with the tracked lookups in the access, lookup and
       assembly registers never exceed 8. A claim needs a credit, so when a
       slice takes an entry at most 11 of its entries wait for the table's
       answer. A pending row write or a write-back in the same cycle stops the
       claim. Entry 13 is therefore taken only when, in the same cycle, two
       more entries have their answers on the way back (in the answer port
       register, the answer queue or the slice's response register), or one
       has and another read its row in the previous cycle. A probe build
       outside the bench, not kept, counted every tracker's valid entries in
       every bench run and in 42 runs of 60 random bursts into slice 1, which
       mixed engine updates of one pattern and of four patterns in one table
       set, unchanged re-reads of precise and broadcast lines, evicts and
       queries. No tracker held more than 13 entries, so no claim took entry
       13, and no bench part reaches the mutant.
     - Bench run set_conflict, part "row writes that alternate between two
       full sets", where every line of both sets is read back (catches mutant 4,
       also with the change in slice 0 alone), and part "a miss behind a
       lookup of another set", which requires the free way to be taken without
       a victim (catches mutant 91, and fails with
       tests/cases/bench/previous_lookup_any_set.patch). Bench run one_slice,
       long bursts, where a query follows the thirteenth miss of every sixteen
       three misses later to the line that it displaces (catches mutant 106,
       and fails with tests/cases/bench/entry_victim_unrecorded.patch).
       Mutants at sf_cluster: 27 of 30 and 16 of 20 caught before, 28 of 30
       and 18 of 20 after. The parts add 748 simulated cycles to the runs
       (606 to set_conflict, 142 to one_slice).
       Bench run table, part "engine answers of slice 0 back to back while
       direct answers arrive", which then queries every line of each burst and
       requires every answer within 200 cycles (catches mutant 2, and fails
       with tests/cases/bench/answer_ready_stuck.patch). It adds 266 simulated
       cycles to the run. Mutants at sf_cluster: 28 of 30 and 19 of 20 caught
       before it, 29 of 30 and 19 of 20 after.
   * - V12
     - After the RTL change of 3093ea8 the mutant draw at sf_cluster changed,
       and mutant 9 survived the top's bench: entry 1 of slice 0's hold queue
       compared its offset with the count's bit 1 inverted. At a count of 2 or
       3 a request held in that entry no longer matches a new request to its
       line. Once the line's tracker entry is released while the queue's head
       still waits for another line, the new request passes the held one. No
       run sent a request to a released line while a request to it was held
       behind one to another line.
     - serious
     - None in the RTL.
     - Bench run set_conflict, part "requests to a released line behind its
       held requests in every hold queue slot": 24 trials in slice 0, each
       holding one or two requests to a blocking line ahead of one to the
       line, and in a third group one more behind it, so that each group of 8
       puts the held request in all 8 slots. It fails with
       tests/cases/bench/hold_queue_count_bit_inverted.patch (12 responses out
       of order). The part rests on the present latencies: a release more than
       about 4 cycles earlier or later leaves it passing without reaching the
       case.
   * - V13
     - The interface said that every Update-DR of MBIST_CTRL sends a command.
       The TAP bridge raises no request while the previous command's handshake
       is open, so an Update-DR less than 6 tck cycles after the last one sent
       is dropped. A path without a shift reaches the next Update-DR in 4
       cycles, and a one-bit shift in 5 with a new word, which can be a start.
       The drop is clean. The earlier command acts with its own word, which the
       clk side takes within 3 clk cycles of the request, and the dropped one
       has no effect in the clk domain.
     - minor
     - None in the RTL. The interface states the spacing and the drop.
     - Bench run tap, part "MBIST_CTRL commands closer together than the
       handshake allows", which fails with
       tests/cases/bench/command_sent_in_open_handshake.patch (a start at
       spacing 5 runs).
   * - V14
     - In the mutant draw at sf_cluster that followed V13, mutant 0 survived
       the top's bench. In tracker entry 3 of slice 1, a release set the
       entry's way-valid bit instead of clearing it.
     - minor
     - None in the RTL or the bench, because the mutant changes no output.
       The way-valid bit is read only where the entry reserves its way in its
       set, and only together with the entry's valid bit. A release clears the
       valid bit at the same edge. The valid bit rises again only on a claim,
       which clears the way-valid bit at the same edge, so while the entry is
       valid both designs hold the same way-valid bit. They differ only while
       the valid bit is low, where nothing reads the way-valid bit. The
       sign-off's mutant check does not decide the mutant within its time and
       counts it as a survivor.
     - No test. The survivor is counted within the bars of the mutant check.
