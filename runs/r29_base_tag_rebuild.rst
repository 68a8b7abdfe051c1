r29: make signoff on a clean clone of the base tag
==================================================

A fresh clone of the repository, checked out at the ``base`` tag (bfbfe06),
with an empty build folder and an empty HOME (``env -i`` with PATH, PDK_ROOT
and FLOW_HOME only), ran ``make signoff THREADS=8``. It rebuilt the kit views,
synthesis and the layout to GDS, wrote the hand-off views, ran the sign-off
command and then the project's own checks.

==========================  ============================================
item                        result
==========================  ============================================
final DEF                   88715d0d, the same as r25 and r28
sign-off command            ``SIGNOFF PASS``, 29 checks passed; lock,
                            frozen, rebuilt, levels and faults not
                            applicable; record within 2% of r28
floorplan and scan          pass
scan shift, reset           pass
clock skew, memory inputs   pass at all three corners
idle power                  pass, 9.49% (rerun alone, see below)
time                        2,666 s up to the idle power step, then
                            879 s for that step
==========================  ============================================

The lock check is not applicable in a clone outside the project's usual
place, where the locked copy it compares with is absent.

The idle power step of the first pass was stopped by a kill command meant
for another run on the machine (``make`` reported it as Terminated after the
workload simulation had started), so ``make signoff`` ended with exit 2 and
``failed: idle_power``. The step was run again alone in the same clone, with
the same empty HOME, and passed::

  active rows (A)                  44.930
  idle (I)                          2.949
  I / F 9.49 %, at most 15.00 %
  IDLE POWER PASS

These are r27's figures, as they should be for the same layout and activity.
No other step was rerun.
