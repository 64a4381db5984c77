==============================================================================
Polkadot-EQ engine integration notes
==============================================================================

1. Block
========

``eq_engine`` is a flat hard block with 18 single-port SRAMs, built in ASAP7
for a 943 ps clock. The die is 239.760 um by 119.880 um. The chip carries 16
copies, one per digital subcarrier. CD compensation abuts its west edge and
the demapper sits one row east of it. The ports, beats and configuration
packets are specified in the Polkadot-EQ engine interface specification.

Every figure below names the run that produced it. The tables marked as
generated are written by ``scripts/integration_tables.tcl`` from the routed
database (``make integration-tables``), so they follow the layout when a new
run moves a pin. They were written from run r46, whose routed layout the
release run of release 1.2, run r47, rebuilt byte for byte.

These notes and the views in ``views/`` describe release 1.2 (commit
5c1576b, tag ``release-1.2``): both revisions are those of runs r46 and
r47, equal in their routed DEF, netlists and parasitics, whose ECO
revision was made on their own routed base. In r47, one ``make signoff``
on a clean checkout beside the locked limits, both revisions ended in
SIGNOFF PASS, and ``signoff run --release`` passed on both. Releases 1.0 and
1.1 share one layout, described by these notes at tag ``release-1.1``.
Against it, release 1.2 keeps the outline, the power grid, the ports and
every pin but ``clk``, which the floorplan places over the registers'
centroid on the north edge and which moves 8.160 um west (x = 126.780 um
against 134.940 um). Its logic, clock tree and timing differ as well.

2. Revisions and views
======================

2.1 Revisions
-------------

Release 1.2 delivers two revisions of the engine. Both have the same RTL,
ports, pins, outline, clock tree and power grid. Release 1.3, in progress,
adds the functional ECO ``eq_engine_feco``, which carries ``QUALITY_READ``
(interface specification, section 3.2) on release 1.2's routed base, and
makes the ECO revision on it, so that both delivered revisions of release
1.3 carry the function. Its views are in ``views/eq_engine_feco/``; the
notes below describe release 1.2 unless they name release 1.3.

==================  ===============================================================
Revision            Timing targets
==================  ===============================================================
``eq_engine``       Base. Hold uncertainty 5 ps, max transition 110 ps
``eq_engine_eco``   ECO on the routed base. Hold uncertainty 10 ps, max transition
                    80 ps on data nets
``eq_engine_feco``  Release 1.3's functional ECO on release 1.2's routed base, with
                    the base's targets. 54 new registers on 31 leaves of the frozen
                    clock tree, stitched into the eight chains
==================  ===============================================================

The ECO revision is made on the routed base database. It adds and resizes
cells only, moves at most 3% of the base's instances, and keeps the clock
tree, macros, pins, power grid and outline as they are. Its sign-off
configuration checks these against the base's routed database, M8 and M9
included, and ``scripts/check_power_frozen.tcl`` compares every supply
shape on M1 to M7 with the base's. Its netlist is proved equal to the
base's final netlist. The pins, held bands,
supply pins and scan chains of sections 3 to 7 therefore hold for both
revisions. Its timing views differ from the base's and must not be mixed
with them.

The ECO revision of release 1.2 is that of runs r46 and r47, made on
their routed base. It added 105 cells (81 buffers on data nets over 80 ps
and 24 hold buffers), resized 9 cells, swapped 15 to another Vt and moved
43, 0.04% of the base's cells, and gave 298 nets to the router, which
changed 9 more, with every clock wire kept. Its sign-off ended in SIGNOFF
PASS with the same IR feed points as the base (section 6).

2.2 View files
--------------

``make views`` writes the views of the base from ``build/eq_engine/final.odb``
into ``build/eq_engine/views/``, and ``make views-eco`` writes those of the
ECO revision from ``build/eq_engine_eco/final.odb`` into
``build/eq_engine_eco/views/``. Each view, and each corner of a timing view,
is written in an OpenROAD session of its own. The files of one revision are
listed below, with ``NAME`` standing for the revision.

=======================  ===========================================  ===============  =========
File                     Contents                                     Size, r17 base   Committed
=======================  ===========================================  ===============  =========
``NAME.lef``             Abstract: pins, supply pins, obstructions    33 kB            yes
``NAME_SS.lib``          Timing model, SS, 0.63 V, 100 C              117 kB           yes
``NAME_TT.lib``          Timing model, TT, 0.70 V, 25 C               117 kB           yes
``NAME_FF.lib``          Timing model, FF, 0.77 V, 0 C                117 kB           yes
``NAME_shift_SS.lib``    Timing model of scan shift, SS               117 kB           yes
``NAME_shift_TT.lib``    Timing model of scan shift, TT               117 kB           yes
``NAME_shift_FF.lib``    Timing model of scan shift, FF               117 kB           yes
``NAME_func.sdc``        Constraints of the functional mode           78 kB            yes
``NAME_shift.sdc``       Constraints of scan shift                    78 kB            yes
``NAME.sha256``          Checksums of the files below and the odb     0.4 kB           yes
``NAME.gds``             Layout, a copy of the flow's GDS             171 MB           no
``NAME.def``             Routed DEF                                   152 MB           no
``NAME.spef``            Extracted parasitics, for every corner       158 MB           no
``NAME.v``               Final netlist                                43 MB            no
=======================  ===========================================  ===============  =========

