.. ---------------------------------------------------------------------------
.. R32_release_1_5_first.rst   first release run of 1.5, one check failed
.. ---------------------------------------------------------------------------

==================================================
R32 First release run of 1.5: one own check failed
==================================================

R32 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 THREADS=8``
on a fresh clone of commit 63106ee with an empty build folder.  Both levels
signed off, but the own checks failed at one step, so 63106ee was not
released.  The steps ended as follows.

.. code-block:: text

   slice-gds      passed     143 s
   slice-views    passed      12 s
   top-gds        passed     117 s
   slice-signoff  passed    1480 s  SIGNOFF PASS
   top-signoff    passed    3008 s  SIGNOFF PASS
   checks         FAILED     129 s
   flat-timing    passed      77 s
   flat-reports   passed       0 s
   ir-total       passed      28 s
   total                    4994 s

.. code-block:: text

   SIGNOFF PASS acq_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS lindyhop_acq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The link reset check failed before simulating, because its file list had
no cell models for the reset synchronizer's bypass, which R31 had made of
kit cells.  The other ten checks passed.

.. code-block:: text

   rtl/reset_sync.sv:30: error: no module, interface, program or primitive is named INVx1_ASAP7_75t_R
   rtl/reset_sync.sv:35: error: no module, interface, program or primitive is named AO22x1_ASAP7_75t_R

The check's file list and its tests now read the kit's models, and the
check passed on R31's build (11 of 11 own checks).  The lock check was
not applicable in the clone, which had no locked files beside it, and
``signoff lock`` passed in the working copy at the same commit.  Both final
DEFs are byte for byte those of R31's build.  The release run R33 repeated
the whole run at the mended commit.
