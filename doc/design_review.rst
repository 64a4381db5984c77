==============================================================================
Polkadot-EQ engine design review
==============================================================================

1. Scope
========

The plan of the engine was reviewed against the customer requirements before
design work began, by reviewers who had no part in it and who worked concrete
cases through it by reading and arithmetic. A second review of the plan added
finding R17. Each finding below gives the failing case, its severity, the fix
taken into the specification or the reason for none, and the bench run, check
or flow run that covers it. The bench runs are named as in the specification,
section 13.

2. Findings
===========

The findings are listed in the table below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Window sums, the unwrap's previous index and the quadrant count are
       recurrences. A random start value stays in a sum for ever (sums of 100
       and 150 with start values 300 and 0 pick the wrong phase for good),
       and an unknown quadrant count keeps ``out_data`` unknown.
     - Serious
     - The internal reset clears every register that feeds back on itself
       (specification 3.2).
     - Bench runs ``reset`` and ``start``; gate simulation from random and
       all-ones starts; the four-state reset simulation.
   * - R2
     - Taps and histories without reset. From an all-equal start both outputs
       are equal and the filters never separate the polarizations. A random
       older T/2 sample adds a false update.
     - Serious
     - Reset loads unit centre taps on XX and YY and zero elsewhere, and
       clears the FIR history and the held older sample (specification 3.2,
       8.1).
     - Bench run ``convergence``; every run in gate simulation from random
       starts.
   * - R3
     - A configuration bank gated on its decoded write sees no clock edge
       during reset, so a freeze bit that powered up set stays set.
     - Serious
     - Every gated bank with a reset value has gate enable = load enable or
       reset.
     - Bench run ``start`` (reset only, taps must adapt); mutants on the gate
       enables.
   * - R4
     - The read address is issued one clock before its data is used, so an
       odd write-to-data delay puts the read and the write of a clock in one
       bank.
     - Serious
     - The write address and the read address of a clock differ by an odd
       number. The write-to-data delay is then even, and a line with an odd
       delay adds a register (specification 9.2).
     - Assertion in ``eq_delay_line``; every bench run exercises the delays
       24, 32 and 34.
   * - R5
     - Regions of equal thirds put about 63% and 65% of the free area under
       cells in the west and centre before scan and repair, and the centre
       passes 70% after scan.
     - Serious
     - Regions sized by their units' cell area, about 42%, 42% and 16% of the
       core width.
     - Floorplan check (density per region) and the placed run record.
   * - R6
     - Three 64x28 SRAMs per edge with their 8 um pin channel need about
       68 um, more than a third of the core.
     - Serious
     - A stacked column of three on each edge, pin edges facing the window
       sums.
     - Floorplan check (legal macros, channel at each pin edge) and global
       route without overflow at the macro pins.
   * - R7
     - The stage budget used 20 ps of skew against the 40 ps goal and left out
       about 25 ps of clock OCV, so logic has about 685 ps, not 730.
     - Serious
     - A 685 ps logic budget, and 45 ps more setup uncertainty in the flow
       until the clock tree is built.
     - Placed timing of the trial netlist, and the first run after the clock
       tree compared with it.
   * - R8
     - A 160 by 80 um core with 1 um margins gives a die of 1.976:1, outside
       the limit of 1.98 to 2.02.
     - Serious
     - The die is exactly 2:1 and the x margin is twice the y margin.
     - Floorplan check and the ``die_aspect`` goal of every sign-off run.
   * - R9
     - A tap position counter that advances every clock meets a regular gap
       pattern (one idle beat in three) on the same position every time.
     - Minor
     - The position advances on every valid error (specification 8.2).
     - Bench run ``gaps`` (all twelve taps move).
   * - R10
     - The window of symbol m (m - 16 to m + 15) is complete 15 clocks after
       the symbol, not 16.
     - Minor
     - The span is stated and the row is 15 clocks, 39 in total
       (specification 9.1).
     - Bench run ``latency`` (loop latency asserted at 44 or fewer).
   * - R11
     - Every SDFH stage inverts, so only a chain of odd length inverts its
       data.
     - Minor
     - The scan shift simulation takes each chain's polarity from its
       stitched length.
     - Scan shift simulation, seen to fail on a chain with the wrong
       polarity.
   * - R12
     - A single 1.6 ns shift budget would set -min too and check no hold at
       the chain ends.
     - Minor
     - -max 1.6 ns and -min 0 in shift mode.
     - The sign-off ``sdc`` check in shift mode.
   * - R13
     - The 60 ps early SRAM clock shrinks to about 35 ps at FF, leaving 0 to
       14 ps of hold under the ECO's 10 ps uncertainty.
     - Minor
     - The SRAM clock offset is set for at least 10 ps of hold slack at FF
       under 10 ps of uncertainty.
     - Hold at FF in the first full pass and in the ECO revision; the own
       check ``sram_hold_ff`` measures it (-3.8 ps in r10; +15.7 ps on both
       revisions of r19 and of r22, the release run).
   * - R14
     - The 3% IR limit would be shared with the chip and cut to 1% for the
       engine.
     - Not adopted
     - The engine is the only level of this project and 3% per rail is its
       own specified limit from its M9 pins. Feeding only at the strap ends on
       the north and south edges is harsher than bumps over the block. The
       integration notes state that the chip holds the M9 straps at the
       engine's edges within its own budget.
     - Sign-off ``ir`` with sources at the strap ends only.
   * - R15
     - The locked limits lack the reset crossing and the ECO level.
     - Not adopted
     - Crossings follow the implementation and stand in the project's own
       configuration. The ECO limits are locked with the ECO.
     - Sign-off ``crossings``; the ECO configuration.
   * - R16
     - The cells ceiling is twice the planned 52,000.
     - Not adopted
     - Synthesis settings alone move the count by half. The count is brought
       near 52,000 by ``BPS_PHASES`` and reported against 52,000 at every
       synthesis.
     - Synthesis record in runs/.
   * - R17
     - An idle gap of 32 beats or more empties every window sum, the tie rule
       then picks index 0, and an unwrap that advances on bubbles reads the
       resumed index (8 before the gap, 9 after) as a jump of more than half
       the phases, a lasting 90-degree slip that the LMS cannot correct.
     - Serious
     - The unwrap updates its previous index and quadrant count only on valid
       symbol slots, and a bubble carries the held phase (specification 6.5).
     - Bench run ``gaps`` (40-beat gaps with the index moving from 8 to 9,
       checked against the transmitted symbols); the model's own test shows
       the slip when the unwrap is updated on bubbles.

