==============================================================================
Trial placement at 943 ps
==============================================================================

1. Runs
=======

Both runs take the 12-phase netlist (99,094 logic cells) through the
project's stages: floorplan, scan replacement, power grid, timing-driven
global placement with scan stitching, then electrical and setup repair and
detailed placement, on 4 threads. Setup is timed at the slow corner with
ideal clocks, 5% derates, the fakeram derate of 10%, and 28 + 45 ps of setup
uncertainty, the 45 ps standing for the clock tree still to come (review
finding R7).

2. r03: timing-driven placement without kept repairs
====================================================

Timing-driven global placement was run with ``-keep_resize_below_overflow
0``, so that its repairs only weight the nets and are then undone. The stock
behaviour keeps the repairs from the later iterations, and on an earlier
16-phase netlist its final sizing pass alone had run for about 40 minutes.
Global placement took 12 minutes, but the repaired design missed by far::

    setup_wns_ps             -437.4
    setup_tns_ps          -153746.5
    eq_derotator  -437.4  159 failing
    eq_fir_butterfly  -412.0  515 failing
    eq_tap_bank  -268.7  517 failing

The worst path leaves a register of the derotator's rotation stage through 27
buffers in series (``wire*`` and ``load_slew*`` cells, about 28 ps each), so
the placer had left its loads far apart. Without the buffering during
placement the placer never saw the area and the net lengths that repair
adds. The setting was dropped.

3. r04: stock timing-driven placement
=====================================

With the repairs kept (the committed ``flow/place.tcl``), global placement
took 6 minutes on this netlist and the whole flow from RTL to detailed
placement 21 minutes. After repair and detailed placement::

    setup_wns_ps              -31.5
    setup_tns_ps             -495.3
    hold_wns_slow_ps           26.3
    hold_wns_fast_ps          -11.9
    utilization_pct            57.2
    slvt_pct                   14.4

The WNS of -31.5 ps is within the 5% of the period (-47 ps) that the trial
netlist must reach. The worst slack by unit, at register and SRAM inputs, is
listed below.

=====================  ==========  ========  ===========
Unit                   WNS (ps)    Failing   TNS (ps)
=====================  ==========  ========  ===========
eq_fir_butterfly       -31.5       84        -494.3
eq_derotator           -1.0        1         -1.0
eq_tap_bank            30.7        0         0
eq_bps_rotator         183.5       0         0
eq_bps_window          185.7       0         0
eq_bps_select          300.8       0         0
=====================  ==========  ========  ===========

The FIR paths run from a product register to the first adder level's
register (``source[...]`` to ``sum_imag``), through about 28 cells. The
product stage leaves part of each multiplier's final addition to the adder
level, so that level carries a carry chain and the first four-term sum. It
is the first stage to cut if the tree and routing cost more than the 45 ps
allowed for them. The derotator's worst path ends in the same way on its
product register.

4. Floorplan and density
========================

The floorplan from the 12-phase synthesis is listed below.

======================  =====================================
Item                    Value
======================  =====================================
Die                     239.760 x 119.880 um, aspect 2.0000
Core                    235.440 x 117.720 um, margins 2.160 and 1.080 um
Standard cells          12,508.9 um2 at synthesis
Macros                  18, 1,267.2 um2
Starting utilization    49.7%
Scan                    8 chains of 851 to 852 flops
======================  =====================================

The density of each region after repair is given below, as cell area over
the core left free by macros and halos.

=======  ===========  ==========  ========
Region   Cells (um2)  Free (um2)  Density
=======  ===========  ==========  ========
West     8,370.1      14,440.8    58.0%
Center   4,529.5      7,544.4     60.0%
East     1,679.7      3,177.4     52.9%
=======  ===========  ==========  ========

The units stay in their regions (FIR 100%, window 99%, rotators 85%,
derotator 84%). The select unit sits mostly in the centre beside the window
sums, which feed it, rather than in the east. Repair added 2,070 um2 (17%)
to the synthesized cell area, and each region stays under 70%. The
placement picture (``runs/placed.png``) shows cell density in bins.

5. Not run
==========

The clock tree, hold repair, routing, overflow, DRC and every sign-off
check that needs a routed database were not run. Hold figures above are
before any hold repair.
