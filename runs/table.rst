==============================================================================
Run table
==============================================================================

Every run of the flow that decided something is listed below, failed ones
too. Up to r05, WNS and TNS are setup at the slow corner with ideal clocks
and 45 ps of extra setup uncertainty in place of the clock tree, and hold is
the worst of the slow and fast corners before any hold repair. From r06 on
they are the sign-off command's figures on the routed layout, hold the worst
of every corner in both modes. Overflow is that of global routing, DRC the
router's markers left after detailed routing. Area is standard cell area
(um2) after the stage, fill aside.

=====  ======================  ========  ===========  ==========  ========  ==========  ======  ===========
Run    Stage reached           Phases    WNS (ps)     TNS (ps)    Hold      Overflow    DRC     Area (um2)
=====  ======================  ========  ===========  ==========  ========  ==========  ======  ===========
r01    synthesis               16        --           --          --        --          --      13,509.7
r02    synthesis               12        --           --          --        --          --      12,508.1
r03    detailed placement      12        -437.4       -153,746    -10.6     not run     --      15,077
r04    detailed placement      12        -31.5        -495.3      -11.9     not run     --      14,579
r05    detailed placement      12        -31.5        -495.3      -11.9     not run     --      14,579
r06    GDS, whole sign-off     12        -16.9        -29.3       +0.3      0           13      14,813
r07    whole sign-off again    12        -16.9        -29.3       +0.3      0           13      14,813
r08    CI on a clean clone     12        --           --          --        not run     --      --
r09    GDS, whole sign-off     12        -13.8        -49.9       -1.3      0           36,845  14,884
r10    GDS, whole sign-off     12        -7.2         -7.9        +1.2      0           0       14,870
r11    CI on a clean clone     12        --           --          --        not run     --      --
r12    clock tree (stopped)    12        --           --          --        not run     --      --
r13    GDS, whole sign-off     12        -14.8        -47.1       +3.2      not read    0       14,938
r14    GDS, whole sign-off     12        +5.6         0           +4.0      not read    0       14,863
r15    CI on a clean clone     12        --           --          --        not run     --      --
r16    post-route repair       12        +1.5         0           +2.0      not read    0       --
r17    GDS, whole sign-off     12        +5.7         0           +2.2      not read    0       14,820
r18    CI on a clean clone     12        --           --          --        not run     --      --
r19    GDS, whole sign-off     12        +5.7         0           +2.2      not read    0       14,820
r19    ECO revision sign-off   12        +5.9         0           +1.9      --          0       14,830
r20    CI on a clean clone     12        --           --          --        not run     --      --
r21    CI on a clean clone     12        --           --          --        not run     --      --
r22    GDS, whole sign-off     12        +5.7         0           +2.2      not read    0       14,820
r22    ECO revision sign-off   12        +5.9         0           +1.9      --          0       14,830
r23    CI on a clean clone     12        --           --          --        not run     --      --
r24    global route (stopped)  12        +0.1         0           +8.0      0           --      --
r25    clock tree (trial)      12        -0.1         -0.1        +6.6      not run     --      --
r26    repair (trial)          12        -8.4         -99.5       -7.2      not run     --      --
r27    clock tree (trial)      12        +3.0         0           +5.6      not run     --      --
r28    global route (stopped)  12        --           --          --        --          --      --
r29    global route (probe)    12        --           --          --        --          --      --
r30    GDS, whole sign-off     12        +5.7         0           +2.2      0           0       14,820
r31    CI on a clean clone     12        --           --          --        not run     --      --
r32    CI on a clean clone     12        --           --          --        not run     --      --
r33    placement (trial)       12        -403.4       -82,791     -8.5      not run     --      --
r34    measurements            12        --           --          --        --          --      --
r35    repair (trial)          12        -5.3         -64.9       -11.7     not run     --      --
r36    synthesis of one unit   12        --           --          --        --          --      --
r37    clock tree (trial)      12        +2.0         0           +3.6      not run     --      --
r38    GDS, base sign-off      12        +0.06        0           +4.1      0           0       13,159
r39    clock tree (trial)      12        +0.6         0           +3.4      not run     --      --
r40    clock tree (trial)      12        +0.3         0           +3.7      not run     --      --
r41    CI on a clean clone     12        --           --          --        not run     --      --
r42    placement (trial)       12        -95.8        -4,332      -6.7      not run     --      --
r43    ECO on r38, sign-off    12        +2.0         0           +0.55     --          0       13,167
r44    GDS, base sign-off      12        +0.09        0           +4.1      0           0       13,159
r45    repair (trial)          12        -7.0         -96.1       --        not run     --      --
r46    GDS, base sign-off      12        +0.09        0           +4.1      0           0       13,159
r46    ECO, sign-off           12        +2.4         0           +0.52     --          0       13,167
r46b   GDS (repeat of r46)     12        --           --          --        0           --      --
r46c   ECO (repeat on r46)     12        --           --          --        --          0       13,167
r47    GDS, base sign-off      12        +0.09        0           +4.1      0           0       13,159
r47    ECO, sign-off           12        +2.4         0           +0.52     --          0       13,167
r48    functional ECO, sign.   12        +0.08        0           +4.1      --          0       13,194
r49    functional ECO (stage)  12        --           --          --        --          0       --
r50    functional ECO, sign.   12        -0.043       -0.043      +5.2      --          0       13,206
r50ci  CI on a clean clone     12        --           --          --        not run     --      --
r52    GDS, base sign-off      12        +0.09        0           +4.1      0           0       13,159
r52    functional ECO, sign.   12        -0.043       -0.043      +5.2      --          0       13,206
r52    ECO on the functional   12        --           --          --        --          636     --
       ECO (stage)