The committed views are kept under ``views/eq_engine/`` and
``views/eq_engine_eco/``. They were written from r46's routed databases,
after the SDC views' derates were sorted, and each revision's sign-off in
the release run r47 found every committed view equal to its rebuild. The large views are rebuilt from the routed
databases, and the checksum file identifies those of r46. The SPEF is written with an empty date, so a rebuild from the same
database matches its checksum. The GDS carries the date it was streamed,
so a new run of the flow gives it a new checksum.

2.3 How the views are made
--------------------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which covers every used layer over the whole die. On M7 the cover is then
cut into the five gaps between the held bands, each over the full die
height, so that the chip can route its buses through the bands. The pins
are the database's own shapes at the die edges. Every ``make views`` checks
the abstract against its database with ``scripts/check_abstract.tcl``: the
outline, the pin shapes and their edges, the M9 supply straps, the cover of
M1 to M9, and that no M7 shape of the engine lies inside a band. ``make
views-fault`` shows the check failing on a copy of the abstract whose M7
cover closes the bands.

The ASAP7 platform ships one set of extraction rules, so one extraction of
the routed layout serves SS, TT and FF. Each cut layer takes the platform's
via resistance before extraction, as in sign-off.

The timing models are written by ``write_timing_model`` from the routed
layout with its extracted parasitics and propagated clocks, one corner to a
session. With several corners loaded every model would take the slow
corner's clock-to-output. The functional models describe the functional
mode (``scan_en`` held at 0), and ``scan_en`` has no arcs in them. The shift
models are written from the constraints of the ``scan_en`` check, which are
those of scan shift with ``scan_en`` left free, so that ``scan_en`` gets
setup and hold arcs to ``clk`` (at SS, 396 ps of setup and 181 ps of hold
on its rising edge, in run r46). Written from the shift SDC
itself, with ``scan_en`` held at 1, a model came out equal to the
functional one within 0.001 ps. The mode's SDC is read with
``set_driving_cell`` made inert for the session, because
``write_timing_model`` would otherwise count the driving cell of ``clk``
into every arc. The chip's own driver at each pin is timed by the chip.

The models carry no clock uncertainty and no transition limit, so the chip
applies the revision's own figures of section 5.

The SDC views are written by ``write_sdc`` after the mode's constraints are
read on the extracted parasitics. They keep the port drivers and loads of
the specification. ``make views-copy`` and ``make views-eco-copy`` copy the
committed views into ``views/``, where the sign-off configuration compares
them with each rebuild.

3. Pins
=======

Signal pins are 0.24 um long and follow the data flow. The west edge
carries the sample stream with its controls, the reset and the scan inputs,
and the east edge carries the symbol stream and the scan outputs, all on
M4. The ``clk`` pin is on M5 on the north edge.

.. include:: integration/pins.rst

4. Clock
========

The engine has one clock pin, ``clk``, for the 943 ps DSP clock in the
functional mode and the 4 ns test clock in scan shift. The pin is on the
north edge. A ``BUFx24_ASAP7_75t_SL`` placed 1 um inside the core below
the pin drives the run to the roots of the tree in the middle of the core,
and the tree is built from SLVT buffers. The SRAM clock pins are taken off
the tree builder's macro tree and hung on the register tree, each through a
buffer of its own, aimed about 60 ps ahead of the mean register arrival at
SS to meet their hold time. A run longer than 30 um from the tree net to an
SRAM's buffer gets a ``BUFx16f_ASAP7_75t_SL`` tap on that net.
The chip's tree delivers ``clk`` to the pin and balances the engine's mean
register arrival against the registers of CD compensation and the demapper.

.. include:: integration/clock.rst

5. Timing at the boundary
=========================

Port budgets count from the mean clock arrival at the engine's registers.
The constraints take as reference the register whose clock arrives nearest
that mean at every corner, and place each input and output delay on the
clock edge at that register (``set_input_delay -reference_pin``). An input
must therefore arrive at its pin no later than the maximum below after the
clock edge at the mean register arrival, and not change earlier than the
minimum. An output leaves the given time before the next such edge for the
logic outside.

The budgets of the modes are listed below.

=============================  ==================  ==========================
Interface                      Budget outside      Mode
=============================  ==================  ==========================
``in_*`` (sample stream)       380 ps max, 0 min   func
``out_*`` (symbol stream)      425 ps max, 0 min   func
``scan_en``, ``scan_in``       380 ps max, 0 min   func
``scan_out``                   425 ps max, 0 min   func
Every port                     1.6 ns max, 0 min   shift (4 ns test clock)
=============================  ==================  ==========================

Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 6 fF load.
Setup uncertainty is 28 ps. Hold uncertainty is 5 ps in the base revision
and 10 ps in the ECO revision. The transition limit is 110 ps, and 80 ps on
data nets in the ECO revision. ``rst_n`` is asynchronous and enters a
two-flop synchronizer. Its delay is bounded to one period and it has no
hold check. Its low pulse must last at least 3 clock cycles.

