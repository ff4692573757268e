==========================================================
Hollandite-PSW Integration Notes
==========================================================

.. Notes for the chip team that places the block

1. Block
========

``psw`` is one flat hard block with one clock, ``clk``, and one reset,
``rst_n``. It is delivered as GDS, a LEF abstract, Liberty timing views,
a gate-level netlist, SPEF and the SDC of both modes. The port formats and
the protocol are given in the Hollandite-PSW Interface document, and the
targets and budgets in the Hollandite-PSW Specification.

2. Pins
=======

The pins sit on the edge that faces their partner block. Each edge lists
its ports from its lower end, south to north on the west and east edges
and west to east on the north and south edges, with buses from bit 0.

=======  ==========================================================  ===================
Edge     Order                                                       Partner
=======  ==========================================================  ===================
west     ``vertex_valid``, ``vertex_ready``, ``vertex_side``,        transform unit
         ``vertex_data``
north    ``index_valid``, ``index_ready``, ``index_data``            binner
east     ``packed_valid``, ``packed_ready``, ``packed_header``,      memory write unit
         ``packed_data``
south    ``scan_in``, ``scan_en``, ``clk``, ``rst_n``, ``scan_out``  clock and test
=======  ==========================================================  ===================

The pins per edge and their layers are listed below. The pin order is
set by the floorplan script, held by the project's floorplan check, and
checked again in the LEF abstract by ``make handoff``.

=======  ======  =======
Edge     Pins    Layer
=======  ======  =======
west     530     M4
north    130     M5
east     259     M4
south    35      M5
=======  ======  =======

3. Clock and Reset
==================

``clk`` enters at the center of the south edge. The block's tree is built
inside it, and the Liberty views give the insertion delay of each
registered port, so the top's tree should balance to the block's clock
pin with that latency. There is no asynchronous clock. The insertion
delays of the released layout (r09, release 1.1) are listed below. The chip-level tree
should treat the ``clk`` pin as a sink with the mean flop insertion as its
latency, so that the block's registers meet the top's at the same time.

==========================  ==========  ==========
Insertion from ``clk``      SS (ps)     FF (ps)
==========================  ==========  ==========
flops, least                279.2       164.2
flops, mean                 303.0       179.7
flops, most                 322.4       191.7
skew with the SRAM pins     43.2        27.5
==========================  ==========  ==========

``rst_n`` is asynchronous at the pin and is synchronized inside. It must
be held low for at least three cycles of ``clk``. The port handshakes go
quiet one edge before the logic is reset, so a partner can assert and
release the reset at any phase of a transfer. All data in flight is
discarded.

4. Port Timing
==============

Every port is registered at the pin except ``index_ready`` and
``packed_ready``, which drive the load of the output registers directly.
The external delays that the block is built for are listed below, in the
``func`` mode at 690 ps.

==================================  ====================  ========================
Ports                               External delay (ps)   Driver and load
==================================  ====================  ========================
``vertex_*``                        280                   BUFx4, 4 fF
``index_*``                         310                   BUFx4, 6 fF
``packed_*``                        380                   BUFx4, 8 fF
clock, reset and scan               345                   BUFx4, 4 fF
==================================  ====================  ========================

In the ``shift`` mode the clock runs at 10 ns with 2 ns of external delay
on every port, and ``rst_n`` is bounded by a 2,000 ps path delay in place
of the 345 ps of the ``func`` mode. Inside the block the port budgets are
those of the Hollandite-PSW Specification, section 6.1, and count from the
mean flop insertion of the table in section 3.

5. Scan
=======

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, 1,047 flops
each, and shift on the rising edge of ``clk`` while ``scan_en`` is 1, at
the ``shift`` mode's 10 ns period. Every register clock gate, the unit
gates included, is open during shift and every SRAM is held off. The
chains are stitched by clock gate, leaf cell and location after the clock
tree, so their order changes with each layout. The scan flops
(``SDFHx*``) have an inverting output, so a chain passes its pattern
inverted or not according to the number of flops on it.

6. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has
M1 and M2 rails, straps on the middle layers and a mesh on M8 and M9, on
which the top connects. For IR analysis each SRAM counts as 2 mW on top
of its own Liberty power, as an estimate. The static drop inside the
block was 1.21% (8.4 mV) on the worst rail in r09, of the 3% limit, so the top
keeps the rest of the limit for its own grid.

Signals are routed on M1 to M7 and the supply mesh fills M8 and M9, so
the top routes nothing over the block. The LEF abstract blocks M1 to M9
over the whole die except around the pins (section 7). The core lies
2.16 um inside the die edge on every side, and the block asks for no
keep-out beyond its outline.

7. Views
========

Every view is written from the final routed database by ``make handoff``
into ``build/handoff/``, and ``make signoff`` builds them after the GDS.
Each timing view is written in a session that loads the LVT, SLVT and RVT
libraries of one corner and the SRAM macros' Liberty. The views are listed
below.

=======================  =========  ===========  ===================================  ===================================
File                     Corner     Mode         Made by                              Leaves out
=======================  =========  ===========  ===================================  ===================================
``psw.gds``              all        all          copy of the flow's merged GDS        nothing
``psw.lef``              all        all          abstract of the routed database      every shape inside the block, as M1
                                                                                      to M9 are blocked over the whole
                                                                                      die but for the pins
``psw_SS.lib``           SS         ``func``     timing model of the extracted        ``shift`` mode, the bound on
                                                 layout, clock propagated             ``rst_n``, OCV on clock to output
``psw_FF.lib``           FF         ``func``     as ``psw_SS.lib``                    as ``psw_SS.lib``
``psw.v``                all        all          netlist of the routed database       taps, fill, decap and supplies
``psw_physical.v``       all        all          netlist with every cell and the      nothing
                                                 supply connections
``psw_SS.spef``,         SS, TT,    all          extraction of the routed layout      nothing
``psw_TT.spef``,         FF
``psw_FF.spef``
``psw_func.sdc``,        SS         ``func``,    constraints of the mode, written     nothing
``psw_shift.sdc``                   ``shift``    as read after the tree
=======================  =========  ===========  ===================================  ===================================

The LEF abstract holds the die outline (237.60 x 198.72 um), every signal
pin on its edge and layer (M4 on the west and east edges, M5 on the north
and south edges), and ``VDD`` and ``VSS`` as M9 straps. The order of its
pins is checked against the floorplan's pin order by ``make handoff``.

Every layer that the block uses is blocked over the die, less a cut-out
around each pin in the obstruction of the pin's own layer. The cut-out
keeps the spacing that the technology LEF asks of a wire next to a wide
shape, 0.072 um on M4 and M5 and 1.0 um along the M9 straps, and a signal
pin's cut-out runs on to the die edge. A top wire of minimum width can
therefore run onto a signal pin along its layer from outside the die, and
the top can connect to the supply straps on M9. The end-of-line, corner
and keep-out distances of M4 and M5 are 0.048 um at most and are met as
well.

The kit's extraction rules hold a single process corner, so the three SPEF
files carry the same parasitics under the name of each corner.

The Liberty models are written from a copy of the ``func`` constraints
without ``set_driving_cell``, because the model would otherwise count the
clock port's driver into every arc. Their arcs are indexed by slew and
load, so the top applies its own drivers and loads. The SDC views keep
the driver, and their port delays count from the register nearest the
mean clock arrival (``-reference_pin``), as inside the block.

Every setup and hold arc of the models equals flat timing of the routed
block at the same corner to within 0.01 ps. The clock-to-output arcs carry
no OCV derate. On r09 the late arcs are up to 25.6 ps short of flat timing
at SS (14.0 ps at FF), and the early arcs up to 24.6 ps long (13.4 ps at
FF). On r03 they equalled flat timing without derates to within 0.6 ps, so
a top that applies the derates of the Hollandite-PSW Specification to the
model's cell arcs times the outputs as flat timing does. The models time
``rst_n`` as a setup check against the synchronizer's clock, since a
Liberty arc cannot hold its ``set_max_delay`` bound, so the top must bound
the reset as the block's constraints do.

No port path starts or ends at an SRAM. The SRAM macros have a typical
view only, so the clock figures of the models (insertion delay and
minimum period), which include the SRAM clock pins and paths, are
estimates.
