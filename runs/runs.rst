Runs
====

Each run that decided something has a record beside this table. Slacks are at
ss_100C_1v60 in ns, from the layout tool's own timing unless the record names
the sign-off command. Area is standard-cell area in um2, fill and decap aside.

=====  ==========================  ================  =======  =======  ======  ========  =====  =======
run    what                        stage reached     WNS      TNS      hold    overflow  DRC    area
=====  ==========================  ================  =======  =======  ======  ========  =====  =======
r01    NEIGHBORS sizing            synthesis         n/a      n/a      n/a     n/a       n/a    243,958
r02    first placement, N = 8      detailed place    +0.17    0        n/a     n/a       n/a    316,390
r03    placement, N = 12           detailed place    -0.13    -0.13    n/a     n/a       n/a    330,807
r04    one clock tree              clock tree        +0.27    n/a      +0.10   n/a       n/a    n/a
r05    macros on own trees         clock tree        +0.67    n/a      +0.10   n/a       n/a    n/a
r06    route, adjusted layers      global route      n/a      n/a      n/a     1,021     n/a    n/a
r07    route, no adjustment        detailed route    +1.22    0        +0.13   0         0      n/a
r08    RC fitted to extraction     ECO               +1.08    0        +0.15   0         0      n/a
r09    scan_out gates              ECO               +0.45    0        +0.11   0         0      n/a
r10    port buffer on scan_out[7]  ECO               +0.14    0        +0.13   0         0      n/a
r11    setup margin 0.2            ECO               +0.29    0        n/a     0         0      n/a
r12    setup margin 0.4            GDS               +0.549   0        +0.096  0         0      350,744
r13    whole sign-off of r12       sign-off          +0.549   0        +0.096  0         0      330,925
r14    gatesim, power, IR of r12   sign-off          +0.549   0        +0.096  0         0      330,925
r15    whole sign-off, recorded    sign-off          +0.549   0        +0.096  0         0      330,925
r16    clock skew, macros counted  own check         n/a      n/a      n/a     n/a       n/a    n/a
r17    idle power check            own check         n/a      n/a      n/a     n/a       n/a    n/a
r18    equivalence proof           proof             n/a      n/a      n/a     n/a       n/a    n/a
r19    memory clock chains         GDS               +0.154   0        +0.111  0         0      336,046
r20a   outline, 60 um channels     GDS               n/a      n/a      n/a     0         0      n/a
r20b   outline, 40 um channels     floorplan         n/a      n/a      n/a     n/a       n/a    n/a
r21    whole sign-off of r19       sign-off          +0.154   0        +0.111  0         0      336,046
r22    mutants, reset cases        function checks   n/a      n/a      n/a     n/a       n/a    n/a
r23    whole sign-off, r22 bench   sign-off          +0.154   0        +0.111  0         0      336,046
r24    make signoff, clean clone   sign-off          +0.154   0        +0.111  0         0      336,046
r25    fixed outline, pin limit    GDS               +0.988   0        +0.076  0         0      360,966
r26    one full frame              simulation        n/a      n/a      n/a     n/a       n/a    n/a
r27    idle breakdown, bank gates  own check         n/a      n/a      n/a     n/a       n/a    n/a
r28    whole sign-off of r25       sign-off          +0.988   0        +0.076  0         0      360,966
r29    make signoff, base commit   sign-off          +0.988   0        +0.076  0         0      360,966
r30    final revision layout       GDS               +1.018   0        +0.100  0         0      387,311
r31    final sign-off, rtl fails   sign-off          +0.335   0        +0.076  0         n/a    n/a
r32    whole sign-off of r30d      sign-off          +1.018   0        +0.100  0         0      387,311
r33    make signoff, v1.0 commit   sign-off          +1.018   0        +0.100  0         0      387,311
r34    make signoff, no tags       sign-off          +1.018   0        +0.100  0         0      387,311
r35    power step in two tools     own check         n/a      n/a      n/a     n/a       n/a    n/a
r36    spare gates, start layout   sign-off          +1.087   0        +0.085  0         0      393,581
r37    metal-only change, 1.1      sign-off          +1.088   0        +0.085  0         0      393,581
r38    make signoff, release 1.1   sign-off          +1.088   0        +0.085  0         0      393,581
r39    1.1 power breakdown         own check         n/a      n/a      n/a     n/a       n/a    n/a
r40    port and row-phase gates    sign-off          +0.800   0        +0.104  0         0      394,450
r41    each word read once         GDS               +0.915   0        +0.084  0         n/a    n/a
r42    layout priced for power     GDS               +0.782   0        +0.079  0         n/a    n/a
r43    bank gates, idle power      GDS               +0.576   0        +0.086  0         n/a    392,782
r44    whole sign-off, 2.0         sign-off          +0.576   0        +0.086  0         0      392,782
r45    make signoff, release 2.0   sign-off          +0.576   0        +0.086  0         0      392,782
r46    2.1 edit, physical checks   sign-off          +0.575   0        +0.087  0         0      392,782
r47    whole sign-off, 2.1         sign-off          +0.575   0        +0.087  0         0      392,782
r48    make signoff, release 2.1   sign-off          +0.575   0        +0.087  0         0      392,782
r49    10.000 ns, release 2.1 RTL  sign-off slack    -0.095   -0.186   +0.096  0         n/a    n/a
r50    line buffer addresses       sign-off slack    -0.174   -0.174   +0.086  0         n/a    n/a
r51    raw buffer addresses        sign-off slack    +0.827   0        +0.083  0         n/a    n/a
r52    sequencer clock gate        sign-off slack    +0.722   0        +0.096  0         n/a    n/a
r53    whole sign-off, 3.0         sign-off          +0.722   0        +0.096  0         0      424,137
r54    make signoff, release 3.0   sign-off          +0.722   0        +0.096  0         0      424,137
r55    releases 2.0, 2.1 rebuilt   sign-off          +0.576   0        +0.086  0         0      392,782
r56    releases 2.0, 2.1 in full   sign-off          +0.576   0        +0.086  0         0      392,782
r57    4.0 first placement         detailed place    -0.40    -10.31   n/a     n/a       n/a    n/a
r58    4.0 band height, regions    sign-off slack    +0.363   0        +0.108  0         n/a    n/a
r59    whole sign-off, 4.0         sign-off          +0.057   0        +0.106  0         0      475,352
r60    make signoff, 3.0 and 4.0   sign-off          +0.057   0        +0.106  0         0      475,352
r61    4.0 power, attempts 4-6     sign-off slack    n/a      n/a      n/a     n/a       n/a    n/a
r62    make signoff, 3.0 and 4.0   sign-off          +0.057   0        +0.106  0         0      475,352
r63    listed misses by item       floorplan check   n/a      n/a      n/a     n/a       n/a    n/a
r64    make signoff, 3.0 and 4.0   sign-off          +0.057   0        +0.106  0         0      475,352
r65    listed misses by side       floorplan check   n/a      n/a      n/a     n/a       n/a    n/a
=====  ==========================  ================  =======  =======  ======  ========  =====  =======

