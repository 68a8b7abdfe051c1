Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below was shown with a failing case, and
the plan was changed as stated. A second reading of the plan added R2-1 to R2-3.
The final revision's specification was reviewed in the same way before its
RTL, by a reviewer who had only the requirements and the specification, and
added F-1 to F-3. Release 1.1's metal-only change was reviewed before its
netlist work in the same way, from the requirements, the specification and the
change alone, and added M-1 to M-5. The plan's section on release 2.0 was
reviewed before its design (P-1 to P-4). Release 2.0's specification change
was then reviewed from the requirements, the specification and the change
alone, without the RTL, and added G-1 to G-6. The four bank gates that
release 2.0 added for idle power were reviewed in the same way and added B-1
to B-8; two reviewers read the change, and their findings are merged here.
The plan's section on release 2.1 was reviewed before its design (E-1 to E-5),
and its change was then reviewed from the requirements, the specification and
the change alone, without the RTL, and added R21-1 to R21-14. The review of release 1.1's
hand-off added R4-1 to R4-4, and the power breakdown of release 1.1 (run r39)
added PW-1. The plan's section on release 3.0, the 100 MHz grade, was reviewed
before its design (S-1 to S-4). Its change list was then read, with the
requirements, the specification and that section but without the RTL, by two
reviewers, whose findings are merged as R30-1 to R30-14. The plan's section
on release 4.0, the low outline, was reviewed before its design (L-1 to L-5),
and its change list was then read, with the requirements, the specification
and that section but without the floorplan scripts, by a reviewer whose
findings are R40-1 to R40-8; R40-9 came from the routed layout. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Clamped borders give a blue site three green neighbors: a flat G/W 0.45, B/W 0.15 field normalizes to 0.2625.
     - serious
     - Mirror about the edge bin, rows and columns alike.
     - bench case ``borders`` against the model
   * - DR-2
     - The gate enable decoded from the frame mark opens two edges late, so beats 0 and 1 of every frame are lost.
     - serious
     - Input register and the stage after it on the free clock, gated pipeline from the third stage, ``bay_valid`` ungated.
     - bench case ``no_lead_in``, on the RTL and in gatesim
   * - DR-3
     - One-domain resets leave the engine on defaults while APB reads the committed set, or copy staging reset values.
     - serious
     - Transfer set without reset, the APB side waits for the acknowledge low, pixel loaded flag and reload request.
     - bench cases ``pix_reset`` and ``apb_reset``, each mid-frame and mid-handshake
   * - DR-4
     - A zero weight sum divides by zero (isolated bright bin, zero table).
     - serious
     - A zero sum leaves the running ratio, and the table resets to a nonzero shape.
     - bench case ``zero_weight``, model
   * - DR-5
     - A rebuilt white sum divides by a zero ratio and wraps in 11 bits.
     - serious
     - Rebuilt white of 13 bits with a clamp, and the output unit takes 13 bits from the base revision on.
     - final revision's bench cases ``highlights`` and ``highlight_random``; the base output unit takes 13 bits
   * - DR-6
     - 0.51 mm2 of datapath in the two centre slots is 86% dense.
     - serious
     - Budget against the centre band (62%), other logic kept out, and the floorplan check holds the band to 65%.
     - placement runs with the band density (r02, r03; 36.0% in r21)
   * - DR-7
     - 101 west pins facing blocked channels put 111 nets into 37 tracks.
     - serious
     - West pins only at the row-channel mouths and corners, APB front end in the row channels' west sections.
     - floorplan check of pin sides; global route overflow (r07)
   * - DR-8
     - SRAM address and mask pins have a 0.04 ns limit that no cell meets.
     - serious
     - Every memory input held to 0.15 ns through the flow's run-time view, tapped rows in the edge strips beside the outer macros, drivers upsized on the extracted wires, address and mask pins listed as macro pins.
     - memory input transitions in the clock skew check at every corner (r25: 0.118 ns at ss); signoff electrical (r28)
   * - DR-9
     - A 5% derate on typical-only SRAMs fails the sdc check.
     - minor
     - 10% derate on the macros, and their paths are marked as estimates.
     - signoff sdc check (r13)
   * - DR-10
     - The final revision has 0.15 points of utilization margin.
     - minor
     - The final revision's added area is held to 8.0% and checked at its first placement.
     - r30: the final revision adds 8.7% of standard-cell area at synthesis, over the 8.0% held here, and routes at 35.0% against 47%, so the margin the finding was about stands; floorplan check on its placement (31.2%)
   * - DR-11
     - A staging set locked for a frame stalls or loses writes.
     - minor
     - Staging stays writable, and only a second commit while one is open gets PSLVERR.
     - bench case ``commit``
   * - DR-12
     - The throughput figure spans the frame gap.
     - minor
     - The figure is the largest interval between output rows within a frame, rows 0 to 717.
     - bench case ``workload``
   * - DR-13
     - A frame start during the flush mixes two configurations in row 719.
     - minor
     - Minimum vertical blanking is stated, and a frame starting inside the flush is dropped whole.
     - bench case ``flush_start``
   * - DR-14
     - The 12-bit output wraps at full scale.
     - minor
     - Round and clamp at 4,095.
     - bench case ``clamp``, model
   * - DR-15
     - A chain can end on a synchronizer's first stage.
     - minor
     - No chain ends on a synchronizer's first stage.
     - floorplan and scan check; signoff crossings
   * - DR-16
     - The raw buffer fits one access per port per beat only with an interleave.
     - minor
     - Consecutive words alternate between the two macros of a pair.
     - bench on the RTL with the macro model, gatesim
   * - R2-1
     - Final revision: a clipped bin's white sum clamps at 8,191 when the running ratio is below 0.244, so a bluish lamp on an amber wall comes out black.
     - serious
     - Use ``max(R, 0.25)`` in the rebuild and in the output multiply, so the largest colour sum fits 13 bits.
     - final revision's specification; bench case ``highlights`` (clipped sites at running ratios below 256)
   * - R2-2
     - A commit during a reload after a pixel reset can load a mixed set, or be lost.
     - serious
     - A granted reload is an open commit: the pending bit is set and a commit gets PSLVERR until the handshake closes.
     - bench case ``pix_reset``
   * - R2-3
     - The idle target passes at about 21% if the 60 fps figure is a window of rows with no blanking (about 89 fps).
     - minor
     - The 60 fps figure is the average over a whole 1,375,000-cycle frame, so idle is held to about 10.6% of active-row power.
     - own idle power check from the workload's windows (r17, 14.93%)
   * - F-1
     - A clipped site's rebuilt white is multiplied by the same ``R'`` that divided it, so the pixel is about ``C * GAIN / 256`` whatever the ratio: at ``C = 3``, ``R' = 4095`` and 16x gain the rebuild gives 0 and the pixel 0, where 48 is meant. The divider adds 6 cycles of latency and most of the added logic for its truncation error alone.
     - medium
     - None in this revision. The rebuild from the colour sum and the running ratio, with ``R'`` in the rebuild and in the output multiply, is the requirement's rule and R2-1's, and the specification gives its truncation bit-exactly (at gain 1.0 the pixel lies between ``C - 4`` and ``C``). The exact alternative (``Wc = 4C`` at ratio 256, latency 28) goes to the customer with the highlight image-quality approval.
     - bench cases ``highlights`` (the single-site table with ``C`` 7 at ``R`` 4095) and ``highlight_random``
   * - F-2
     - A 3x3 clipped block in a flat field changes 5,903 pixels, to the end of rows 3 to 7, because a disturbed running ratio settles at another fixed point of the blend; the interface text said pixels differ only in areas with clipped whites.
     - low
     - The interface specification says which pixels can differ, and no check compares the final revision with the base revision away from highlights.
     - bench cases ``highlights`` and ``highlight_borders`` against the final model
   * - F-3
     - A readout that saturates whites at 1,015 leaves a blown-out bin unclipped, with its ratio in the weights and the running ratio.
     - low
     - Closed in release 1.1: a white at 1,008 or above (its six upper bits all ones) clips its bin, made as a metal-only change; BUILD's METAL_REV reads 1. A clip threshold register is left out. Release 1.0 clipped at exactly 1,023 and took the readout to deliver a saturated white as 1,023.
     - specification (Clipped bins); bench case ``clip_level`` (whites at 1,007, 1,008, 1,015, 1,022 and 1,023 in each white sample, both bins of a beat, still and moving)
   * - M-1
     - Four places in the specification still set the clip level at exactly 1,023: a still bin with ``We = Wo = 1015`` read as unclipped (pixel 1,065 in the example field) where the change clips it (pixel 420).
     - medium
     - The Clipped bins table, the colour-sample sentence and the bin unit's pipeline text give 1,008 or above (bits 9:4 all ones). A white that saturates below 1,008 is still not recovered (``We = Wo = 1000`` stays unclipped).
     - bench case ``clip_level`` (1,007 to 1,023 in each white sample, both bins, still and moving)
   * - M-2
     - The interface specification's Final revision section said that a frame with no white at 1,023 gives the base revision's pixels, which a flat frame of whites at 1,010 breaks in release 1.1 (420/600/100 against 418/600/99).
     - medium
     - The sentence reads "at or above the clip level", and the figures table has base, 1.0 and 1.1 columns with METAL_REV and the clip level.
     - bench case ``clip_level``; the flat frames at 1,007, 1,008 and 1,010 that the review proposed were not added
   * - M-3
     - BUILD reads 0x0000110C in release 1.1 against 0x0000010C in 1.0, so software that compares the whole word takes 1.1 for an unknown build, and a metal revision alone does not say which revision it counts.
     - medium
     - The interface specification gives the BUILD fields and their values in each release, software decodes BUILD by field and ignores bits it does not know, the metal revision counts within the revision that bit 8 names, and the 1,008 clip level is present where bit 8 is 1 and METAL_REV is 1 or more.
     - bench case ``clip_level`` (BUILD against the model, ID unchanged) and ``registers`` (a write to BUILD ends with PSLVERR)
   * - M-4
     - Whites from 1,008 to 1,022 that are not saturated clip too: an isolated still bin at (1007, 1007) gives pixel 1,056 and one at (1008, 1008) gives 420.
     - low
     - None in the design, since the step is that of the recovery rule at any level. The specification says so, for the customer's highlight image-quality approval.
     - bench case ``clip_level``
   * - M-5
     - Every white in the specification's examples is 400 or 1,023, so a netlist without the change, with it in one white sample or one bin only, or with the wrong bits (a level of 992) would pass them.
     - serious
     - The bench gives each threshold in each white sample and each bin of a beat, still and moving, and whites with one of bits 9:4 cleared (991, 959, 895, 767, 511), which must stay unclipped.
     - bench case ``clip_level`` against the model, and a hand-written table of the expected clip flags
   * - P-1
     - A goal of 95 mW tested only the port gates: the port duties (raw write 31%, raw read and every line buffer read 50%, line buffer write 9%) give 6.38 of 20 port equivalents, so the plan expected the macros to fall to about 31 mW and the total to about 80 mW with no row-phase gate.
     - budget
     - Goal set to 75 mW, which needs the row-phase gates as well, with the idle floor beside it (active rows at least 9.45 times idle). PW-1 shows that the macros cannot fall below 50 mW in the specification's power figure.
     - power breakdown before (r39) and after each attempt (r40 to r43); whole sign-off with the goal (r44); idle power check (r44)
   * - P-2
     - An enable flop below the unit gate gets no edge at a frame start, so the raw write gate stays shut for beat 0 of raw row 0 when it starts with the frame mark.
     - serious
     - Every port and unit gate enable is registered on the free clock, predicted from s1 for the raw ports, and the gates stand at their chain roots beside the unit gates.
     - locked bench ``no_lead_in`` and ``workload`` on RTL and gate netlists; extra bench case ``gate_frame_start``; the memory wrapper's assertion against a selected port with its gate closed
   * - P-3
     - A commit of ENABLE that takes effect at a frame start closes the raw write gate for the first beat, since the s1 decode still sees ENABLE at 0.
     - serious
     - The raw write prediction takes every decoded frame start (``load``) as accepted, so it counts as beat 0 of row 0 whatever ENABLE.
     - extra bench case ``gate_enable_commit``; locked bench ``commit``
   * - P-4
     - A row-phase gate closed with the window valid freezes ``mark_valid`` and repeats a Bayer beat, and the flush rows have no row phase.
     - medium
     - Windows follow the sequencer's slot valid, flush included: the front gate is open for edges ``u + 1`` to ``u + 12`` after a slot at ``u``, the back gate for ``u + 9`` to ``u + 32``.
     - extra bench case ``gate_rows``; locked bench ``workload``, ``flush_start`` and ``malformed``
   * - G-1
     - A latch gate stops the clock low, in the macro's access phase, and the last edge a port gate passed was always a selected one, so a port stayed in its last access: the line buffer's last word of a row was written while its read port still held that row.
     - serious
     - Each port gate also passes the edge after an access (enable is the select for the next edge or the current one), and every port gate is open in reset with its select low. The memory wrapper stops a simulation when a gate stops the edge after an access. This lifts the raw write and line buffer write ports' clock edges above their select duty (0.50 against 0.31, 0.125 against 0.094; run r40), and makes reading each word once save nothing (run r41).
     - the wrapper's assertion in every bench run on RTL (seen to fail at 649 ns on a copy without the raw write gate's trailing term)
   * - G-2
     - Active-row power falls with the gating while idle power rises with the new free-clock registers and the branch to the port gates, and idle power must stay at most 15% of the 60 fps figure (active rows at least 9.45 times idle).
     - serious
     - Measured on every layout before sign-off; the idle power check reports I, A and F. It failed on the first layout (16.26%, run r40): the free clock tree and the free registers run between frames as during them. Four bank gates now clock s2's data, the FLAGS pending and held registers and ``bay_data`` only with their events, which also takes their leaves off the free tree (run r43).
     - idle power check (r40, r42, r43, r44)
   * - G-3
     - The specification's words let a line mark at s1 inside a row start a new row in the raw prediction, which would leave the port's gate shut for the continuing beat.
     - medium
     - The RTL already predicts the continuation of the open slot; the specification now says so.
     - locked bench ``malformed`` (line marks inside rows, with the wrapper's assertion)
   * - G-4
     - In shift mode every gate is open, so the macros see the selects that the chains shift.
     - minor
     - None: as in release 1.1, and the macros hold no test state. The specification says so.
     - scan shift check on the routed netlist (r44)
   * - G-5
     - The back window ends exactly at ``u + 32`` with no spare edge, so a trimmed window brings P-4 back.
     - minor
     - The specification says that the window has no spare edge.
     - extra bench case ``gate_rows``
   * - G-6
     - The specification said that every enable is registered on the free pixel clock, which the APB bank gates' are not.
     - minor
     - Restricted to the unit and port gates.
     - specification (Clock gating)
   * - PW-1
     - The specification's limits add 5.0 mW to each macro's Liberty power, 50 mW in all, which no clock gate changes. The goal of 75 mW then leaves 25 mW for the macros' Liberty power and every standard cell together, while the idle target keeps active-row standard-cell power at least 9.45 times idle power (about 32 mW at release 2.0's 3.4 mW idle).
     - budget
     - Three attempts (runs r40 to r42) reached 98.8 to 99.7 mW. The goal stays open with the release's figure and this cause in the list of open items.
     - power breakdowns (r39 to r43); whole sign-off (r44)
   * - R4-1
     - The integration notes' Metal-only changes section said that the rtl and equiv checks prove a metal change, while release 1.1's rtl check left 208 compare points to 20,000 random cycles.
     - medium
     - The notes say that the equivalence check and the project's own proof are full proofs of the netlist against the RTL, and that the rtl check is a proof except for the compare points that it lists as simulated.
     - integration notes (Metal-only changes)
   * - R4-2
     - The project's own test inputs (the bad inputs of the floorplan and flow checks) stood beside the checks, not in tests/cases/.
     - minor
     - Moved to tests/cases/, and the extra bench stands in tests/.
     - ``make floorplan_check_bad flow_check_bad`` from the new place
   * - R4-3
     - Release 1.1 changed the RTL, model and bench in place and rebuilt its start from the history, where the requirements ask for an ECO patch in eco/ applied to a copy under its own sign-off configuration.
     - medium
     - Recorded. The integration notes give the eco/ procedure for a metal-only change of release 2.0.
     - integration notes (Metal-only changes)
   * - R4-4
     - Release 1.1's metal change also rerouted 26 unchanged nets, two of them macro clock nets.
     - minor
     - Release 2.1's ECO stage holds every other net as special wiring while the touched nets are routed, and splices the new wiring into the start's DEF (E-3). Release 1.1's layout is unchanged.
     - ``make eco_nets`` on release 2.1: 25 nets changed, all of them touched, no clock net (run r46)
   * - B-1
     - A pixel reset while a FLAGS transfer is acknowledged could let a new request open while the old acknowledge is still high, and lose its events.
     - medium
     - None in the design: after a pixel reset no transfer opens for four cycles, so the synchronized acknowledge shows the old one first (a hold-off from the base revision). The specification now says so, and the interface's Resets section gives which events reach FLAGS.
     - extra bench ``flags_pix_reset``: 70 resets over every phase of a transfer, pulses of 1 and 4 cycles and a 1 ns pulse after the APB side samples the request (run r47)
   * - B-2
     - The specification gave the pending gate's enable but not the pending set's next value, so an event in the cycle that opens a transfer could read as dropped.
     - medium
     - None in the design: the pending set takes that cycle's events and the held set the old ones. The specification now says so.
     - extra bench ``flags_opening``: an event from 2 cycles before to 3 cycles after the opening cycle of two transfers (run r47)
   * - B-3
     - With s2's data gated, a gap beat inside a row slot would carry the last beat's pixels, where the interface takes it as zero pixels.
     - minor
     - None in the design: the beat's data is selected to zero when s2's valid is low. The specification now says so.
     - locked bench ``malformed`` (short rows); four-state reset check on RTL and the routed netlist (r44)
   * - B-4
     - After a scan test with no reset, ``bay_data`` behind its gate could stay at a shifted value with ``bay_valid`` low until the first beat, where the free clock cleared it at the first edge.
     - minor
     - The interface's Test mode section now requires a reset of both domains before function after a scan test, which every register needs in any case.
     - interface specification (Test mode); scan shift check (r44)
   * - B-5
     - The specification did not say whether the held FLAGS set has a reset, which the crossing's held data needs not to have.
     - minor
     - None in the design: it has none. The specification now says so.
     - sign-off crossings check (r44), with the held set listed as qualified held data
   * - B-6
     - ``bay_data`` behind a gate and ``bay_valid`` on the free clock could see different clock arrivals at the output registers.
     - minor
     - None: the tree balances the gated and free registers, and the port budgets are timed from the registers' mean arrival.
     - sign-off slack and clocks checks and the clock skew check (r44)
   * - B-7
     - An APB reset alone during an open FLAGS transfer lets the same events reach FLAGS again after the reset, which the interface's reset outcomes do not name.
     - minor
     - None in the design (the base revision's behaviour). The interface's Resets section now states it: a transfer that the pixel domain has not seen acknowledged is taken again after the reset, so its events are set in FLAGS once, after the reset.
     - extra bench ``flags_apb_reset``: 31 resets over a transfer, each of the three outcomes reached (run r47)
   * - B-8
     - No simulation check stops when a bank gate blocks an edge at which its register would change, as the memory wrapper does for the port gates.
     - minor
     - A check bound into the RTL (tests/bank_gate_check.sv) stops when a gate is shut at an edge at which its register must load: s2's data when s1's valid is high, the held set when a transfer opens, and the RTL's own next values of the pending set and ``bay_data``.
     - ``make bank_gate_check`` over the locked bench and both extra benches; it stops 9 of 19 runs on a copy whose pending gate loses its transfer term (``make bank_gate_check_bad``, run r47)
   * - E-1
     - The patch finder rebuilds each changed endpoint alone from one or two gates. Release 2.1 changes 48 endpoints (the 22 selects and the clipped bit of each bin, and BUILD bits 12 and 13), and a white select depends on about 66 registers, so it finds no patch, and 44 endpoint patches would need 44 muxes.
     - serious
     - The change is a net edit written as its own script (eco/full_white/edit.tcl): the gate that forms each bin's inverted moving flag, ``nand(nand(~white, ~colour), MOTION_EN)``, takes ``~white | full`` in place of the inverted white compare, so the flag's select tree and clipped bit follow. The nets were confirmed in release 2.0's routed netlist first, and the paths' slack read (+1.55 ns in bin 0, +1.39 ns in bin 1 at ss).
     - ``make eco_equiv`` and the sign-off equiv check; run r46 names the edited nets
   * - E-2
     - Masking the whole noise test also discards the colour pair's motion: We = Wo = 1023, Ce = 100, Co = 700 would become still with C = 800, a ghost of both rows inside a moving highlight.
     - serious
     - Only the white pair's test is masked. The specification's Clipped bins section gives the case, moving with C = 1,400.
     - patched bench ``full_white`` (the case and its C checked by hand), on the copy's RTL and the routed netlist (run r47)
   * - E-3
     - Holding every untouched net is at odds with the router, which moves wires to make way: release 1.1's change moved 26 untouched nets, and a trial of 2.1 with every other net under dont_touch moved 5.
     - serious
     - The ECO stage routes the touched nets with every other net's wiring turned into special wiring, and splices the new wiring into release 2.0's DEF. The allowed nets are those whose pins changed, the new nets and the tie nets of the clusters used.
     - ``make eco_nets`` (25 nets changed, all allowed, no clock net), with a moved wire as its bad input; the sign-off's 25 nets rerouted (runs r46, r47)
   * - E-4
     - A second configuration named remosaic would empty release 2.0's report folder and overwrite its recorded figures, and the frozen design description would run release 2.0's bench on the changed netlist.
     - medium
     - signoff/remosaic_full_white.toml has a name, build folder and record rows of its own, includes the locked limits file, and takes its sources and benches from the patched copy.
     - the change's whole sign-off (run r47), whose lock check passes with no note
   * - E-5
     - Every changed endpoint sits behind the noise test's multipliers, whose compare points the rtl check leaves to random runs; if synthesis of the copy restructured them, the equiv check would leave the change undecided and fail.
     - medium
     - The edited netlist is proved against the copy's synthesized netlist first. It was decided in 2 s with no open point, so no compare output had to be kept as a named net.
     - ``make eco_equiv`` (run r46); the sign-off equiv check passes; its rtl check leaves 208 points to random runs, the clipped, white and colour registers of the bin unit among them (run r47)
   * - R21-1
     - The reason first given for the rule, that a full white's level is unknown, does not hold, since the level is at least the reading and the difference at least the one measured.
     - medium
     - The Clipped bins section now gives the real reason: next to a clipped white, rebuilding the highlight is preferred to the motion select.
     - patched bench ``full_white`` (a full white beside a white well below it with still colours)
   * - R21-2
     - No worked example showed a difference between releases 2.0 and 2.1, so a bench built from the examples would pass a netlist without the change.
     - medium
     - The examples frame gains bins (1, 1101) and (2, 1000), still and clipped in 2.1. Site (1, 1101) reads 403, against 406 in 2.0.
     - patched bench's examples check (``highlights``), which fails on release 2.0's RTL at (1, 1101)
   * - R21-3
     - Loose wording: "full scale" for 1,008 beside the 10-bit full scale, "passes the noise test" for moving, and METAL_REV 2 without bit 8.
     - minor
     - "At or above the clip level" and "is moving" throughout; the BUILD rule names bit 8.
     - none (wording)
   * - R21-4
     - The base revision's binning rule carried release 2.1's mask.
     - minor
     - The Function section keeps the base rule with a pointer to Clipped bins.
     - none (wording)
   * - R21-5
     - The integration notes had no release 2.1.
     - minor
     - Their release table has a 2.1 column with BUILD per release, and Metal-only changes describes 2.1.
     - none (documents)
   * - R21-6
     - Nothing said what METAL_REV counts across new base layers.
     - minor
     - The interface states that new base layers keep the count of the release whose function they carry, so it never falls.
     - none (documents)
   * - R21-7
     - In one bin a cloned gate drives the clipped bit. If only the select tree's gate were edited, selects and clipped bit would disagree.
     - serious
     - None in the edit: bin 1's clone and its select gate both take the new net, and bin 0's clipped bit hangs on the same tree root as its selects.
     - ``make eco_equiv`` and the sign-off equiv check, register by register; ``full_white`` in both bins of a beat (runs r46, r47)
   * - R21-8
     - The estimated cost of the edit left out buffers and the weak compare node, and could leave little setup slack.
     - medium
     - The cost was measured on layout trials: an OR2 on bin 0's compare left +0.29 ns, an OR2 with a spare buffer +0.19 ns, a NOR2 and an inverter +0.51 ns (the layout tool's extraction). The last is used.
     - sign-off slack at ss with OCV: +0.76 ns on bin 0's path and +0.99 ns on bin 1's, design +0.575 ns; the ECO stage's 90% slew check on every touched pin (runs r46, r47)
   * - R21-9
     - The gate was called the moving flag, but ``nand(nand(~white, ~colour), MOTION_EN)`` is its inverse.
     - minor
     - The edit script and the integration notes name it the inverted flag.
     - equivalence
   * - R21-10
     - BUILD bit 13 set from a raw address decode could stay high after a read, or clear bit 12 of another register.
     - medium
     - None in the edit: the read-data registers' new inputs are proved equal to the copy's synthesized read logic, so they load exactly what the RTL gives.
     - ``make eco_equiv`` and the sign-off equiv check; patched bench ``registers`` and ``clip_level`` read BUILD 0x0000210C
   * - R21-11
     - The tie nets of the clusters used and the nets cut from a moved pin also change their wires.
     - minor
     - Both are in the touched list, which the ECO stage derives from the pin changes.
     - ``make eco_nets``; sign-off LVS, DRC and antenna checks (run r47)
   * - R21-12
     - With only the odd white full, or both full, the bin is clipped in both releases, and equal colours hide the difference in C.
     - medium
     - Cases with Ce = 200 and Co = 203: odd full at the defaults, both full at a threshold of 16 (C 403 in 2.1 against 406 in 2.0).
     - patched bench ``full_white`` cases 12 and 13, in each bin of a beat
   * - R21-13
     - The 1,007 and 1,008 boundary needs a far partner white, and the colour test's edge next to a full white was untested.
     - minor
     - Whites at 1,007 and 1,008 beside 300, both ways round, and colour differences of 4 and 5 at a threshold of 16.
     - patched bench ``full_white`` cases 6, 7, 10, 11 and 14 to 17
   * - R21-14
     - A newly clipped bin also changes the leading-site rule, its neighbours' weights and the running ratio, which the bin cases do not check.
     - minor
     - A frame with such bins at row starts, inside a 5 by 5 window and after the first site of a row, every pixel checked against the model.
     - patched bench ``full_white_frame``
   * - S-1
     - At 10.0 ns the bench's 20 ns APB clock holds one phase against the pixel clock for a whole run, so every crossing takes the same number of cycles and a commit at a frame start, an access after a reset and a reset inside a handshake are each simulated one way only.
     - serious
     - Every run but the workload takes 9.99 ns, which sweeps the phase every 500 APB cycles, and the workload keeps 10.0 ns for power. An extra bench divides the APB clock from the pixel clock at fixed offsets, and the interface states the crossing latencies at the new ratio. At 9.99 ns the FLAGS bench's hold-off case needed its phase window derived for the period (2 ns to 2 Tapb - 3 Tpix less 0.15 ns), since the window of 12.121 ns was not reached.
     - design description and extra benches at 9.99 ns; ``tests/remosaic_crossing_tb.sv`` (four runs, a copy with a one-stage commit synchronizer fails two); the interface's Crossing latencies section
   * - S-2
     - A saturation taken from a carry-save tree's sum and carry words misses the overflow that the carry from the low bits makes.
     - serious
     - Not needed: synthesized at 10.000 ns, the running-ratio loop met its limit, the period less 1 ns, with +0.376 ns at placement and +0.957 ns at ss after routing, so the loop was not rewritten and keeps its adder and saturation select. The locked bench's ``clamp`` run holds the ends of the ratio range (ALPHA 0 and 15, whites 0 and 1 beside colour 1,023, colour 0).
     - the loop's path group and full path at ss (runs r49, r51); locked bench ``zero_weight:clamp``
   * - S-3
     - The timing deficit had been taken from release 1.1 (+1.088 ns) in place of release 2.1 (+0.575 ns).
     - minor
     - The top group is every endpoint with less than 2.121 ns of slack in release 2.1 (543 endpoints on its own layout). At 10.000 ns the synthesized design missed by 0.162 ns at placement and by 0.095 ns at sign-off, in the memory address paths only.
     - path groups by unit on release 2.1's layout and at 10.000 ns (run r49)
   * - S-4
     - BUILD does not tell the two grades apart, and later metal changes of each grade could read the same METAL_REV.
     - minor
     - BUILD names the function. A later metal-only change of either grade takes the next unused METAL_REV (interface, BUILD).
     - locked bench ``registers`` reads 0x0000210C
   * - R30-1
     - The packer budget of 6.1 ns leaves 3.9 ns after the edge at 10 ns. Counted from the clock pin rather than from the registers' mean clock arrival, the output views give about 4.4 ns and miss.
     - serious
     - The integration notes state that every port budget is counted from the mean clock arrival at the block's registers, and give the insertion delay at each corner, which the chip's clock tree must balance.
     - sign-off port budgets in both modes; the integration notes' Speed grades section
   * - R30-2
     - Gating the registers that decide a frame start (the input stages, mark detection, the sequencer's start logic and every gate-enable register) would lose the first beats after idle.
     - serious
     - Those registers stay on the free clock. The new sequencer gate holds only registers that load while a row slot or flush is in the pipeline or at a frame's end, and its enable is the union of their load conditions.
     - locked bench ``no_lead_in``, ``flush_start`` and ``workload`` on the RTL and the routed netlist; three copies that each lose one term of the enable
   * - R30-3
     - A feature read as "METAL_REV of N or more" breaks once the two grades take different later changes.
     - minor
     - The interface keeps the threshold rule for the values up to 2, which both grades carry, and states that a later value names one change, present where that change's notes list it.
     - none (documents)
   * - R30-4
     - The ratio divider has no bits to rebalance, and a step can take about 4.5 ns at ss.
     - minor
     - Not needed: both dividers met at 10.000 ns as synthesized (chroma divider +1.170 ns, ratio divider +1.255 ns at ss after routing).
     - path groups at ss (run r51)
   * - R30-5
     - A fixed offset gives one outcome of a commit at a frame start, and an offset of 0 is decided by event order.
     - minor
     - The crossing bench uses offsets of 0.5 to 9.5 ns, never 0, and commits one cycle before, at and after the frame start's sample, so both outcomes occur and are checked. The 9.99 ns runs sweep the phase in between.
     - ``tests/remosaic_crossing_tb.sv`` ``commit_start``
   * - R30-6
     - Address registers beside the corner macros make short paths at ff.
     - minor
     - The address registers are placed by the flow between their adders and the macros. Hold at ff on every memory pin is in the sign-off slack check, and the memory input transitions stay in the own clock skew check.
     - sign-off hold at ss and ff; own memory input transition check
   * - R30-7
     - Dropping the running-ratio loop's 1 ns margin would leave nothing to report the loop's own slack.
     - minor
     - The limit of the period less 1 ns is kept (specification, Timing), and the path groups report the loop's slack and path.
     - ``make path_groups_final`` (run r51)
   * - R30-8
     - The grade's goal of 115 mW reads as a relaxed form of 75 mW (80.3 mW scaled to 100 MHz).
     - minor
     - The documents state that 115 mW is the grade's own goal, derived from release 2.1's measured power. Release 2.1's goal of 75 mW stays open at its commit.
     - README and integration notes; release 2.1's pending list at commit b2a9a33
   * - R30-9
     - Line-buffer address registers at the corners on the free clock would add idle clock power, and behind the port or back gates they would miss the edge before a row's first read.
     - serious
     - The addresses are registered behind a gate of their own whose enable is the read of the next cycle, so the gate passes exactly the edges that start a read cycle. Assertions check the registered addresses at every access of both buffers.
     - the assertions in every bench run; copies that clock the registers on the read's own enable fail ``borders``
   * - R30-10
     - The four-cycle hold-off after a pixel reset might not cover a stale acknowledge when a pixel cycle is 10 ns.
     - serious
     - None needed in the design. At 9.99 ns the acknowledge of a transfer sampled before the reset reaches the pixel side before the first event after the reset can open a transfer, so a copy without the hold-off passes ``flags_pix_reset`` at 9.99 ns and the sign-off's runs at that period never exercised it. The FLAGS bench's three runs now repeat at 12.121 ns in both configurations (the function is the same at any pixel clock up to 100 MHz), and ``make flags_holdoff_bad`` shows the copy without the hold-off failing ``flags_pix_reset`` there (tests/cases/flags_holdoff_removed.patch).
     - ``flags_pix_reset`` at 9.99 and 12.121 ns in the sign-off's extra benches; ``make flags_holdoff_bad`` in CI and make signoff; the crossing bench's ``flags_resets``
   * - R30-11
     - A proof that the saturation is unreachable must cover a row's first site.
     - minor
     - Not applicable: the saturation stays in the loop.
     - none
   * - R30-12
     - The reset pins' 10 ns bound now equals one pixel period.
     - minor
     - The bound is kept. It holds a release within one cycle of either clock, which 10 ns still is, and the sign-off slack check times both pins against it at every corner.
     - sign-off slack on the reset paths
   * - R30-13
     - Synthesis could merge added copies of the centre white sums.
     - minor
     - Not applicable: the window class met at 10.000 ns without copies, and synthesis keeps every register.
     - path groups (runs r49, r51)
   * - R30-14
     - The half-cycle SRAM read now has 5.0 ns, and its margin rests on the macro's typical-only view.
     - minor
     - Every figure on an SRAM path is stated as an estimate, as in earlier releases.
     - none (documents)
   * - L-1
     - The band has too few horizontal tracks for the outer macros' buses and the configuration's held data: about 490 horizontal nets against about 294 met3 tracks in a 200 um band with per-macro buses.
     - serious
     - The buses were already shared in the RTL: write data, write address and read address reach the four macros of one pair member as one net a bit, from one register (R40-2). ``make low_layout_crossings`` counts the nets across each section of the band before placement and again on the placed layout. At 204.46 um the placed layout's global route left 4,018 tracks over, and five placements at 204.46 and 218.26 um (the tallest band under the die height cap) left 3,374 to 12,889 over. The band is 245.86 um, the first step of the 6.9 um row pitch that routed with timing met (232.06 um routed but missed setup by 1.2 ns). The 43.5% floor, the 1,110 um height and the 4,000,000 um2 area are therefore missed and listed.
     - the crossing count (runs r57 and r58); global-route overflow by zone, scripts/congestion_zones.py (r58)
   * - L-2
     - The datapath spreads along the whole band, and a stage that crosses 1 mm between units costs about 2.5 ns.
     - serious
     - Placement regions in data-flow order (flow/low_regions.tcl): the APB front end at the west mouth, the output unit beside it over the Bayer pins' channel, binning, divider, input and raw buffer under the raw pair, and the window and chroma lanes in the rest. The regions fence every cell during global placement and are taken down before repair. Compact regions (the window beside its lanes, or the lanes stacked round it) closed timing at placement but overflowed global routing far more (r58).
     - path groups by unit at the first placement (r57) and on the routed layout (r59)
   * - L-3
     - The outline's range started too low and left no room for cell growth.
     - minor
     - The outline was set from release 4.0's own placements (r58), at the height that routes.
     - the floorplan check's utilization on the placed and routed layouts
   * - L-4
     - The raw pair's channel, if narrowed to 27 um, would be 77% full before the address registers.
     - medium
     - The channel keeps 40.02 um, and the floorplan check holds it to at least 40 um.
     - global-route overflow by zone (none in that channel, r58); the low floorplan check
   * - L-5
     - The static drop estimate was low.
     - minor
     - Planned on about 0.9%, within 3%; the sign-off read 0.66% (VPWR) and 0.61% (VGND) with the supplies at the west and east ends of the met5 straps.
     - the sign-off's IR check (r59)
   * - R40-1
     - The configuration's 129 held bits, placed at the west mouth, become one-cycle paths of up to 2.6 mm into the bin, lane and output units.
     - serious
     - The held registers are placed with the region of most of their loads (``@load``), so the long wire falls on the crossing into them, which has a 10 ns bound and no logic. At the first placement the output unit's worst path started there (-0.399 ns); on the routed layout two paths from the held set remain under 0.5 ns of slack, the output unit's worst at +0.490 ns and a raw-buffer write data input at +0.373 ns, against a worst path of +0.058 ns elsewhere (r59).
     - path groups by unit (r57, r59); the sign-off crossings check
   * - R40-2
     - The RTL shares the line buffer's buses by pair member (the four even-word and the four odd-word macros), not by row, so no slot assignment keeps a member on one side of the band.
     - serious
     - Slots by member, even words west and odd words east, were tried at 218.26 um: 3,374 tracks over against 3,477 with the pairs by read depth, so the pairs keep the slots by read depth (the specification's Low outline section). The count takes the buses at their one register a bit. On the routed layout at 245.86 um (r61), slots by member saved 0.45 mW of the power goal's 2.9 mW but left 18 pins over the slew limit: the stage registers stay beside the binning unit, so the even members' bus still ran 2 mm west, and a pair's two read words met from far-apart columns (+1.81 mW of read-data buffers).
     - the crossing count; global-route overflow (r58); routed layout with the slots by member (r61)
   * - R40-3
     - Binning under the raw pair and the window at the centre claim the same stretch of band.
     - medium
     - Every region is a box in flow/low_regions.tcl: binning and its neighbours take the band's north half under the raw pair, and the window and lanes the south half beside it and the rest of the band. The floorplan check holds each region to 65%.
     - the low floorplan check's regions item (r59)
   * - R40-4
     - Release 3.0's Bayer pins, at their spacing, do not fit a 27 um channel.
     - medium
     - The Bayer pins close up to two met2 tracks a pin (23.92 um for 27 pins) in the south channel nearest the output unit, in release 3.0's order. Global routing left no track over in that channel.
     - the low floorplan check's pins item; global-route overflow by zone (r58)
   * - R40-5
     - The band's height is quantized by the 6.9 um row pitch, and no step above 211.36 um fits under the 1,110 um cap with 20 um strips.
     - medium
     - Confirmed: 218.26 um fits only with 18.3 um strips, and it did not route. The band that routes exceeds the cap, which stands listed with its figure.
     - the floorplan's printed outline; the low floorplan check's die height item
   * - R40-6
     - Shared buses that run along the outer strips could break the 0.15 ns memory input transition.
     - medium
     - The memory inputs are held to 0.15 ns by the flow, and the routed layout's repair keeps 30% of the slew limit and 20% of the load limit in hand; memory inputs read at most 0.105 ns at ss (r59).
     - the clock skew check's memory input transitions at each corner (r59)
   * - R40-7
     - Chains stitched by location can end far from their ports at the west mouth, which costs the flow's repair area on paths that sign-off times at the 40 ns shift period.
     - medium
     - None in the design. The flow times the scan ports at 40% of the functional period, so repair buffers the long chain ends, and the sign-off times shift at 40 ns.
     - the sign-off's slack in the shift mode; the scan shift simulation of every chain on the routed netlist (r59)
   * - R40-8
     - The reach alone gives fewer than 100 clusters in the low outline.
     - minor
     - The spare stage keeps the specification's 100 clusters: where the reach needs fewer, the region with the largest tiles takes another column until the number is reached. Every row site stays within 150 um of a cluster.
     - the spare stage's log (100 clusters, 1,300 cells)
   * - R40-9
     - Found on the routed layout, not by the review: the memory clock chains are balanced against the tree builder's estimate of the registers' arrival, and in the long band the routed register tree came out 0.75 ns later than that estimate and the chains only 0.45 ns later, so two raw-pair clock pins stood 0.513 ns before the registers' mean at ss, over the 0.5 ns bound.
     - serious
     - The routed repair puts one clock buffer ahead of each memory clock pin that the routed wires clock more than 0.25 ns before the registers' mean at ss (the flow's extraction reads these pins about 0.14 ns later against the mean than the sign-off's); 13 pins got one, and the latest is 0.321 ns early at ss. Aiming the chains later at the tree was tried and not kept, since it changed every later stage and missed setup.
     - the clock skew check with the macro pins counted at each corner (r59)
