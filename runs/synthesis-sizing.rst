==============================================================================
Synthesis and sizing by BPS_PHASES
==============================================================================

1. Counts
=========

The engine was synthesized by OpenROAD-flow-scripts with the project's
settings (``flow/config.mk``: slow corner, LVT then SLVT, ``-noabc``, no
adder map, hierarchical) at 16 test phases, as planned, and at 12. Both runs
used the RTL of commit 2a33d3c, with only the ``BPS_PHASES`` value changed.
Logic cells exclude buffers and ties, as the sign-off figure ``logic_cells``
does.

=====================  ==========  ==========  =========
Figure                 16 phases   12 phases   Plan
=====================  ==========  ==========  =========
Logic cells            106,684     99,094      52,000
Logic area (um2)       13,509.7    12,508.1    5,200
Flops                  7,683       6,811
Buffers                6,055       5,627
SLVT share of cells    18.3%       18.8%       32% max
Macro area (um2)       1,267.2     1,267.2     1,270
=====================  ==========  ==========  =========

The units at 12 phases are listed below.

=====================  ==========  ==========  ===============
Unit                   Cells       Area (um2)  Plan (cells)
=====================  ==========  ==========  ===============
eq_fir_butterfly       41,482      5,159.5     16,000
eq_bps_rotator (12)    26,132      3,455.4     13,200
eq_tap_bank            14,291      1,763.2     6,000
eq_derotator           11,474      1,401.9     4,000
eq_bps_window          2,757       346.1       4,000 (with select)
eq_bps_select          946         109.0
other units            2,012       273.4       4,000
=====================  ==========  ==========  ===============

2. Decision
===========

Each test phase costs about 1,900 cells in this mapping (7,590 cells for
four phases), so no value from 12 to 24 comes near 52,000. The sizing rule
takes the value whose count is nearest, which is 12, and ``BPS_PHASES`` is
set to 12 in the RTL, the model and the flow. The locked ceiling of 104,000
cells and the sign-off size bar of 1.5 times it hold at 12.

The FIR sets the count. Its 48 products of 12 by 10 bits, each with its own
register stage as the timing budget requires, take about 860 cells each with
their adders. The plan's unit estimates assumed a denser multiplier than
ASAP7 cells give.

3. Mapping trials
=================

Four mappings were tried at 16 phases on an earlier RTL (older rotators,
stand-in window and select), to see how far settings alone move the count.
These figures compare mappings only.

=====================================  ============  ==========  =======
Mapping                                Logic cells   Area (um2)  SLVT
=====================================  ============  ==========  =======
``-noabc``, no adder map (chosen)      117,715       14,614.8    18.6%
ABC speed script, no adder map         105,839       13,403.1    18.1%
``-booth``, no adder map               104,375       13,042.6    19.4%
``-booth`` with the kit's adder map    100,697       11,747.6    9.0%
``-noabc`` with the kit's adder map    99,110        11,027.7    5.6%
=====================================  ============  ==========  =======

None brings the count near the plan. The adder-map netlists are smaller in
area but build every carry from the kit's slow full-adder cells, which the
ASAP7 notes of the sign-off tool's closing guide found 160 ps short on
multipliers at 800 ps. The chosen mapping keeps fast adders and is judged by
placed timing (see the placement records).
