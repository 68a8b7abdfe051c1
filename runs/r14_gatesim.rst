r14: gate-level simulation of the routed netlist
================================================

In r13 every testbench run failed on the routed netlist, from every start
state, with "NBA region did not converge", while the synthesized netlist
passed. Power and IR drop replay the workload on the same netlist and stopped
there too.

Cause. The routed netlist drives ``scan_out`` through the and gates opened by
``test_mode`` (added in r09). The testbench drives ``test_mode`` from a class
through its interface, and the simulator raises an interface member's trigger
on every write without comparing values. The logic that reads ``test_mode``
and writes ``scan_out``, another member of the same interface, then triggers
itself again in every pass. A 40-line case with one flip-flop and one and gate
fails the same way, and tying the eight ``test_mode`` to ``scan_out`` paths to
their function-mode value made all 48 routed runs pass, so the clock tree,
hold buffers and clock gates were cleared. The synthesized netlist has
``scan_out`` tied to 0, hence no such path.

Fix. The testbench connects ``scan_out`` to a wire of its own and copies it
into the interface. The layout is unchanged.

The sign-off command's ``gatesim,power,ir,rtl`` checks on the r12 layout
(RTL with NEIGHBORS defaulting to 12)::

  PASS  rtl          7 of 7 items passed
          note: not a full proof: 204 of 13961 compare points rest on 20000 random cycles
  gatesim  24 of 25 items passed (the open-item row was the only miss)
  power    4 of 5 items passed (the same)
  ir       2 of 3 items passed (the same)
  figures: power_mw=138.2

==============================  ==========  ==========================
figure                          r13         r14
==============================  ==========  ==========================
gatesim runs, final netlist     0 of 12     12 of 12
power, active window            not run     138.2 mW (95.8 mW macros)
static IR drop                  not run     0.387% (6.97 mV)
rtl                             failed      passed
==============================  ==========  ==========================

The 204 points that rest on random cycles are the binning unit's noise-test
products, the same ones that the equivalence proof of the placed netlist
leaves undecided.