Areas of r02 and r03 include scan flip-flops and the buffers of repair_design.
Placement timing uses ideal clocks and placement parasitics. From r04 on, hold
is at ff_n40C_1v95. The r04 and r05 setup figures are the tree step's
estimates, r12's and r13's are the sign-off command's, and the rest the layout
tool's own extraction. r12's area is the layout tool's and r13's the sign-off
command's cell area figure for the same layout. From r19 on, slacks and areas
are the sign-off command's.

Each run was made from these commits. A run made before its scripts were
committed names the commit that holds the same files. The tags that the
records of r29 to r34 name were local to the working clone and are not part
of the repository: each release is named by its commit in the README's
release table.

=========  =========  ===============================================
run        commit     note
=========  =========  ===============================================
r01        8a16adc    RTL as committed, NEIGHBORS swept by synthesis
r02        none       a draft chroma unit, replaced before 8a16adc
r03        9177d42    first committed placement stages
r04-r12    7b139aa    clock tree, routing, ECO and GDS stages
r13        7b139aa    testbench between b874f22 and 26dab63
r14, r15   8d34579
r16        202158d
r17        423752e    r19 layout, parasitics of r19's sign-off run
r18        19efc7a    layout built on 62b499d at 4 threads
r19        62b499d    slack, electrical and clock skew checks only
r20a-b     49c6c07    outline settings given in the environment
r21        62b499d    rebuilt from the floorplan with the same DEF
r22        a68b303    testbench as committed with this record
r23        a68c659
r24        a06f9c0    fresh clone, empty build folder and HOME
r25        71c2f09    steps a to g made from working copies of the
                      flow between 68270ba and 587edee; h is 71c2f09
