The top's sign-off behind the partition's
=========================================

The top's levels check reads the partition's own sign-off run and passes only when that run passed on the same GDS
and RTL. In the working build of revision B1 the partition's GDS had been written again after its sign-off, with the
same layout, and the top's levels and LVS checks failed until the partition was signed off again. The release run
was not affected, because it signs off the levels in order from an empty build folder (design review, row M4).

Cause
-----

The GDS stream carries the time at which it was written, so two streams of one layout differ. A partition rebuilt
from the same inputs therefore gives a GDS that the partition's last sign-off did not judge. ``make signoff`` ran
the partition's sign-off and then the top's, but nothing tied the second to the files that the first had judged.

Fix
---

``make signoff-partition`` builds the partition and its views, takes a digest of everything that its sign-off
judges and the top reads of it (the GDS, DEF, final and synthesized netlists, run-time LEF, the three timing views,
the configuration and its limits, the constraints, the RTL and bench of its design description, the vectors and the
sign-off flags), and runs the sign-off only when no passing run left that digest in ``build/signoff``. After SIGNOFF
PASS it stores the digest, and it fails if the files changed during the run. ``make signoff-lauderet`` and
``make signoff-lauderet-b1`` call it before their own run and then ``make check-partition-signed``, which fails
unless the stored digest equals that of the files on disk. ``make signoff`` runs them in that order.

Runs
----

In a clone of commit fa6faa3 whose build folder held release 2.1's partition build (four threads for sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make signoff-partition SIGNOFF_JOBS=4``
     - ``SIGNOFF PASS match_partition: 29 passed``, then ``signoff: match_partition signed off, digest bb94cdb9bcb6`` (about 15 minutes)
   * - ``make check-partition-signed``
     - ``signoff: the top reads the partition files that passed sign-off (digest bb94cdb9bcb6)``
   * - ``make check-partition-signed-bad``
     - ``check-partition-signed-bad: the hold failed on the changed GDS, as it must`` (one byte added to a copy)
   * - ``make signoff-partition`` again
     - ``signoff: match_partition passed on these files already (digest bb94cdb9bcb6)``, no run
   * - ``make final LEVEL=match_partition`` after removing its stamp, then ``make check-partition-signed``
     - the new GDS differs from the signed-off one from byte 18 (the stream's time), and the hold fails with ``signoff: the partition's files changed since its sign-off (digest bc60832b39f4)``

The last row is the case of row M4: a top's sign-off started then would first sign off the partition again.
No top was signed off in these runs.
