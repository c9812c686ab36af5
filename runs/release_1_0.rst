Release 1.0
===========

Release 1.0 is the design, constraints and flow of commit aab81bc: slice run
R10 and top run T10 (``runs/slice_r10.rst``, ``runs/top_t10.rst``). The
commits after it change only records and documents.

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

What the release leaves open is listed in the README: three surviving mutants
within the bars, the top's placement without regions, and a make from an empty
build folder that was not run for this commit.
