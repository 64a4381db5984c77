==============================================================================
Polkadot-EQ engine integration notes
==============================================================================

1. Block
========

``eq_engine`` is a flat hard block with 18 single-port SRAMs, built in ASAP7
for a 943 ps clock. The chip carries 16 copies, one per digital subcarrier.
CD compensation abuts its west edge and the demapper sits one row east of it.
The ports, beats and configuration packets are specified in the Polkadot-EQ
engine interface.

2. Timing at the boundary
=========================

The port budgets below count from the mean clock arrival at the block's
registers, at every corner.

=============================  ==================  ==========================
Interface                      Budget outside      Mode
=============================  ==================  ==========================
``in_*`` (sample stream)       380 ps max, 0 min   func
``out_*`` (symbol stream)      425 ps max, 0 min   func
Every port                     1.6 ns max, 0 min   shift (4 ns test clock)
=============================  ==================  ==========================

Each port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 6 fF load.
``rst_n`` is asynchronous and enters a two-flop synchronizer. Its low pulse
must last at least 3 clock cycles.

3. Clock and scan
=================

``clk`` enters on the west edge at mid-height. The clock goals of the block
are 40 ps of skew and 300 ps of insertion delay at SS. ``scan_en`` selects
scan shift and enables every clock gate. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``. Every scan flop has only an inverting
output, so a chain of odd length inverts its data. The chain lengths and
polarities are written with the hand-off views.

4. Power
========

The engine's power pins are its M9 straps. ASAP7 has no layer above M9, so
the chip's grid reaches the engine through the M9 straps that continue
across its north and south edges. The block's static IR drop is signed off
with the supply fed only at those strap ends, at 3% of the supply on each
rail, with 2 mW for each SRAM. The chip must hold the M9 straps at the
engine's edges within its own budget, because the two drops add.

5. Routing resources
====================

Signal and clock nets use M1 to M7. A third of M7's tracks is left to the
chip for the FEC buses that cross the engines from north to south, as four
bands over the full core height, each one twelfth of the core width, centred
at one eighth, three eighths, five eighths and seven eighths of the width.
No net or strap of the engine uses M7 inside them, and the hand-off LEF
leaves them free. M8 and M9 carry power.
