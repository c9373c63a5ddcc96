=====================
Jacana-MAU Releases
=====================

Each release is one commit of this repository. Its databases, views and figures come from a ``make signoff`` of that commit, or of the earlier commit that its run record names, from an empty build folder. The commit is also tagged ``vX.Y`` where the tags are kept, but the hash is what identifies a release.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Release
     - Commit
     - Base, 1.08 GHz
     - Clock raise, 1.125 GHz
   * - 1.0
     - d915b98
     - Signed off (``SIGNOFF PASS`` in the record and release runs), from the build at d3e91f6. Hold at FF +3.7 ps.
     - Not signed off. Round 1 swapped no cell, so the revision equalled the base and sign-off's ``frozen`` check could not run. Record "Release 1.0".
   * - 1.1
     - 87bd139
     - Signed off, byte for byte the base of release 1.0. Hold at FF +3.7 ps. Record "Release 1.1".
     - Signed off, with round 2 (70 delay cells, hold at FF +15.0 ps). Record "Release 1.1".
   * - 1.2
     - dbab2f5
     - Signed off (``SIGNOFF PASS`` in ``make signoff`` and in the record and release runs), from one ``make signoff`` of dbab2f5 from an empty build folder. The delivered base is the routed base after its ECO stage; hold at FF +14.6 ps, and +14.61 ps in flat timing of two abutted stages. Records "Release 1.2" and "Release 1.2, clean build".
     - Signed off in the same build and runs, hold at FF +19.4 ps, setup +16.4 ps at 888.9 ps.
   * - 1.3
     - not released
     - In progress. Spare cells in the base, and a hold pass in its ECO stage. The first build from an empty folder (at 59847ba, resumed at 4661e7e) signs off the delivered base (``SIGNOFF PASS``, 28 checks, hold at FF +19.9 ps, setup +47.1 ps). Record "Release 1.3, first build".
     - The clock raise of that build is the delivered base unchanged (both rounds found nothing to do at 888.9 ps); its ``frozen`` check passes, and its whole sign-off has not run yet. Metal stepping 1 was being built when the record was written.
