r33: make signoff on a clean clone of the release commit
========================================================

A fresh clone of the repository at commit 4071099, with an empty build folder
and an empty HOME (``env -i`` with PATH, PDK_ROOT and FLOW_HOME only), ran
``make signoff THREADS=8``. It rebuilt the base revision from the ``base`` tag,
the final revision's layout to GDS, both revisions' hand-off views, ran the
sign-off command on the final revision and then the project's own checks.
Every step passed, and the commit was tagged ``v1.0``.

==========================  ============================================
item                        result
==========================  ============================================
base revision's final DEF   88715d0d, the same as r25, r28 and r29
final revision's final DEF  fc29f556, the same as r30 d and r32
sign-off command            ``SIGNOFF PASS``, 30 checks passed (frozen
                            among them); lock, rebuilt, levels and
                            faults not applicable; record within 2% of
                            r32
floorplan and scan          pass, macros as in the base revision
scan shift, reset           pass
clock skew, memory inputs   pass at all three corners
idle power                  pass, 8.91%
make signoff                exit 0, 10 steps passed, 3,179 s
==========================  ============================================

The lock check is not applicable in a clone outside the project's usual
place, where the locked copy it compares with is absent. ``--release`` was
run on the same commit's configuration in the project (r32) and passed.

The ``v1.0`` tag was moved to the commit of r34, because this commit never
landed: CI clones main without tags and failed on it.
