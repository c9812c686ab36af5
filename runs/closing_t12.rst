Closing run: slice R12 and top T12 from an empty build folder
===============================================================

Runs R12 (slice) and T12 (top) are one ``make signoff`` at commit bc5d581, run
in a clean checkout whose build folder was empty, with no ``-o`` and the
default thread counts (8 for the flow and the top's sign-off, 4 for the slice's
sign-off beside the top's build)::

    make signoff HANDOFF_RUNS="sf_slice=R12 sf_cluster=T12"

Commit bc5d581 changes only the ECO stage's code against c54cad3 (runs R11 and
T11). The clock-slew and port-skew steps share one procedure for the top net of
a register's tree and one for the buffer net that the register joins. The cone
check lost its unused branch, and the port step keeps each register's chain
from its first walk and lost an off switch that nothing set. Only tap and delay
edits now mark a register as moved, one walk of the registers reads both the
failing start points and the clock pins' slews, each tree's buffers are walked
once, and the repeater step collects the macro outlines once. None of this was
meant to change an edit. Before the make, the new code was run on R11's and
T11's filled databases (the ECO's first pass, stopped once it had written its
edits), and its swap, hold-buffer and clock-edit lists were those of R11 and
T11 at both levels, line for line. Only the wording of some log lines changed.

Timeline
--------

From the make's log (``flow: ... done in`` lines) and its files' times, in UTC
on 25 December 2026:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - longest stages (s)
   * - slice, synthesis to fill
     - 08:42:08
     - 10:27:38
     - route 3,787, global route 1,639, clock tree 678
   * - slice, ECO (both passes), final views, GDS, abstracts
     - 10:27:38
     - 11:15:28
     - ECO 2,556, second pass 189
   * - slice sign-off (4 threads), beside the top's build
     - 11:15
     - 11:32:43
     -
   * - top, synthesis to GDS
     - 11:15
     - 12:50:25
     - route 1,578, global route 1,408, ECO 1,335, clock tree 690
   * - top sign-off (8 threads), beside the floorplan and test checks
     - 12:50
     - 13:24:15
     -
   * - flat timing, hand-off
     - 13:24:15
     - 13:39:15
     -

The make ended ``signoff: every level built, signed off and checked`` (exit status 0) after 4 hours 57 minutes 7 seconds. A
local CI run, the message model runs, the proofs and the bench work shared the
machine during the slice's stages, and the release runs below ran beside the
make.

The same edits and databases as R11 and T11
-------------------------------------------

Every stage was built again from the RTL. Compared with R11's and T11's build
folder::

    sf_slice   synth.v, placed.odb, stitched.odb, cts.odb        same
    sf_slice   filled.odb (as DEF)                               same
    sf_slice   ECO swap, hold-buffer and clock-edit lists,
               both passes                                       same
    sf_slice   final.v, final.def, LEF, Liberty SS, TT, FF,
               chain description                                 same
    sf_slice   final.spef                                        same but the *DATE line
    sf_cluster synth.v, placed.odb, stitched.odb                 same
    sf_cluster filled.odb (as DEF)                               same
    sf_cluster ECO swap, hold-buffer and clock-edit lists,
               both passes                                       same
    sf_cluster final.v, final.def, chain description             same
    sf_cluster final.spef                                        same but the *DATE line
    both       final.gds                                         same but the dates of the
                                                                 BGNLIB and BGNSTR records

The databases from the clock tree on (the top's) or from global routing on (the
slice's) differ as files, as the slice's did between R10 and R11, while the DEF
written from the filled ones is the same. So R12 and T12 are R11 and T11 (and R10 and T10)
rebuilt, and the figures of those records stand.

Sign-off inside the make
------------------------

``signoff run signoff/sf_slice.toml -j 4 --record`` and ``signoff run
signoff/sf_cluster.toml -j 8 --record``::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every item of both reports reads as in R11's and T11's but for the build folder
named in the items that point to their files (coverage, mutants, DRC markers),
for example::

    pass slack:setup/func/SS 0.005792 ns (at least 0), u_table/u_way3/u_vector/u_sram.g_256x64.u_macro/rd_out[55] to u_table/u_assemble/_4050_/D
    pass slack:hold/func/FF 0.003841 ns (at least 0), u_table/u_xbar/g_queue[0].u_queue/_2531_/QN to u_table/u_xbar/_4904_/SI
    pass clocks:port_skew/func/SS/clk 0.054308 ns (at most 0.05555), u_req_port/_1365_/CLK at 0.4145, mean 0.4689; 0 of 211 port registers over
    pass mutants:all 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)

The slice's release bars ran beside the top's build, on R12's databases
(11:16 to 11:39)::

    signoff run signoff/sf_slice.toml -j 3 --release --out build/release/sf_slice
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bench change after the make
---------------------------

Commit 6ed0139 adds a part to bench run table that catches the top's mutant 2
(design review V11). The bench is read by the sign-off and by no stage of the
build, so the top's release bars were run at 6ed0139, in a second clean
checkout whose build folder points to this make's, on T12's databases::

    signoff run signoff/sf_cluster.toml -j 4 --release --out build/release-6ed0139/sf_cluster   (12:51 to 13:52)
    SIGNOFF PASS sf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass mutants:all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)

Every other item reads as in the make's own sign-off of T12. The survivors
are 8 (all) and 98 (control); mutant 2 is caught by run table.

Checks on the final databases
-----------------------------

From the make's log and the test record it wrote (``runs/test_final.rst``)::

    check_floorplan: sf_slice PASS
    check_floorplan: sf_cluster PASS
    flat: PASS, every mode at SS and FF (func, shift, capture, mbist and tap; both levels' final netlists, one stitched SPEF)
    Scan shift, sf_slice             PASS 4 chains
    Scan shift, sf_cluster           PASS 16 chains
    Memory BIST, sf_cluster netlist  PASS 9 runs on the netlist, 130 faults each found in its own macro's log or missed as expected
    Memory BIST, RTL                 PASS 9 runs on the RTL, 130 faults each found in its own macro's log or missed as expected
    Four-state reset, netlists       PASS no control output unknown after reset
    Checks on their bad inputs       PASS every check failed on its bad input

The SLVT shares (slice 7,680 of 32,499 cells, 23.6%; top 9,633 of 48,443,
19.9%) read as in T11's. The hand-off views went to ``build/handoff``, and the
integration notes in ``doc/handoff`` are this make's, naming run T12.
