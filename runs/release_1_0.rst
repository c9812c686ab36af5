Release 1.0
===========

Release 1.0 is the design, constraints and flow of commit aab81bc: slice run
R10 and top run T10 (``runs/slice_r10.rst``, ``runs/top_t10.rst``), rebuilt
from an empty build folder at c54cad3 as R11 and T11 (below). The commits after
aab81bc change no input of the build or of sign-off but the order of the
make's last checks (c54cad3).

It was built by one ``make signoff`` at aab81bc in a clean checkout, whose build
folder was a copy of the earlier closing runs' (see the README), and both level
sign-offs inside that make passed:

::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars were then run on the same databases, from the same checkout:

::

    signoff run signoff/sf_slice.toml -j 4 --release --out build/release/sf_slice
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sf_cluster.toml -j 4 --release --out build/release/sf_cluster
    SIGNOFF PASS sf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing, the floorplan checks, the test checks on the final netlists
(``runs/test_final.rst``) and the hand-off views (``make handoff`` inside the
same make, notes in ``doc/handoff``) come from the same databases.

Rebuilt from an empty build folder
----------------------------------

Commit c54cad3 keeps the design, constraints and flow of aab81bc and only runs
the make's last checks side by side. One ``make signoff`` at c54cad3 in a clean
checkout with an empty build folder (runs R11 and T11, ``runs/closing_t11.rst``)
built every stage from the RTL and wrote the same netlists and DEF as R10 and
T10 at both levels, and the same SPEF but for its date line. Both sign-offs inside it passed with the same items, and
the release bars were run again on its databases, three threads each:

::

    signoff run signoff/sf_slice.toml -j 3 --release --out build/release/sf_slice
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sf_cluster.toml -j 3 --release --out build/release/sf_cluster
    SIGNOFF PASS sf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Rebuilt with the reworked ECO code
----------------------------------

Commit bc5d581 reworks the ECO stage's code (shared procedures of the
clock-slew and port-skew steps, no dead branch or off switch, one walk of the
registers) and changes no other input of the build. One ``make signoff`` at
bc5d581 in a clean checkout with an empty build folder (runs R12 and T12,
``runs/closing_t12.rst``) made the same ECO edits as R11 and T11 and wrote the
same netlists, DEF, LEF and Liberty at both levels, and the same SPEF but for
its date line. Both sign-offs inside it passed with the same items. The slice's
release bars were run on its databases at bc5d581, and the top's at 6ed0139,
whose bench run table has a new part that catches mutant 2 (design review V11):

::

    signoff run signoff/sf_slice.toml -j 3 --release --out build/release/sf_slice
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sf_cluster.toml -j 4 --release --out build/release-6ed0139/sf_cluster
    SIGNOFF PASS sf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is therefore the design and constraints of aab81bc, built by the
flow of bc5d581 and judged with the bench of 6ed0139. What it leaves open is
listed in the README: two surviving mutants within the bars (8, whose tracker
bound is not proven, and 98 in control), the top's regional placement tried and
not adopted (trial X7) and the 1.2 ps port-skew margin.
