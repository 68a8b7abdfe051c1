r22: testbench cases for the surviving mutants
==============================================

The mutants check of r21 passed with 26 of 30 mutants caught over all modules
and 17 of 20 in control logic, and left seven survivors of the default draw.
Each survivor was followed through the RTL against the interface
specification to find a legal stimulus that makes it differ at the ports. Two
have one, and the ``pix_reset`` and ``apb_reset`` runs now fail on them. The
other five cannot be seen at the ports. The RTL, the macro model and the draw
are unchanged, and every mutant keeps its r21 number.

=======  ===============================================  ====================
mutant   change                                           outcome
=======  ===============================================  ====================
7        ``u_input.start2`` never reset                   caught by pix_reset
103      ``u_apb_rst.stage2`` never reset                 caught by apb_reset
110      ``u_input.frame2`` never reset                   not visible
8        ``u_raw.mem_wr_en[0]`` term stuck at 1           not visible
27       ``u_raw.rd_valid_pipe[1]`` stuck at 1            not visible
94       ``u_frame.raw_wr_valid`` row parity stuck at 1   not visible in
                                                          simulation
17       ``u_gate_back`` test enable stuck at 1           power only
=======  ===============================================  ====================

Caught
------

Without its reset, ``start2`` loads ``start1``, which is cleared by the same
reset. In function mode the synchronizer keeps the pixel domain in reset for
two rising edges after the pin rises, so the mutant is cleared at the first
of them. In test mode the pin drives the domain's reset directly, and a pulse
that sees no rising edge leaves ``start2`` set. If the pulse comes after a
frame start has reached the second stage, the stale ``start2`` beside a
cleared ``start_ok2`` reports FRAME_DROPPED in the first cycle after the
reset. The test-mode part of ``pix_reset`` now holds ``pix_clk`` low two
cycles into a frame, pulses ``pix_rst_n`` for 100 ns, restarts the clock and
expects FLAGS to stay 0::

  ERROR at 189723.7 ns (pixel cycle 15639): FLAGS 0x200 after resets at a frame start, expected 0x000

Without its reset, ``stage2`` of the APB reset synchronizer falls only at the
first ``apb_clk`` edge after the pin falls, so the domain enters reset a cycle
late instead of at once. ``apb_reset`` now stops ``apb_clk`` in the cycle in
which the read data of ID are on the bus, drops ``apb_rst_n``, and expects
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` at 0 40 ns later. It then
checks that a staging register written before the pulse has its reset
value::

  ERROR at 83028.7 ns (pixel cycle 6849): pready 1, prdata 0x524d0001, pslverr 0 in reset with the clock stopped

The first version of the APB case also failed in the mutation simulator with
no mutant on. The mutated netlist takes the reset of ``stage2`` through an or
gate with the mutant select, and with the pin written from the class through
the interface, that simulator settled the gate only at a later clock edge.
The testbench now copies both reset pins from the interface in module
processes, after which the unmutated runs pass there too. Both clocks can be
held low from the interface, and with the hold off they toggle on the same
grid as before, so the workload's figures are unchanged.

Not visible at the ports
------------------------

``frame2`` loads ``frame1``, which the same reset clears, so it is stale only
after a test-mode pulse with no edge, and only until the first rising edge.
In that cycle it can raise ``end1`` alone, and the frame end it gives finds
no frame open, because ``in_frame`` is cleared by the same reset. A frame end
outside a frame has no effect and no flag. A frame start needs ``armed``,
which is set at the second edge after the reset at the earliest, and
``valid2`` and ``line2`` are cleared, so flags 3 and 4 cannot see it either.
The new ``pix_reset`` pulse leaves ``frame2`` at 1 in this mutant, and the run
passes.

With the write enable term of macro 0 stuck at 1, the even macro is also
written at beats ``4g+j`` (``j`` below 3) whose word ``5g+j`` is odd. The
address is that of the next word, and the data are a partial word, which the
next beat overwrites with the whole word. A row slot always runs 640 beats
and ends on a beat ``4g+3``, so the overwrite always follows unless a pixel
reset ends the slot. The raw buffer is read only in odd rows, and every odd
row follows an even row of the same frame that writes all 800 words, so the
partial word is never read. The same holds on silicon.

With ``rd_valid_pipe[1]`` stuck at 1, the unpack register of the raw buffer
loads in every cycle instead of only in those that complete a read, which
load the same data either way. The data loaded in other cycles pass the
binning unit and the divider, but the line buffer write and the window's
live-row select both follow ``slot_live`` by 11 cycles, which lines up with
read cycles only. The stuck bit removes a power-saving enable.

With the row parity stuck at 1 in ``raw_wr_valid``, odd rows also write the
raw buffer, each word in the cycle in which the row reads it. The macro model
returns the old word in that case, so the odd row still reads the even row's
pixels, and the next even row writes every word before the next read. On
silicon such a read is undefined. The ``sram_512x32`` wrapper's assertion
catches this mutant in the project's own testbench (``workload`` and
``registers`` fail with "sram_512x32: read and write of one address" on an
RTL copy with the change), but the sign-off command builds its mutants
without assertions.

With the back gate's test enable stuck at 1, the back units are clocked
between frames and after a pixel reset. Every register behind the gate is
either a valid or mark register, cleared by reset and at 0 while idle, or a
data register that only such a flag lets through. The last flush beat leaves
the back units about 25 cycles after the sequencer issues it, inside the 32
cycles of drain before the gate closes, so no valid data are in flight when
the clocks differ, and what the clocked units load while idle stays behind a
cleared flag. The difference is power alone.

Results
-------

The sign-off command's mutants check on the new testbench::

  PASS  mutants      2 of 2 items passed, 349 s
  all      pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  control  pass  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

=================================  ==========================  ==========================
figure                             r21                         r22
=================================  ==========================  ==========================
mutants caught, all                26 of 30 (86.7%)            27 of 30 (90.0%)
mutants caught, control            17 of 20 (85.0%)            18 of 20 (90.0%)
coverage, lines and branches       99.7%, 99.6%                99.7%, 99.6%
bench runs passing                 12 of 12                    12 of 12
FIGURE row_pair_cycles             1280                        1280
FIGURE active_start_ns             62816                       62816
=================================  ==========================  ==========================

The sign-off command's bench and coverage checks pass. The sign-off
command's gatesim check was not run. Instead the testbench was built on the
synthesized and the routed netlist of the last sign-off build, as that check
flattens them, and all 96 runs (12 runs, four start states, two netlists)
passed. Other seeds of the draw were not tried. Mutant 94 stays a survivor
that differs only on silicon, and mutants 8, 27, 110 and 17 stay survivors
that no test at the ports can catch.
