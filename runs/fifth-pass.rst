==============================================================================
Fifth pass: post-route reroute, SRAM clock taps, SRAM hold guard, run r17
==============================================================================

1. Summary
==========

Run r17 took the flow of commit cbc43c5 from an empty build folder to a GDS
and ended in SIGNOFF PASS for the base revision ``eq_engine``: setup +5.7 ps
at SS, hold +2.2 ps at FF, no pin over 110 ps, the frozen 239.760 x
119.880 um die, DRC, LVS and IR clean, and its figures recorded. Every own
check passes, clock skew (38.1 ps) and insertion (294.5 ps) among them for
the first time. Three flow changes since r16 carry it: the post-route
reroute that survives DRT-1231 (section 2), the SRAM clock taps and the
SRAM hold guard (section 3). The ECO revision's stage on r17 stopped on its
own frozen-wiring check, because the router rewired two clock leaf nets
(section 5), so the ECO revision is not signed off on r17.

2. Post-route reroute on r16's routed database
==============================================

Run r16 (frozen outline, commit 4024d0e) stopped twice in its post-route
repair, about a minute into detailed routing, with DRT-1231 ("Pin ... does
not have access point") at the scan input of
``phase[9].rotator/polarization[1].quadrature_low[0]``, a flop on a net
that the repair had not touched (``runs/r16/closure_stop.txt``). The repair
had resized three cells in the tap bank and the FIR and swapped one FIR
cell's Vt, none of them near that flop. A retry that read the pin from the
stage's log (commit af6bafe) did not act, as the log file did not yet hold
the line when the stage read it; it was reverted.

Commit 56b1c2e captures the router's messages in the session
(``utl::teeStringBegin``), and on DRT-1231 destroys the wire of each named
pin's net, which the router then routes with fresh access points, and runs
the router again, at most three times; a clock net named there stops the
stage. The same commit also reroutes the data nets of cells swapped to
another Vt, whose access points belong to the old master. The clock nets of
a swapped cell stay as they are.

The closure stage of that commit was run again on r16's routed database,
8 threads (``runs/r16/closure_retry.txt``):

- The router stopped at the same pin in its first attempt, the stage
  destroyed that net's wire (``phase[9].rotator/_0278_``) and the second
  attempt ended with 0 markers.
- 3 cells resized and 1 swapped in Vt, 18 nets touched, 19 rerouted; the
  outline, 153 pins, 377 macro and clock cells, 360 clock nets and both
  power nets compared equal to the routed database.
- Setup +2.5 ps, hold +2.0 ps at FF and +21.0 ps at SS (flow extraction),
  against +1.5 ps of setup before the repair.
- The stage took 29 minutes, 27 of them in the two router attempts; the
  router's memory rose from 15.8 to 19.0 GB over the two attempts.

3. SRAM clock taps and the SRAM hold guard
==========================================

r14 left one clock-net pin over 110 ps, the input of an SRAM's clock
buffer hung on a tree net 120 um away (115.5 ps), and its ECO revision four
such inputs over 80 ps. The tree stage places each SRAM's buffer beside its
clock pin; the run from the tree net to that buffer was part of the tree
net itself.

Commit b3402a0 gives a run longer than 30 um a BUFx16f tap at the tree
net's pin nearest to the SRAM, which drives the run alone, and limits runs
to 100 um. The choice of the tree net counts the tap's delay, and one
correction from the measured arrival follows.

Commit 4880844 sets 20 ps of hold uncertainty on the SRAM clock pins
during each hold repair of the flow (tree, global route, post-route): the
ECO revision's 10 ps and the 10 ps of hold slack that the plan (section 8)
and the design review (R13) ask at FF. The uncertainty is lifted after each
repair, so every report times the SDC's own. OpenSTA applies it to the
hold checks at the SRAM inputs alone (a trial report showed "clock
uncertainty 20.0" on an SRAM write-data path).

The tree stage was run three times on r16's repaired placement (4 threads
for the first two, 3 for the third), each judged with placement estimates
at SS and FF:

===========================  =======  =======  =========  ==========  ==========  ==========
Tree stage                   Setup    Hold     Flop skew  SRAM hold   Buffer      SRAM pins
                             (ps)     buffers  (ps)       (ps)        slew (ps)   (ps)
===========================  =======  =======  =========  ==========  ==========  ==========
r16 (commit 4024d0e)         +2.3     823      48.1       +2.9        --          227 to 267
Taps (b3402a0)               -1.9     608      39.5       +4.8        45.3        210 to 275
Taps and guard (4880844)     -1.9     635      39.5       +15.8       45.3        210 to 275
Taps, guard, 8 leaf rounds   +0.6     641      41.4       +15.8       --          --
===========================  =======  =======  =========  ==========  ==========  ==========

SRAM hold is the worst slack at the SRAM inputs at FF under 10 ps of
uncertainty, buffer slew the worst input slew of the SRAMs' clock
buffers, and SRAM pins the range of SRAM clock arrivals at SS.
Flop skew is the spread of register clock arrivals at SS without the SRAMs.
The taps took the SRAM buffers' load off the trunk nets, which lowered the
spread from 48.1 to 39.5 ps at placement; the setup change at the tree
(-1.9 ps, on a FIR product path) is within the noise of the repair, whose
route afterwards took r16 from +2.3 to +1.5 ps. Eight rounds of leaf balance
in place of four did not converge either (18 and 20 leaves resized in the
fifth and sixth rounds) and left the spread wider, so the flow keeps four.
The SRAM arrivals are later than r16's by up to 8 ps where a tap was
needed; the guard then places the hold buffers that the smaller lead asks
for. The SRAM buffer report of the second trial is
``runs/r16/sram_clock_taps.rpt``.

4. Run r17
==========

The run started at 23:18 UTC on commit cbc43c5 with a clean working tree and
an empty build folder, 8 threads (``make gds``), and reached the GDS at
01:09, 1 h 51 min later. The sign-off steps then ran as two lanes on the
same build folder, the base's on 7 cores and the ECO's on 8. Figures by
stage, from the flow's own reports at SS (``runs/r17/stage_figures.txt``),
are listed below. Up to the repair stage they equal r16's, as the stage
inputs do.

=====================  ============  ============  =================  ============
Stage                  WNS (ps)      TNS (ps)      Data nets > 80 ps  Hold FF (ps)
=====================  ============  ============  =================  ============
Repair                 -18.0         -217.6        30                 -9.0
Clock tree             -1.9          -1.9          1                  +5.9
Global route           +0.1          0             0                  +8.0
Detailed route         -4.6          -8.1          13                 +3.0
Post-route repair      +5.7          0             13                 +2.8
Sign-off               +5.7          0             --                 +2.2
=====================  ============  ============  =================  ============

The post-route repair added 1 cell, resized 1 and swapped 3 in Vt, rerouted
14 nets with 0 markers and kept all 376 clock nets; the router needed no
second attempt here. The sign-off run (``runs/r17/signoff_summary.txt``)
passed 29 checks. Its worst setup path runs from the FIR history register
to a FIR product register (``runs/r17/worst_path.rpt``). The own checks
(``runs/r17/own_checks.tsv``) read:

=========================  ==========  ==========  =====================
Own check                  r14         r17         Goal
=========================  ==========  ==========  =====================
``clock_skew``             50.3 ps     38.1 ps     40 ps at most
``clock_insertion``        304.7 ps    294.5 ps    300 ps at most
``sram_hold_ff``           +2.5 ps     +15.7 ps    10 ps at least
``hold_buffer_share``      0.40%       0.38%       under 10%
``slvt_share``             15.4%       15.6%       32% at most
``bin_density``            64.2%       65.8%       under 70%
=========================  ==========  ==========  =====================

The clock groups (``runs/r17/clock_groups.rpt``) put the ungated tree at
283.5 to 319.5 ps at SS, the earliest gated group (the tap bank's first
position) from 281.4 ps, and the SRAMs between 205.2 and 270.1 ps. ``scan_en`` meets the test clock with +1,603 ps
of setup and +6.9 ps of hold at FF (``runs/r17/scan_enable.rpt``). The scan
shift simulation passes 8 of 8 chains and the reset simulation passes.

Two lane problems are on record. The two lanes' makes first started at the
same moment and both rewrote the base's stage stamps, one of which the
other then missed, so the ECO lane's make reran the floorplan stage. Its
database came out bit-identical (the stamp of the next stage held its
hash), so no later stage ran again and the base lane went on unharmed. The
ECO lane was restarted with the base's final database held as done
(``make -o build/eq_engine/final.odb``). In the own-check fault step,
the fault of ``clock_skew`` failed ``clock_insertion`` as well, since it
hung a flop on the clock port's net, which the insertion check requires to
drive one cell. The fault now hangs the flop nearest a tree root on that
root's output; with it
all 11 own-check faults fail their own check alone
(``runs/r17/own_checks_fault.txt``). The base's ``signoff run --release`` on
the same layout also passed, 30 checks with the record
(``runs/r17/signoff_release.txt``).

5. ECO revision on r17
======================

The ECO stage (``flow/eco.tcl``) ran on r17's routed base at 8 threads.
Before it, the ECO's constraints read setup +5.7 ps, hold -2.2 ps at FF
under 10 ps of uncertainty and 61 data nets over 80 ps (worst 90.8 ps).
The slew repair left no data net over 80 ps (worst 77.6 ps) and setup at
-5.0 ps, and the hold repair brought hold at FF to +1.0 ps, both with
placement estimates for the edited nets. It added 103 cells, resized 4,
swapped 6 in Vt and moved 37 (0.03% of the base's cells), and rerouted 283
nets to 0 markers in five router passes (408, 24, 13, 3 and 0
violations). Its frozen-wiring check then found two clock nets rewired,
``clknet_leaf_204_clk_regs`` and ``clknet_4_15__leaf_tap_bank/position[1].gated_clk``,
and the stage stopped without writing its database
(``runs/r17/eco_stop.txt``). The setup figure after routing was not
extracted.

The router rips up every net in a window that holds a marker, clock nets
included. A trial that held each clock net as special wiring during the
router run (the net made special, its shapes copied as special wires, its
guides cleared, since the router stops on the guides of a special net with
DRT-0218) routed to the end on r17's routed database and then crashed with
signal 11 in the router's write-back of access points
(``drt::io::Writer::updateDbAccessPoints``). It is not in the flow.

6. Open items
=============

- The ECO revision on r17 (section 5), and with it release 1.0.
- The leaf balance does not converge in four rounds; skew and insertion
  meet their goals by 1.9 and 5.5 ps.
- CI on a clean clone of commit 4213b7e (run r18, with a bare path and an
  empty HOME) passed 10 of 10 steps in 41 minutes, against an aim of 20.