r52ci  CI on a clean clone     12        --           --          --        not run     --      --
r53    ECO on the functional   12        +2.1         0           -1.2      --          0       13,223
       ECO, sign-off
r53ci  CI on a clean clone     12        --           --          --        not run     --      --
r54    functional ECO, sign.   12        +5.45        0           +5.3      --          0       13,206
r54    ECO on the functional   12        +4.0         0           +1.1      --          0       13,232
       ECO, sign-off
r54ci  CI on a clean clone     12        --           --          --        not run     --      --
r55    base sign-off again     12        +0.09        0           +4.1      --          0       13,159
r55    functional ECO, sign.   12        +5.45        0           +5.3      --          0       13,206
r55    ECO, routed repair,     12        +4.0         0           +2.4      --          0       13,236
       sign-off
r55ci  CI on a clean clone     12        --           --          --        not run     --      --
=====  ======================  ========  ===========  ==========  ========  ==========  ======  ===========

Records: r01 and r02 in the synthesis and sizing record, r03 and r04 in the
trial placement record. The RTL logic is that of commit 2a33d3c in every run
(r04 was synthesized from commit fe3fdbf, which only sets the default of
``BPS_PHASES`` to 12). r03 and r04 differ only in the global placement
setting named in their record. r05 is the CI entry point run on a clean
clone of commit aa086d6, whose flow scripts are those of r04. It repeated
r04's figures exactly. r06 is the first full pass to GDS with the whole
sign-off run, on the flow of commit 0404303, and r07 the whole sign-off run
again on the same layout after the bench and crossing fixes of that commit
(first full pass record). r08 is ``.ci/run`` on a clean clone of commit
e22ed90, whose eight steps passed. r09 is the second pass to GDS on the flow
of commit 93ca79d, whose closure stage dropped the router's patches (DRC
column: the sign-off command's router markers). r10 takes r09's placement
through a clock tree with 25 um leaf clusters to GDS on the flow of commit
f0e48d3, and ran ``make signoff`` (second full pass record). r11 is
``.ci/run`` on a clean clone of commit ee4e41a, whose eight steps passed in
31 minutes.

