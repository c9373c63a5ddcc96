=====================
Jacana-MAU Releases
=====================

Each release is one commit of this repository. Its databases, views and figures come from a ``make signoff`` of that commit, or of the earlier commit that its run record names, from an empty build folder. The commit is also tagged ``vX.Y`` where the tags are kept, but the hash is what identifies a release.

.. list-table::
   :header-rows: 1
   :widths: 8 10 28 27 27

   * - Release
     - Commit
     - Base, 1.08 GHz
     - Clock raise, 1.125 GHz
     - Metal stepping 1, 1.125 GHz
   * - 1.0
     - d915b98
     - Signed off (``SIGNOFF PASS`` in the record and release runs), from the build at d3e91f6. Hold at FF +3.7 ps.
     - Not signed off. Round 1 swapped no cell, so the revision equalled the base and sign-off's ``frozen`` check could not run. Record "Release 1.0".
     - none
   * - 1.1
     - 87bd139
     - Signed off, byte for byte the base of release 1.0. Hold at FF +3.7 ps. Record "Release 1.1".
     - Signed off, with round 2 (70 delay cells, hold at FF +15.0 ps). Record "Release 1.1".
     - none
   * - 1.2
     - dbab2f5
     - Signed off (``SIGNOFF PASS`` in ``make signoff`` and in the record and release runs), from one ``make signoff`` of dbab2f5 from an empty build folder. The delivered base is the routed base after its ECO stage; hold at FF +14.6 ps, and +14.61 ps in flat timing of two abutted stages. Records "Release 1.2" and "Release 1.2, clean build".
     - Signed off in the same build and runs, hold at FF +19.4 ps, setup +16.4 ps at 888.9 ps.
     - none
   * - 1.3
     - not released
     - In progress. Spare cells in the base (377 and 94 ties), and a hold pass in its ECO stage. The build of record "Release 1.3" (begun at 75cd08b, brought to f3d886a before any stage that reads a changed file) signs off the delivered base (``SIGNOFF PASS`` in ``make signoff`` and in the record and release runs; setup +47.1 ps, hold at FF +19.9 ps), but did not end clean: its ``targets-bad`` failed on an own bad-input script, which ba80264 fixes, and the machine was replaced before its last steps were read. A clean build of 0406d1c is to give the release.
     - Signed off on the same build (``SIGNOFF PASS`` in ``make signoff`` and in the record and release runs). Both rounds found nothing to change, so it is the delivered base in content; setup +11.2 ps at 888.9 ps, hold at FF +19.9 ps.
     - Signed off on the same build (``SIGNOFF PASS`` in ``make signoff`` and in the record run; the release run not seen to end): SMIN and SMAX through 103 spare cells, only wires and vias changed (13 of 20 mask layers), ``frozen`` with ``base_layers`` kept. Setup +3.3 ps, hold at FF +9.0 ps.
