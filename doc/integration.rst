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

The pin order is set by the floorplan script and held by the project's
floorplan check.

3. Clock and Reset
==================

``clk`` enters at the center of the south edge. The block's tree is built
inside it, and the Liberty views give the insertion delay of each
registered port, so the top's tree should balance to the block's clock
pin with that latency. There is no asynchronous clock.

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
on every port.

5. Scan
=======

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on the
rising edge of ``clk`` while ``scan_en`` is 1. Every register clock gate
is open during shift and every SRAM is held off. The chains are stitched
by location, so their order changes with each layout. The scan flops
(``SDFHx*``) have an inverting output, so a chain passes its pattern
inverted or not according to the number of flops on it.

6. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has
M1 and M2 rails, straps on the middle layers and a mesh on M8 and M9, on
which the top connects. Signals use M1 to M7 only. For IR analysis each
SRAM counts as 2 mW on top of its own Liberty power, as an estimate.
