=================================================
Run make 01: ``make signoff`` from a clean clone
=================================================

``make signoff`` was started on a clean clone of commit a88b208 with an
empty build folder, at the lowest priority beside the release run of
kdet_top, the sign-off of kdet_top_eco and the own checks (own 04). It did
not finish, and it found a fault of the ``signoff`` target.

What it did
===========

* The partition went from synthesis through global routing in 1 hour 22
  minutes (of them synthesis 5 minutes, global placement 16, the tree 16
  and global routing 36). Every figure of the
  placement, tree and global-routing reports equals kdet_part 10's (48, 53
  and 62 figures compared, run times and memory left out), so the clean
  checkout repeats the signed-off partition through global routing.
* Its detailed routing was stopped 21 minutes in by the kernel's
  out-of-memory killer, at 20 GB, beside two sign-off runs in their fault
  checks (47 GB in all on this machine).
* ``make signoff`` then went on, as written, to ``make -j2 -k signoff-part
  signoff-top``. Both halves found the partition unbuilt, and both started
  its detailed routing in the same folder at once. The run was stopped.

Fixes
=====

* The ``signoff`` target runs the two levels' sign-off side by side only
  once ``part-views`` has passed; without the partition neither level can
  be signed off, and the own checks still run (commit 5aa7645).
* A level's final stage merges its GDS only when the GDS is missing or
  older than the final DEF (commit a88b208): ORFS's ``finish`` merges it
  again on every call, since it waits on a phony check, which had given the
  signed-off partition's GDS new bytes under the top (the ``levels``
  failure of kdet_top 15's first whole sign-off).
* The thread counts of the two runs that did not use eight are pinned: the
  top's final stage at 10 and the partition's ECO at 6 (commit b19daff).

Not done
========

One ``make signoff`` in one piece from a clean checkout has not been run.
By the stage times of kdet_part 10 and kdet_top 15, on an otherwise idle
machine it takes about 2 hours for the partition, 2 hours 45 minutes for the
top from synthesis to GDS with the closure, then 1 hour 40 minutes for the
top's sign-off, about 6.5 hours in all; the partition's detailed routing
needs 27 GB.
