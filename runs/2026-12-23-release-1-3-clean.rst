============================
Release 1.3, clean build
============================

The release build of release 1.3: one ``make signoff`` of commit 0406d1c in a new clone with an empty build folder, one job at a time, on a new machine of the same kind. It follows the build of record "Release 1.3", which did not end clean and whose build folder was lost with its machine. Commit 0406d1c holds that build's fix to the cell targets' bad-input script (ba80264); no other stage input changed since that build ran.

Build
=====

``make signoff`` began at 14:20 on 2026-12-23. It takes longer than a working session on this machine, so it is expected to go on from the last complete step in a later session.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Outcome
   * - synthesis to GDS of the three revisions, sign-off, own scripts
     - running
     - this record is written again as steps end
