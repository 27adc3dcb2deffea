=========================================================================
release-6: make signoff of release-5's flow on a new machine
=========================================================================

``make signoff`` was started in a new clone of commit 2af9c8b,
with an empty build folder of its own and the locked limits beside the
clone, so that sign-off's lock item is judged. Commit 2af9c8b differs from
release-5's commit e84809e only in the README, the run records and the
integration notes, so the run builds release-5's design with release-5's
flow and checks. Release-5 lost its build folder with its machine during
the top's sign-off; this run is to give the top's sign-off, flat timing,
combined drop and clock report on outputs of the present flow files.

Steps
=====

``build/signoff/summary.txt`` when this record was written:

::

    xprop                  pass     59 s

The lane's flow was running. The lane's synthesis took 110 s, against
62 s on release-5's machine and 35 s on release-4's.

Not judged
==========

Everything but the four-state simulation: the run had not ended when
this record was written.