In the base's sign-off of run r47 the port registers lay within 10.8 ps of
the mean arrival at SS, 10.3 ps at TT and 10.7 ps at FF, against an
allowance of 47.15 ps. The ECO revision keeps the base's tree.

6. Power
========

6.1 Supply pins
---------------

The engine's supply pins are its M9 straps. ASAP7 has no layer above M9, so
the chip's grid reaches the engine through the M9 straps that continue
across its north and south edges. M8 and M9 inside the engine belong to the
engine's grid, and the abstract covers both over the whole die.

.. include:: integration/supply.rst

6.2 Feed points and IR drop
---------------------------

The static IR drop of the engine is signed off with each rail fed only at
the ends of its M9 straps, one point at each strap end, 1.000 um inside the
south and north die edges (78 points on each rail). The limit is 3% of the
supply on each rail. The requirements assume 2 mW for each SRAM. The
sign-off counts each SRAM at its Liberty power on the workload, 3.0 mW,
plus 2 mW added in its configuration, about 5.0 mW and 90.0 mW for all 18,
so the analysis loads the grid more than the requirements assume.

In the sign-off of run r47 (base and ECO revision) the drop was
2.21% (15.5 mV) on VDD and 1.81% (12.7 mV) on VSS, at 146.3 mW on the
functional workload at TT, of which 90.0 mW are the SRAMs as counted. Power and drop are estimates, because the
SRAM power is only what their Liberty views and the added 2 mW state. The drops of the engine and of the chip's
grid add, so the chip must hold the M9 strap ends within its own share of
the chip's IR budget.

7. Routing resources
====================

Signal and clock nets of the engine use M1 to M7. A third of M7's tracks is
left to the chip for the FEC buses that cross the engines from north to
south, as four bands, each one twelfth of the core width, centred at one
eighth, three eighths, five eighths and seven eighths of the core width. No
net or strap of the engine uses M7 inside them. The abstract obstructs M1
to M6, M8 and M9 over the whole die and M7 everywhere outside the bands.

.. include:: integration/bands.rst

8. Scan
=======

``scan_en`` selects scan shift and enables every clock gate. Eight chains
run from ``scan_in[i]`` to ``scan_out[i]``, stitched by location. Every scan
flop has only an inverting output.

.. include:: integration/scan.rst

9. Open items
=============

Release 1.3 is not ready for integration: its functional ECO misses
three sign-off checks in run r50 (max transition on two pins, setup at SS
by 0.043 ps, one short at a new flop's pin) and its ECO revision is not
yet signed off. Its views in ``views/eq_engine_feco/`` are r50's and serve
only for trials. The list below is release 1.2's.

Release 1.2 has no open item: in the release run r47 both revisions
ended in SIGNOFF PASS, and ``signoff run --release`` passed on both. The
project's own checks passed 11 of 11 on each revision's database. Those of
the clock tree and the slacks are listed below; the ECO revision keeps the
base's tree, so its clock figures are the base's.

=====================  ===========  ==============  ===============
Item                   Goal         Base, run r47   ECO, run r47
=====================  ===========  ==============  ===============
Clock skew at SS       40 ps max    39.0 ps         39.0 ps
Clock insertion at SS  300 ps max   290.4 ps        290.4 ps
SRAM hold slack at FF  10 ps min    16.2 ps         16.2 ps
Setup slack at SS      0 min        +0.09 ps        +2.4 ps
Hold slack at FF       0 min        +4.1 ps         +0.52 ps
=====================  ===========  ==============  ===============

The skew and insertion of the list are taken from the late clock arrivals at
the flops at SS. The insertion counts from the ``clk`` pin, so it
lies above the midway figures of section 4. The SRAM hold slack is that of
the SRAM inputs with the ECO revision's 10 ps hold uncertainty. Hold slack
is each revision's own: 5 ps of hold uncertainty in the base, 10 ps in
the ECO revision. The ECO revision's worst hold path at FF runs inside the
sample delay (+0.52 ps), and the base's worst setup path at SS ends at the
tap bank's coefficient sums (+0.09 ps): both margins are thin, and the
chip must apply each revision's own uncertainty of section 5.

The hand-off itself has these gaps:

- The shift models time ``scan_en`` with the other ports, but a timing
  model cannot hold the chains' own paths. Scan shift across the engine's
  boundary is timed at the chip from the netlist, SPEF and shift SDC.
- The SRAM timing views are typical only, so the sign-off figures of paths
  that touch an SRAM are estimates.
- The kit has no antenna rules, so the sign-off of run r47 checked no
  antennas. Its DRC deck ran on 58 of the die's 288 windows, and its LVS
  traced the metal to the cell pins without extracting devices.
