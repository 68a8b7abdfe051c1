r34: landing without tags, and make signoff on a clean clone of the release
==========================================================================

The landing run of c91a747 failed before its first step with "tag base
missing". CI clones main alone, without tags, and .ci/run required the
``base`` tag, because the final revision's floorplan rebuilt the base revision
from it to copy its pins. Nothing of that submission landed.

The final floorplan and the floorplan check now read the base interface,
flow/base_interface.def, which scripts/base_interface.py generates from the
base's routed DEF (88715d0d): header, die area, the ten macros and the 173
signal pins. The landing checks then need neither tags nor history. The base
is named by its commit (bfbfe06) in the Makefile, and ``make signoff``
rebuilds it from that commit, checks that the committed interface is what the
rebuilt layout gives, and sees the check fail on a copy with one pin moved.
Where the ``base`` tag exists it must name the same commit.

Two other changes went into the same commit. The testbench's repeated
sequences became tasks (cdf3f99), with the same stimulus and checks. A views
check now reads each corner's timing model and requires every output's fastest
clock-to-output to fall from ss to tt to ff, because with several corners
loaded in one session a fast model can take the slow corner's delays. The
views were already written a corner a session, and the check fails when the
slow model stands in for the fast one.

Landing checks on a shallow clone
---------------------------------

``git clone --depth 1 --no-tags`` of ac062f8, run as CI runs it (``env -i``
with PATH, an empty HOME, CI=true): 9 passed, 0 failed. The placed DEF
(6_dplace) was 8af20bf8, the same as the working build's from the base's DEF.

make signoff
------------

A clone of 26760ab without tags, with an empty build folder and HOME, ran
``make signoff THREADS=8``. It took the base from its commit, and every step
passed.

==========================  ============================================
item                        result
==========================  ============================================
base revision's final DEF   88715d0d, the same as r25, r28, r29 and r33
base interface              the committed file is what it gives; the
                            damaged copy fails
final revision's final DEF  fc29f556, the same as r30 d, r32 and r33
views check                 both revisions pass; slowest output at ss
                            bay_data[16], 4.700 / 2.501 / 1.628 ns
                            (final), bay_data[10], 4.854 / 2.612 /
                            1.709 ns (base); the damaged set fails
sign-off command            ``SIGNOFF PASS``, 30 checks passed (frozen
                            among them); lock, rebuilt, levels and
                            faults not applicable
setup, hold                 +1.018 ns, +0.100 ns
mutants, coverage           93.3% and 95% (survivors 10, 29, 94),
                            99.7% of lines, 99.6% of branches
power                       145.38 mW
floorplan and scan          pass, 31.24% placed, band 42.61%, macros
                            as in the base revision
scan shift, reset           pass, 8 chains, 5,269 flops
clock skew, memory inputs   pass; worst memory input 0.112 / 0.067 /
                            0.049 ns at ss / tt / ff
idle power                  pass, 8.91%
make signoff                exit 0, 12 steps passed, 2,994 s
==========================  ============================================

The lock check is not applicable in a clone outside the project's usual
place, where the locked copy it compares with is absent. The commit was
tagged ``v1.0`` after this run, in place of 4071099 (r33), which never landed.
The commit message of 26760ab quotes an older layout's views from the working
build folder (apb_prdata[4]); the figures above are the release's.