3. Review of the second full pass
=================================

The routed result of run r10 was reviewed from its reports, and ten findings
were raised against it. Each is answered in the table below by its number.
Figures named "r10" come from that run's sign-off, those named "tree
trials" from placement estimates on r10's placed database, recorded in the
third-pass record in runs/. Run r17, the first to end in SIGNOFF PASS, is
recorded in the fifth-pass record, run r19, which rebuilt the same base
and signed off both revisions, in the sixth-pass record, and run r22, one
``make signoff`` on one commit that did the same for release 1.0, in the
seventh-pass record.

.. list-table:: Findings on run r10
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Finding
     - Answer
     - Status and evidence
   * - 1
     - Stock clock tree: skew 46.9 ps, insertion 385.7 ps, gated branches
       early and the FIR leaves late.
     - The clk pin is on the north edge above the flops' centre of mass, the
       tree is built of SLVT buffers with BUFx12 leaves over 35 um clusters,
       a BUFx24 at the port drives the run to the roots without the tree
       builder's clock-net repair (which had strung four BUFx3 along it),
       and a leaf balance step resizes leaves outside a 6 ps band.
       Insertion counts from the clk pin. ``make clock-groups`` reports the
       latency of the ungated tree, each clock gate's group and the SRAMs
       at SS and FF.
     - Met in r17: skew 38.1 ps, insertion 294.5 ps at SS. r14 had missed
       with 50.3 and 304.7 ps. The change that closed it was the SRAM clock
       taps (row 5): the SRAM buffers no longer load the trunk nets, which
       took the flop spread at placement from 48.1 to 39.5 ps. The leaf
       balance still does not converge in four rounds, and eight rounds
       did no better (fifth pass record, section 3).
   * - 2
     - Setup on the FIR sums, 22 SLVT gates.
     - After the tree changes r13 still missed by 14.8 ps on the FIR sums.
       Synthesis maps the whole FIR module in one ABC run and brings every
       path to about 830 ps; with each filter position's products and sum
       in a module of its own (commit a0da470, no change of function, no
       new stage) the products came out 69 ps and the sums 97 ps shorter
       in synthesis, for 3% more cells.
     - Met in r14: setup +5.6 ps at SS on the routed layout, worst path now
       in the tap bank's coefficient update. r14 missed the frozen outline
       for another cause (row 11).
   * - 3
     - Stage correlation between placement, global route and routing.
     - Per-layer wire RC and the clock wire RC were fitted to r10's
       extraction and are sourced by every stage (record "Parasitic
       calibration" in runs/).
     - Done. In r13 global route read -19.8 ps against -13.4 ps routed, in
       r14 +0.1 ps against +1.6 ps.
   * - 4
     - Repair after routing could only swap Vt.
     - The closure stage repairs with added and resized cells on the routed
       database, legalizes only what changed, destroys and reroutes the
       touched nets, and checks that clock and power wiring are unchanged.
       Its rebuffering stopped with RSZ-0074 on r13 and r14, and buffer
       removal then crashed on the same net, so the stage falls back to
       sizing and pin swaps when RSZ-0074 stops it.
     - Done. r14: 5 cells added, 1 swapped in Vt, 12 nets rerouted, 0
       markers, clock and power unchanged, setup +1.6 to +5.6 ps. In r13
       its estimate (+2.6 ps) did not hold after the reroute (-14.8 ps).
       On r16 the router stopped with DRT-1231 at a pin of an untouched
       net; the stage now reroutes that net too and runs the router again
       (r16 then ended with 0 markers). r17: 1 cell added, 1 resized, 3
       swapped, 14 nets rerouted, 0 markers, setup from -4.6 to +5.7 ps.
       The ECO revision reroutes with every clock net held as special
       wiring, after the router had rewired two clock nets in the ECO of
       r17; in r19 it rerouted 354 nets to 0 markers with all 376 clock
       wires unchanged. Made on the functional ECO, it routes every signal
       net from its guide, since the touched nets alone stayed at 636
       markers there (r53: 0 markers). Both ECO levels end in a routed
       touch-up by Vt swaps, which changes no wire: in r54 the functional
       ECO's three swaps took setup at SS from -0.05 to +5.45 ps and its
       worst data transition from 111.7 to 100.9 ps (stage's extraction),
       and its sign-off then passed.
   * - 5
     - Five FIR data pins over 110 ps.
     - Repair uses a fan-out limit of 16 and a slew margin; the post-route
       repair and the ECO lift the case on ``scan_en`` for slew repair.
     - Met in r17: no pin over 110 ps at any corner, worst 90.8 ps. r14's
       one miss, an SRAM clock buffer's input at 115.5 ps on a 120 um run
       from its tree net, is answered by a tap buffer on every run over
       30 um. The base leaves 13 data nets over 80 ps for the ECO
       revision (flow extraction).
   * - 6
     - ``rtl``: 685 registers unmatched, six different.
     - Constant and duplicate register bits were taken out of the RTL and
       the two unpacked arrays packed.
     - Done: ``rtl`` passes in r13 and r14.
   * - 7
     - ``scan_en`` is timed in neither mode.
     - ``make scan-enable`` times it by standalone OpenSTA against the 4 ns
       test clock with the 1.6 ns port budget, without case analysis, at
       SS and FF, and fails on a late ``scan_en``.
     - Done in r14: setup +1,591.9 ps, hold +51.5 ps at SS and +10.5 ps at
       FF, worst slew 65.1 ps. r10 had missed setup by 1.6 ns through a
       132-deep buffer chain; r13, with the fan-out limit, missed only on
       one clock-gate SE pin at 110.1 ps (row 5).
   * - 8
     - SRAM hold under 10 ps with the lead measured against the mean
       arrival.
     - The mean-arrival lead stays. Every hold repair of the flow puts
       20 ps of hold uncertainty on the SRAM clock pins (the ECO's 10 ps
       and the 10 ps of slack asked at FF), so the base itself leaves the
       slack at each SRAM input.
     - Met in r17: ``sram_hold_ff`` +15.7 ps on the base, with 10 SRAM
       inputs driven by hold buffers. r13 had +15.4 ps and r14 +2.5 ps.
   * - 9
     - Scan pins at the south of their edges.
     - Each chain's ``scan_in`` and ``scan_out`` is placed at the middle of
       its band among the stream pins.
     - Done in r13 and r14; the scan shift simulation passes 8 of 8 chains.
   * - 10
     - Own-check faults of skew, insertion and SRAM hold not yet seen to
       fail on a passing database.
     - They can only show once those checks pass.
     - In r17 every own check passes on the routed base. Each of the 11 own-check faults,
       those of ``clock_skew``, ``clock_insertion`` and ``sram_hold_ff``
       among them, fails its own check alone (``make own-checks-fault``).
       The fault of ``clock_skew`` first failed ``clock_insertion`` too, as
       it hung a flop on the clk port's net; it now hangs it on a tree
       root's output.
   * - 11
     - (found in r14) The floorplan sized the core from the synthesized
       cell area, so the RTL change of r14 grew the die to
       241.920 x 120.960 um.
     - The floorplan takes the frozen 436-row core whatever the cell area.
     - Met in r17: the die is 239.760 x 119.880 um (``goals``), and the
       run's figures are recorded.

4. Review of the release 1.3 plan
=================================

The plan of release 1.3, the quality readback made as a functional ECO on
release 1.2's routed base, was reviewed by reading against the
requirements and release 1.2's records. Its five findings are answered
below. The runs are recorded in the tenth-pass record in runs/.

.. list-table:: Findings on the release 1.3 plan
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Finding
     - Answer
     - Status and evidence
   * - Q1
     - The smallest sum alone does not measure quality: bubbles, requests
       and slots before reset count 0, so a read after reset or in a burst
       reads low.
     - The reply also carries the count of valid symbols in the same
       window (specification, section 6.6; interface, section 3.3).
     - The copy's ``quality`` run covers read bursts, periodic gaps, reads
       after reset, across a phase slip and with ``PHASE_READ``, each
       reply's sum and count checked; it passes on the patched RTL and in
       r50's sign-off on the final netlist (``gatesim``), and fails on a
       planted count fault (``make feco-bench-fault``).
   * - Q2
     - The functional ECO had no timing repair; new scan links and the
       ECO revision's thin FF hold margin are at risk.
     - The stage locks every base cell before legalizing, stitches new
       flops after a flop of their own leaf, and repairs slew, setup and
       hold in both modes; the ECO revision's hold margin rises to 3 ps.
     - Open. r50's paths through the change meet setup by 102.6 ps and hold
       by 10.8 ps at FF; sign-off misses setup by 0.043 ps on the tap bank
       and slew on 2 pins (``signoff/pending``). The ECO revision on it is
       not yet signed off.
   * - Q3
     - A check of "nothing outside the cone" fails a correct ECO.
     - The stage lists its edits by kind, and ``make feco-edits`` fails on
       any difference from the base that no listed edit of a matching kind
       covers.
     - The check's three faults each fail their own rule alone on a
       stand-in database; the run on r50 is in ``runs/r50/``.
   * - Q4
     - New sinks on frozen leaves against 1.0 ps of own skew.
     - Leaves are chosen from a per-leaf arrival report, 3 ps inside the
       spread at both ends with 5 ps of hold, at most two new sinks each;
       skew, insertion and hold are checked before routing.
     - r50: 31 leaves, skew and insertion 39.0 and 290.4 ps before and
       after, each leaf 0.2 to 0.5 ps later (``runs/r50/feco_leaves.rpt``);
       sign-off skew 37.1 ps against 37.0 ps in release 1.2.
   * - Q5
     - CI holds only the base's constraints early.
     - CI runs ``signoff --early`` on all three levels and the copy's bench,
       coverage and mutants.
     - r50ci: ``early``, ``early-feco``, ``early-eco`` and
       ``function-feco`` pass; 36.4 minutes on seven cores against the aim
       of 20.
