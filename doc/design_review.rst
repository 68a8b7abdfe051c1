Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below was shown with a failing case, and
the plan was changed as stated. A second reading of the plan added R2-1 to R2-3.
No requirement was eased.

=====  ======================================  ========  ==========================================  =====================================
id     failing case                            severity  fix                                         covered by
=====  ======================================  ========  ==========================================  =====================================
DR-1   Clamped borders give a blue site three  serious   Mirror about the edge bin, rows and         bench run ``borders`` against the
       green neighbors: a flat G/W 0.45, B/W             columns alike.                              model
       0.15 field normalizes to 0.2625
DR-2   The gate enable decoded from the frame  serious   Input register and the stage after it on     bench run ``no_lead_in``, RTL and
       mark opens two edges late, so beats 0             the free clock; gated pipeline from the     gate netlists (gatesim)
       and 1 of every frame are lost                     third stage; ``bay_valid`` ungated.
DR-3   One-domain resets leave the engine on   serious   Transfer set without reset, APB side waits  bench runs ``pix_reset`` and
       defaults while APB reads the committed            for the acknowledge low, pixel loaded       ``apb_reset``, each mid-frame and
       set, or copy staging reset values                 flag and reload request.                    mid-handshake
DR-4   A zero weight sum divides by zero       serious   Zero sum leaves the running ratio; the      bench run ``zero_weight``, model
       (isolated bright bin, zero table)                 table resets to a nonzero shape.
DR-5   A rebuilt white sum divides by a zero   serious   Rebuilt white 13 bits with a clamp; the     final revision (not built yet); the
       ratio and wraps in 11 bits                        output unit takes 13 bits from the base.    base output unit takes 13 bits
DR-6   0.51 mm2 of datapath in the two centre  serious   Budget against the centre band (62%);       placement runs with the band density,
       slots is 86% dense                                other logic kept out; the floorplan check   runs/
                                                         holds the band to 65%.
DR-7   101 west pins facing blocked channels:  serious   West pins only at the row-channel mouths    floorplan check of pin sides; global
       111 nets in 37 tracks                             and corners; APB front end in the row       route overflow
                                                         channels' west sections.
DR-8   SRAM address and mask pins have a       serious   Listed macro pins, an SDC limit, a run-time signoff electrical at every corner
       0.04 ns limit that no cell meets                  Liberty copy without the limit, buffers
                                                         near the pins.
DR-9   A 5% derate on typical-only SRAMs fails minor     10% derate on the macros; their paths are   signoff sdc check
       the sdc check                                     estimates.
DR-10  The final revision has 0.15 points of   minor     Final's added area held to 8.0% and         floorplan check on the final
       utilization margin                                checked at its first placement.             revision's placement (not run yet)
DR-11  A staging set locked for a frame stalls minor     Staging stays writable; only a second       bench run ``commit``
       or loses writes                                   commit while one is open gets PSLVERR.
DR-12  The throughput figure spans the frame   minor     The figure is the largest interval between  bench run ``workload``
       gap                                               output rows within a frame, rows 0 to 717.
DR-13  A frame start during the flush mixes    minor     Minimum vertical blanking stated; a frame   bench run ``flush_start``
       two configurations in row 719                     starting inside the flush is dropped whole.
DR-14  The 12-bit output wraps at full scale   minor     Round and clamp at 4,095.                   bench run ``clamp``, model
DR-15  A chain can end on a synchronizer's     minor     No chain ends on a synchronizer's first     floorplan and scan check; signoff
       first stage                                       stage.                                      crossings
DR-16  The raw buffer fits one access per port minor     Consecutive words alternate between the     bench on RTL with the macro model,
       per beat only with an interleave                  two macros of a pair.                       gatesim
R2-1   Final revision: a clipped bin's white   serious   Use ``max(R, 0.25)`` in the rebuild and the final revision's specification;
       sum clamps at 8,191 when the running              output multiply, so the largest colour sum  bench case of a clipped area on a low
       ratio is below 0.244, so a bluish lamp            fits 13 bits.                               ratio (not built yet)
       on an amber wall comes out black
R2-2   A commit during a reload after a pixel  serious   A granted reload is an open commit: the     bench run ``pix_reset``
       reset can load a mixed set, or be lost            pending bit is set and a commit gets
                                                         PSLVERR until the handshake closes.
R2-3   The idle target passes at about 21% if  minor     The 60 fps figure is the average over a     own power check, from the workload's
       the 60 fps figure is a window of rows             whole 1,375,000-cycle frame; idle is held   active and idle windows (not run yet)
       with no blanking (about 89 fps)                   to about 10.6% of active-row power.
=====  ======================================  ========  ==========================================  =====================================