r12 is a trial of the third pass's flow that stopped in its tree stage
(third pass record). r13 is the first full run of that flow, and r14 the
same flow on the RTL of commit a0da470, whose FIR positions are modules of
their own (fourth pass record); r14's die followed the cell area and missed
the frozen outline. r15 is ``.ci/run`` on a clean clone of commit 9d927c6,
whose ten steps passed in 36 minutes. r16 ran the frozen outline of
commit 4024d0e and stopped in its post-route repair on DRT-1231; its
figures are those of detailed routing, from the flow's extraction. r17
is the first run of the fifth pass's flow (commit cbc43c5), from an empty
build folder, and the first to end in SIGNOFF PASS for the base revision;
its ECO revision stopped on the ECO stage's frozen-wiring check (fifth pass
record). r18 is ``.ci/run`` on a clean clone of commit 4213b7e, with only
the system's directories on the path, whose ten steps passed in 41
minutes. The ECO stage of commit d63f35c, which holds the clock wiring
while the router runs, was then run on r17's routed base: its sign-off
passed every check but ``rebuilt`` and ``record`` (sixth pass record,
section 3). r19 is the release run: a clean checkout and an empty build
folder through the flow, the ECO revision and the steps of ``make
signoff``, with both revisions in SIGNOFF PASS (sixth pass record); its
base equals r17's, and its ECO row gives the ECO revision's hold with
10 ps of uncertainty. The overflow of global routing was not read in
r13, r14, r17 and r19, whose detailed routing ended with 0 markers.
r20 is ``.ci/run`` on a clean clone of the release commit e82598b, with an
empty HOME and only the system's directories on the path, whose ten steps
passed in 35 minutes on 4 threads. r21 is the same on a clean clone of commit 82779c2,
whose ``.ci/run`` gives ``make test`` 8 of the machine's 15 cores: ten
steps passed in 28.5 minutes. r22 is the release run of commit 8224c9c:
one ``make signoff`` with its two lanes on a clean clone and an empty
build folder, which built both revisions as r19 did and ended with every
step passed and both in SIGNOFF PASS (seventh pass record). r23 is
``.ci/run`` on a clean clone of the same commit, run beside r22's flow:
ten steps passed in 35 minutes.

r24 to r32 belong to the eighth pass record. r24 is release 1.0 (commit
8224c9c) again on a clean clone, stopped in its closure stage; its row
gives the global-route stage's own figures, with estimated parasitics.
Its overflow is read as 0 because the flow's global routes run without
``-allow_congestion``, under which the router stops on any overflow that
it cannot remove, and no congestion report was written. r25 and r27 are
trials of the clock tree on r24's repair database, r26 a trial of Booth
multipliers to the repair stage, each row with that stage's own figures
(before hold repair for r26). r28 was stopped in its first repair; r29
measured power recovery on r24's global-route database without routing.
r30 is the release run of commit 6767116, whose base repeated r22 byte for byte in its DEF and netlist; its power goal is open. r31 and r32 are ``.ci/run`` on
clean clones of commits 6767116 and 6af04c5, run beside r30's flow: nine
steps passed in 28.5 and 25.4 minutes. r33 is an RTL trial of the FIR's
complex products in three multiplications, to global placement.