r26        68270ba    RTL of the freeze, with the full_frame case of
                      a458a22
r27        a3cb481    r25 layout, parasitics of a slack run of it
r28        71c2f09
r29        bfbfe06    fresh clone, empty build folder and HOME
r30        a77d34a    a to c on the flow of 12587c9 and working copies
                      before it, d on a77d34a
r31        ccff4de
r32        a77d34a    --release run on 50a4007, the same configuration
r33        4071099    fresh clone, empty build folder and HOME; the
                      first v1.0, moved to r34's commit
r34        26760ab    fresh clone without tags, empty build folder
                      and HOME; v1.0
r35        cf07a56    r32 layout, parasitics and activity; scratch
                      scripts described in the record
r36        d518fd7    the start layout of every metal-only change
r37        65cc39d    start layout of r36 rebuilt from d518fd7
r38        23c75f9    fresh clone without tags, empty build folder
                      and HOME; release 1.1
r39        d70d4f1    r37 layout, parasitics and activity
r40        3c6166f    RTL of 39fa743; layout built with the flow
                      of 3c6166f before it was committed
r41        90ffecb    with runs/r41_read_once.patch applied
r42        957b580    r40's netlist, with FLOW_STAGE_SETTINGS
r43        3d43b86    layouts v5 to v8, the flow of f032675
r44        93a54d1    working checkout, base layout already built
r45        12e9302    fresh clone without tags, empty build folder
                      and HOME; release 2.0
r46        f6782dc    cluster trials in scratch folders before it;
                      the edit and checks by its make rules
r47        cbdc7b1    working checkout of 68e7c90 with the files of
                      cbdc7b1; own checks by cbdc7b1's rules
r48        b2a9a33    fresh clone without tags, empty build folder
                      and HOME; release 2.1
r49        35d15e2    path groups of release 2.1 from its layout of
                      r47 and the constraints of b2a9a33
r50        d0daa91    the line buffer's change alone, made from a
                      working copy
r51        d0daa91
r52        cca26bc
r53        235abc2    working checkout, base layout already built
r54        5832734    fresh clone without tags, empty build folder
                      and HOME; release 3.0
r55        cb04fcb    make release_2_signoff, extract of b2a9a33;
                      the fix of 82614a4 for the failed steps
r56        0b65d08    make release_2_signoff in full, extract of
                      b2a9a33
r57        cd8dc20    crossing count and placements in scratch
                      folders before it
r58        9c289ad    band heights and regions in scratch folders;
                      the kept layout with the flow of 9c289ad
r59        3c8f699    layout files of aa14e24 (DEF 1753dd91); the
                      trials before it with 4c20762 and working copies
r60        9831d18    fresh clone without tags, empty build folder
                      and HOME; releases 3.0 and 4.0
r61        8bd100d    trials in scratch folders with the flow of
                      8bd100d (attempt 6: 75ae922); buffer table
                      of a66e822
r62        9c872e1    fresh clone without tags, empty build folder
                      and HOME; releases 3.0 and 4.0
r63        91b757d    working checkout; release 4.0 rebuilt to DEF
                      1753dd91; runs/r63_listed_miss_cases.sh
r64        678bd24    fresh clone without tags, empty build folder
                      and HOME; releases 3.0 and 4.0
r65        00665de    working checkout; release 4.0's layouts of
                      DEF 1753dd91; r63's script, record in r63's
=========  =========  ===============================================
