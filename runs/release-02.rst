.. ============================================================================
.. release-02.rst : release 1.1 of both levels and the hand-off
.. ============================================================================

==========================
Release 02: Release 1.1
==========================

1 Runs
======

Release 1.1 is commit 0561862. It adds the counter clear to Release 1.0 by
an ECO on the routed tile (record ECO 01). The runs were made in a clean
clone with the project's shared folder beside it, on 14 threads, in the
following order:

1. ``make signoff THREADS=14`` at 5945c49 (runs tile-19-eco and top-11-eco)
   built both Release 1.0 levels from an empty build folder, found their DEF
   files equal to those that the Release 1.0 sign-off read, ran the ECO,
   signed off the ECO'd tile and the top with it with ``--record``, and ran
   the project's checks, in 62 minutes. The figures went into
   ``runs/signoff.csv`` at 0561862.
2. ``make release THREADS=14`` at 0561862 (runs tile-20-release and
   top-12-release) found every stage up to date, since only the record had
   changed, and signed both levels off under the release bars in 49
   minutes.
3. ``make handoff THREADS=4`` and ``make handoff-fault`` at 0561862 built
   and read back the hand-off from the ECO's build folder.

2 Verdicts
==========

The verdict lines of the release run were::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sgx_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sgx_top_eco: 32 passed; not applicable: antenna, faults
    worst drop 1.100% against 1.6%: PASS
    make signoff --release: PASS

The project's checks in the same run all passed: the start check against
the Release 1.0 DEF hashes, flat timing in both modes at SS and FF, the
level figures, the floorplan check, the scan shift through all 8 + 72
chains, the four-state reset check of both levels, the IR alignment at five
bump maps and the bench with its bound checkers. The hand-off gave::

    HANDOFF ASSEMBLY PASS
    HANDOFF CHECK PASS sgx_tile
    HANDOFF CHECK PASS sgx_top
    HANDOFF READBACK PASS sgx_tile
    HANDOFF READBACK PASS sgx_top
    HANDOFF PASS build/handoff

The manifest names commit 0561862 and the ECO's build folder as the source
of every view. ``make handoff-fault`` showed the read-back failing without
the tile's LEF (``HANDOFF READBACK FAIL sgx_tile: missing view``).

3 Figures
=========

The release's figures equal those of runs tile-19-eco and top-11-eco, which
the release's record check compared. Record ECO 01 gives them against
Release 1.0, and the README's targets table lists them.

4 Open and Not Checked
======================

Nothing stands open in ``signoff/pending``. The runs of the counter clear
are extra benches, which do not count at a release, and its checkers run in
the simulator only (record ECO 01, Section 6). The drc check ran on 36 of 117
windows in the tile and 303 of 1,512 at the top, and ASAP7 has no LVS deck.
The known limits of the README apply.