r34 to r45 belong to the ninth pass record. r34 measured release 1.1's
routed base (r30) without running the flow. r35 is an RTL trial of the FIR
with registered pre-adds, to the repair stage, its row with that stage's
figures before hold repair. r36 synthesized the derotator alone. r37 took
the paired rotators from synthesis to the clock tree, and r39 and r40 built
that tree again from r37's repair database with two changes to the tree
step; their rows give the tree stage's own figures. r38 is ``make signoff
SIGNOFF_LANES=2`` on a clean clone of commit e26ca8c; its row gives the
base's sign-off figures, with overflow read as for r24. Its base sign-off
failed only on the committed views, a stale pending row and the recorded
figures, and its ECO revision was not built. r41 is ``make test
TEST_LANES=2`` on a clean clone of the same commit, beside r38's flow: all
eleven steps passed in 24 minutes. r42 took commit 5a441a0 (pairs and square
sums) to global placement, its row with that stage's figures. r43 made the
ECO revision on r38's routed base and signed it off (SIGNOFF PASS); its
hold is at FF under the ECO revision's 10 ps uncertainty. r44, ``make
signoff SIGNOFF_LANES=2`` on a clean clone of commit c504655, rehearsed
the release run: its base passed every check but ``rebuilt``, since its
routing differs from r38's after one step of the repair stage mirrored two
cells otherwise; its ECO lane was stopped. r45 ran the repair stage four
times from r44's placed database; its row gives the stage's own figures
without ``optimize_mirroring``, whose two runs were equal, while the four
runs with it gave four results.
r46, ``make signoff SIGNOFF_LANES=2`` on a clean clone of commit 797cee2
(cells mirrored in a fixed order), built both revisions; each sign-off
passed every check of its layout and failed on the committed views of the
earlier candidate, and the ECO revision also on its recorded moved share.
r46b, ``make gds`` on a second clean clone of the same commit beside it,
wrote the same routed DEF, netlists and parasitics; its row has no
sign-off figures, since none was run on it.
r46c ran the ECO stage alone again on r46's routed base (commit 5c1576b)
and wrote r46's ECO revision again; no sign-off was run on it, and its
area is that of the equal database. r47, the release run of release 1.2,
``make signoff SIGNOFF_LANES=2`` on a clean clone of commit 5c1576b beside
the locked limits, rebuilt r46's layouts in both revisions and ended in
SIGNOFF PASS for both, with ``signoff run --release`` run after it
(ninth-pass record, section 13).
r48 made release 1.3's functional ECO on r47's routed base by the stage
``flow/feco.tcl`` (commit 603d715, run by hand and adopted by make's
stamps) and signed it off: it failed on three faults of the stage, a
widened cast in the added count, one ``scan_en`` branch loaded with every
new flop, and a short at a new flop's pin. r49 ran the stage again with
those fixed (commit 0de4d2b) and was stopped before sign-off on a slew of
379 ps, so its row has only the router's markers. r50 (commit 18ac2d2)
added slew repair; its sign-off passed every function check and failed on
2 pins over 110 ps, setup at SS by 0.043 ps and the same short (tenth-pass
record, section 6). Its TNS is that of its one missing endpoint. r50ci is
``make test TEST_LANES=2`` on a clean clone of the same commit on seven
cores beside r50: all checks of the sources passed, and the floorplan
fault step failed on the new edit faults until commit 7f9cca1 (tenth-pass
record, section 7).
r52 rebuilt release 1.2's base on an empty build folder (commit 37697e1,
its DEF and netlist equal r47's) and the functional ECO on it, with r50's
figures, and signed both off: the base passed and the functional ECO
ended open on its pending rows. The ECO revision's stage on that
functional ECO (commit bc944ca) stopped on 636 router markers, so its row
has no timing (eleventh-pass record, sections 4 and 5).
r52ci is ``make test TEST_LANES=2`` on a clean clone of commit dea09e0,
alone on the machine's 15 cores: 14 of 14 steps passed in 19.7 minutes.
r53 ran the ECO revision's stage on r52's functional ECO with every
signal net routed from its guide (commit 3144b4b), after the incremental
route had stayed at 636 markers once more, and signed it off: it failed
on 14 pins over 80 ps, hold at FF by 1.2 ps, the functional ECO's short
and eight spacing items at held clock wires (twelfth-pass record).
r53ci is ``make test TEST_LANES=2`` on a clean clone of commit 32b89be,
alone on the machine's 15 cores: 14 of 14 steps passed in 21.7 minutes.
r54 built the functional ECO again on r52's base with its new cells
legalized off clock wires and a routed touch-up by Vt swaps (commit
9eb0383), and it signed off; the ECO revision on it (commit 4e8b302) routed
clean and its sign-off ended open on one net at 83.49 ps against 80 ps
(thirteenth-pass record). r54ci is ``make test`` in one lane on seven
cores of a clean clone of commit 39c7f77, beside r54's ECO stage: 14 of 14
steps passed; its 40.4 minutes time no CI layout.
r55 signed off the base again on r52's layout (commit 0ab9df3), built the
functional ECO again with its corrected edit list (commit f69117c), which
gave r54's database byte for byte, and passed r54's routed ECO revision
through the new routed repair stage (commit 19abe22). All three levels
ended in SIGNOFF PASS, and ``signoff run --release`` passed on each at
commit 5c04466 (fourteenth-pass record). r55ci is ``make test TEST_LANES=2`` on a clean
clone of commit 9ca3c84, alone on the machine's 15 cores: 14 of 14 steps
passed in 22.3 minutes.
