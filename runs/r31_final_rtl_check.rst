r31: the final revision's first whole sign-off, stopped at the rtl check
=======================================================================

The whole sign-off of the r30 layout (final DEF 9e52f776, commit ccff4de and
the RTL of 9adcdfe) passed every check that had finished, the frozen check
among them, but failed ``rtl``, the register-by-register comparison of the
routed netlist with the RTL from matching start states::

  FAIL  rtl          5 of 6 items passed, 1028 s
          fail registers: 70 of 5273 registers' next states differ from the RTL:
            u_chroma.g_group[0].blend_offset[10], ... and 65 more
          note: 2 registers of the final netlist have no partner:
            u_chroma.site_clipped[0][8], u_chroma.site_clipped[1][8]

The run was stopped during DRC, once the failure was known.

Cause. The differing registers were ``blend_offset[15:4]``, ``started`` and
``update`` of both colour groups: exactly those that read the site's clip flag
from ``site_clipped``, while ``blend_offset[3:0]`` does not depend on it. On the
RTL side, the stage-one registers of the rebuild divider (``clipped[1]``,
``divisor[1]``, ``rest1``, ``quotient1``) had no partner in the netlist. The
new pipelines were declared as unpacked arrays (``logic [8:1]
site_clipped [2]``, ``logic clipped [1:6]`` and the like), which the sign-off
command's RTL reader turned into memories: an elaboration of the RTL with
Yosys's read_slang, run here, shows no ``site_clipped`` or ``u_rebuild.clipped``
register at all. The comparison then had no register to pair the netlist's
clip flags with, and left them free. Our own equivalence proof, which leaves
registers free, passed on the same netlist, and so did the testbench on the
RTL and on the gate-level netlist; the design's function was not in question.

Fix. The clip flag and sum pipelines of the chroma unit and the rebuild
divider's stage registers are packed arrays, indexed as before. read_slang
then names ``site_clipped`` and ``u_rebuild.clipped`` as registers, and the
twelve bench runs pass unchanged. The next whole sign-off is r32.

Not run: DRC, and the record of this run's figures.
