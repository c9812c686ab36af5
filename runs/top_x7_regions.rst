Trial X7: regional placement of the top's units
================================================

The top's units are placed by the timing-driven global placer alone. This
trial put the request port and the test logic into regions of their own and
compared the placement with the flow's, at global placement, on the same
database. It was not adopted: the placer's region mode diverged in every
attempt, and the resizer crashed on the database it left.

Where the units sit in run T10
------------------------------

Read from T10's placed database (the top's stages up to the ECO are those of
run T9). x is the tenth to ninetieth percentile of the unit's cell locations;
the spine runs from y 130.1 to 210.1 um, and the eight table macros stand from
x 96 to 305 um, y 149 to 191 um.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - x (um)
     - median x, y (um)
   * - u_req_port
     - 861
     - 6 to 218
     - 82, 195
   * - u_bist_ctrl
     - 1,025
     - 78 to 113
     - 86, 187
   * - u_tap, u_tap_bridge
     - 541, 192
     - 68 to 90
     - 77, 178
   * - u_table/u_update (engine)
     - 7,579
     - 140 to 275
     - 222, 189
   * - u_table/u_update/u_free
     - 4,819
     - 75 to 150
     - 112, 142
   * - u_table/u_way0 to u_way3
     - 895 to 902 each
     - 87 to 293
     - beside their macros
   * - u_table/u_xbar queues 0 to 3
     - 1,408 to 1,417 each
     - at their slice's port edge
     - 155, 204 / 337, 201 / 233, 135 / 308, 136

The update engine and the free list already sit along the table ways they
serve; their strongest links (counted as nets between units) are to the ways
(212 to 265 nets each), the assembly (309) and the top-level repair buffers.
The request port and the response register sit at the west end beside their
ports. The TAP, its bridge and the BIST controller sit at the west end too,
120 um from the test ports in the south channel (x 196 to 205 um). The BIST
controller has more nets to the west slices 0 and 2 (32 and 28) than to slices
1 and 3 (18 each), and to ways 0 and 1 (19 and 12) than to ways 2 and 3 (3 and
2), against a few nets to the test ports. The east end beyond x 310 um holds
only the answer unit and crossbar queues 1 and 3.

Attempts
--------

Regions were made as OpenDB regions with one group each
(``runs/trials/x7_place_regions.tcl``; the placer ignores a region whose
instances are added without a group), called from the placement stage before
global placement (``runs/trials/x7_place.patch``). The stage ran on T9's scan
database with its own script and settings, at 3 threads. The trial's baseline,
the unchanged stage at 3 threads, wrote a placed database identical to T10's
(same MD5).

.. list-table::
   :header-rows: 1

   * - attempt
     - regions
     - global placement
     - after it
   * - baseline
     - none
     - converged at iteration 418, overflow 0.099, HPWL 294,656 um; WNS -26.1 ps, TNS -1.37 ns
     - placed, WNS 0.0 ps after repair (T10's database)
   * - 1
     - west (request port, response register, reset synchronizer; x 0 to 96 um),
       engine (update engine and free list; x 90 to 310 um), test (TAP, bridge,
       BIST controller; x 170 to 250 um, y 130.1 to 149 um)
     - ``[ERROR GPL-0307] RePlAce divergence detected`` near iteration 360
     - stopped
   * - 2
     - west and test
     - ``[WARNING GPL-0324] Divergence detected``, reverted to iteration 352
       at overflow 0.180; WNS -65.5 ps, TNS -15.6 ns
     - repair_design crashed, signal 11 in ``odb::dbITerm::getInst`` under
       ``rsz::RepairDesign::repairDriver``
   * - 3
     - west and test, buffers left out of the groups
     - reverted to iteration 352 at overflow 0.174, HPWL 349,726 um (+18.7%);
       WNS -85.2 ps, TNS -25.7 ns
     - the same crash

Attempt 3 was run again up to global placement only (``X7_STOP``), beside the
baseline, for the pictures and the congestion figures below.

What the regions did
--------------------

A region acts as a fence in this placer: the west box kept only its own 813
instances, and the cells that the placer had put at the west end (free list,
test logic) moved out, so the east end filled with top-level logic. The
top-level part diverged once the small test region had converged, and the
reverted placement is not spread to the target overflow.

.. list-table::
   :header-rows: 1

   * - RUDY, spine outside the macros
     - baseline
     - regions (attempt 3)
   * - mean, whole spine
     - 23.0%
     - 23.7%
   * - 95th percentile, whole spine
     - 46.3%
     - 46.9%
   * - maximum
     - 100.5%
     - 113.1%
   * - mean, west / middle / east third
     - 19.4% / 30.7% / 19.9%
     - 17.5% / 31.1% / 23.2%
   * - grid cells over 60%, middle third
     - 2.9%
     - 3.2%

The middle third, where the table's wires cross, is not relieved; the regions
only move logic from the west third to the east third, at 18.7% more
wirelength and a much worse slack.

Global placement, baseline (top) and attempt 3 (bottom), spine only:

.. image:: top_x7_placed_before.png

.. image:: top_x7_placed_after.png

RUDY congestion maps, the same two:

.. image:: top_x7_rudy_before.png

.. image:: top_x7_rudy_after.png

The pictures and figures come from ``runs/trials/x7_pictures.tcl`` and
``runs/trials/x7_rudy_figures.py``. No attempt reached the clock tree, so there
is no routed picture or global-routing congestion of a regional top.

Outcome
-------

Not adopted. The flow keeps the placer's own placement, whose units already sit
beside the table ways and ports they use and which meets timing at sign-off
(T10). Moving the test logic beside the test ports would need a placement mode
that neither fences the rest of the logic out nor diverges; a soft guide region
is not offered by this placer's region mode.
