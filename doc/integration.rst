==========================================================
Hollandite-PSW Integration Notes
==========================================================

.. Notes for the chip team that places the block

1. Block
========

``psw`` is one flat hard block with one clock, ``clk``, and one reset,
``rst_n``. It is delivered as GDS, a LEF abstract, Liberty timing views
of both modes, a gate-level netlist, SPEF, the SDC of both modes, the
functional one at each speed grade, and the order of its scan chains.
The port formats and the protocol are given in the Hollandite-PSW
Interface document, and the targets and budgets in the Hollandite-PSW
Specification.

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
delays of release 2.1 (r17) are listed below. The chip-level tree should
treat the ``clk`` pin as a sink with the mean flop insertion as its
latency, so that the block's registers meet the top's at the same time.
The tree does not depend on the speed grade.

==========================  ==========  ==========  ================
Insertion from ``clk``      SS (ps)     FF (ps)     SS, release 1.3
==========================  ==========  ==========  ================
flops, least                301.5       182.5       275.3
flops, mean                 328.2       201.5       300.5
flops, most                 350.7       217.2       319.7
skew with the SRAM pins     49.2        34.7        44.5
==========================  ==========  ==========  ================

Against release 1.3 the mean latency that the top gives the block's
clock pin grows by 27.7 ps at SS. The latest flops are those of the
packed output register, which is clocked about 20 ps behind the mean on
purpose (Hollandite-PSW Specification, section 16.3).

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
``func`` mode. The stream ports keep their delays in ps at both speed
grades, and the clock, reset and scan ports take half the period.

==================================  ==============  ==============  ========================
Ports                               1.6 GHz (ps)    1.45 GHz (ps)   Driver and load
==================================  ==============  ==============  ========================
``vertex_*``                        280             280             BUFx4, 4 fF
``index_*``                         310             310             BUFx4, 6 fF
``packed_*``                        380             380             BUFx4, 8 fF
clock, reset and scan               312.5           345             BUFx4, 4 fF
==================================  ==============  ==============  ========================

In the ``shift`` mode the clock runs at 10 ns with 2 ns of external delay
on every port, and ``rst_n`` is bounded by a 2,000 ps path delay in place
of half the period of the ``func`` mode. Inside the block the port
budgets are those of the Hollandite-PSW Specification, sections 6.1 and
16.2, and count from the mean flop insertion of the table in section 3.
At 1.6 GHz the tightest port paths are ``packed_ready`` into the load
select of the packed output register and ``vertex_valid`` into the
enable of the input entry gates, which leave the neighbours no time
beyond the external delays above.

5. Scan
=======

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on the
rising edge of ``clk`` while ``scan_en`` is 1, at the ``shift`` mode's
10 ns period. Every register clock gate, the unit gates included, is open
during shift and every SRAM is held off. The chains are stitched by clock
gate, leaf cell and location after the clock tree, so their order changes
with each layout and is handed off with it in ``psw_scan_chains.txt``.

The scan flops (``SDFHx*``) have only an inverting output, ``QN``.
Buffers, hold buffers and pairs of inverters stand on some links, and in
release 2.1 every link holds an even number of inverters, so a chain of
odd length inverts. The chains of release 2.1 (r17) are listed below.

==================================  ======  ======================
Chains                              Flops   Polarity at scan_out
==================================  ======  ======================
0 to 6, 8 to 14                     1,137   inverted
7, 15                               1,138   true
==================================  ======  ======================

5.1 Chain File
--------------

``psw_scan_chains.txt`` gives the order of every chain, from ``scan_in``
to ``scan_out``, with the polarity of each flop and of each chain at
``scan_out``. The value that a flop holds is the complement of its
``QN``. Its polarity is ``true`` when that value equals the bit that
entered at the chain's ``scan_in``, and ``inverted`` when it is the
complement. The chain's polarity compares the bit at ``scan_out`` with
the bit that entered. Position 1 lies next to ``scan_in``. A bit at
``scan_in`` at rising edge k is held by the flop at position p after
edge k + p - 1, and it is at ``scan_out`` after edge k + L - 1 of a
chain of L flops, until the next edge.

A header of comment lines (``#``) names the script that wrote the file,
the netlist that it read and that netlist's SHA-256. Each chain then has
one ``chain`` line, followed by one ``flop`` line for each of its flops
in order, with the fields listed below, separated by spaces. Instance
names are those of ``psw.v``, without the backslash of an escaped
identifier.

=========  ==============================================  =====================================================
Line       Fields                                          Example
=========  ==============================================  =====================================================
``chain``  index, scan input, scan output, flops,          ``chain 0 scan_in[0] scan_out[0] 1047 inverted``
           polarity at ``scan_out``
``flop``   position, polarity, instance                    ``flop 1 true u_input.g_entry[1].entry[109]$_DFF_P_``
=========  ==============================================  =====================================================

``make scan-chains`` writes the file from ``psw.v`` with
``flow/scan_chains.py``, and ``make handoff`` writes it among the other
views. The script follows each chain from its ``scan_in`` port through
buffers and inverters to the next scan input, counting the inversions,
and on to its ``scan_out`` port, and it ignores the functional loads of
each ``QN``. It writes no file when a ``QN`` reaches two scan inputs,
when a chain does not reach its own ``scan_out``, when a scan flop is on
no chain or on two, when it meets a cell type or a one-input cell that it
does not know or a netlist statement that it cannot read, and when the
block does not have 16 chains. On release 2.1 it read 18,194 flops and
wrote 18,232 lines (1.3 MB).

5.2 Shift Check
---------------

``make check-scan-shift`` simulates the netlist of the routed database
with zero-delay cell models from Liberty, and reads the hand-off chain
file back. On an earlier stage (``CHECK_STAGE``) the check writes its own
chain file from that stage's netlist. A probe module, written from the
chain file, reads the ``QN`` of every listed flop by its hierarchical
name.

The testbench first fills every chain with zeros and takes a snapshot in
which each flop shows its polarity alone. It then shifts in the
maximal-length sequence of x^15 + x^14 + 1, each chain from its own start
2,048 bits apart, and takes 15 snapshots on consecutive cycles once the
chains are full. Over these 15 snapshots every flop holds a word that no
other flop holds, since 15 bits are the fewest that tell 16,762 flops
apart. Two flops exchanged in the file therefore differ in at least one
of the 16 snapshots, and a flop of the wrong polarity differs in all of
them. The check fails if two listed flops would hold the same bits, so a
change of pattern cannot weaken it unseen.

The check compares each flop at its position and polarity, the pattern
at every ``scan_out`` with its chain's length and polarity, and each
chain's length with the stitch report of placement, whose lengths the
stitch after the tree keeps. A line that it cannot read, a missing file,
a simulation that does not finish or a flop missing from the simulation
fails it. On release 2.1 the check passed with no fault. ``make
check-scan-shift-case`` runs the whole check on a copy of the file with
two flops of one chain exchanged and on a copy with one flop's polarity
flipped, and the check failed on each with 2 order faults and 1 polarity
fault.

6. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has
M1 and M2 rails, straps on the middle layers and a mesh on M8 and M9, on
which the top connects. For IR analysis each SRAM counts as 2 mW on top
of its own Liberty power, as an estimate. At 1.6 GHz sign-off reads
169.9 mW for the whole block on the ``workload`` run at TT, SRAMs
included, and a static drop of 1.45% (10.1 mV) on the worst rail, of the
3% limit (r17), so the top keeps the rest of the limit for its own grid.
The standard cells take 43.1 mW at full load and 1.34 mW at idle at TT,
against 39.1 mW and 1.24 mW at 1.45 GHz (record r17).

Signals are routed on M1 to M7 and the supply mesh fills M8 and M9, so
the top routes nothing over the block. The core lies 2.16 um inside the
die edge on every side, and the block asks for no keep-out beyond its
outline.

The supply pins are the block's M9 straps, listed below. They run north
to south from 2.15 um to 196.57 um, and each ``VDD`` strap lies 2.6 um
east of a ``VSS`` strap. The top connects to them on M9, by its own M9
mesh over the same straps or by V9 vias from above. No obstruction of the
LEF abstract covers them, since the M9 obstruction stops 1.0 um short of
every strap (section 7).

=======  ======  ===========  ==========  ==================================
Pin      Layer   Straps       Width (um)  Centre lines (um from the west)
=======  ======  ===========  ==========  ==================================
``VSS``  M9      11           1.6         6.16 to 222.16, every 21.6
``VDD``  M9      11           1.6         8.76 to 224.76, every 21.6
=======  ======  ===========  ==========  ==================================

7. Views
========

Every view is written from the final routed database by ``make handoff``
into ``build/handoff/``, and ``make signoff`` builds them after the GDS.
Each timing view is written in a session of its own, which loads the
LVT, SLVT and RVT libraries of one corner, the SRAM macros' Liberty and
the constraints of one mode. The views are listed below, with their
sizes in release 2.1 (r17).

=========================  =========  ===========  ===================================  ========  ===================================
File                       Corner     Mode         Made by                              Size      Leaves out
=========================  =========  ===========  ===================================  ========  ===================================
``psw.gds``                all        all          copy of the flow's merged GDS        141.5 MB  nothing
``psw.lef``                all        all          abstract of the routed database,     191 kB    every shape inside the block
                                                   with an obstruction cut back
                                                   around each pin
``psw_SS.lib``             SS         ``func``     timing model of the extracted        2.6 MB    the bound on ``rst_n``
                                                   layout, clock propagated, with
                                                   the OCV derates
``psw_FF.lib``             FF         ``func``     as ``psw_SS.lib``                    2.6 MB    as ``psw_SS.lib``
``psw_shift_SS.lib``       SS         ``shift``    as ``psw_SS.lib``, with ``scan_en``  2.6 MB    as ``psw_SS.lib``
                                                   free
``psw_shift_FF.lib``       FF         ``shift``    as ``psw_shift_SS.lib``              2.6 MB    as ``psw_SS.lib``
``psw.v``                  all        all          netlist of the routed database       12.8 MB   taps, fill, decap and supplies
``psw_physical.v``         all        all          netlist with every cell and the      23.3 MB   nothing
                                                   supply connections
``psw_scan_chains.txt``    all        ``shift``    order and polarity of every scan     1.3 MB    the buffers and inverters on the
                                                   chain, traced in ``psw.v``                     links
``psw_SS.spef``,           SS, TT,    all          extraction of the routed layout      143.0 MB  nothing
``psw_TT.spef``,           FF                                                           each
``psw_FF.spef``
``psw_func.sdc``,          SS         ``func``,    constraints of the mode, written     0.5 MB    nothing
``psw_shift.sdc``                     ``shift``    as read after the tree               each
``psw_func_1450.sdc``      SS         ``func``     as ``psw_func.sdc``, at the          0.5 MB    nothing
                                                   1.45 GHz grade
=========================  =========  ===========  ===================================  ========  ===================================

``psw_func.sdc`` holds the 1.6 GHz grade (625 ps) and
``psw_func_1450.sdc`` the 1.45 GHz grade (690 ps). The two differ only
in the clock period and in the budgets of the reset and scan ports, which
are half the period. The Liberty models are written from the 1.6 GHz
constraints and serve both grades, because none of their arcs depends on
the period. On release 1.3's layout (r11) the SS model written from the
1.45 GHz constraints differed from the 1.6 GHz one only in the name of
the constraints file in its header comment, and ``psw_func_1450.sdc``
equals the ``psw_func.sdc`` of release 1.3.

7.1 LEF Abstract
----------------

The LEF abstract holds the die outline (237.60 x 198.72 um), every signal
pin on its edge and layer (M4 on the west and east edges, M5 on the north
and south edges), and ``VDD`` and ``VSS`` as M9 straps (section 6). Pin
shapes and nets are taken from the routed database. The order of its
pins is checked against the floorplan's pin order by ``make handoff``.

Every layer that the block uses, M1 to M9 and the threshold implant
layers, is blocked over the die, less a cut-out around each pin in the
obstruction of the pin's own layer. The cut-out keeps the spacing that
the technology LEF asks of a wire next to a wide shape, 0.072 um on M4
and M5 and 1.0 um around the M9 straps, and a signal pin's cut-out runs
on to the die edge. A top wire of minimum width can therefore run onto a
signal pin along its layer from outside the die. The end-of-line, corner
and keep-out distances of M4 and M5 are 0.048 um at most, so they are met
as well. With the cut-outs narrowed to 0.048 and 0.024 um, a trial top
that was not kept gave about 1,900 router violations each, nearly all of
them spacing to the obstruction.

A cut-out reaches over the next tracks, and beside 10 pins on the west
and east edges the block has wires of other nets there. Their metal
inside the cut-out stays blocked, which adds 10 rectangles to the M4
obstruction (996 rectangles on all layers), so that only the pin and its
own net's metal are free. ``make check-abstract-layout`` holds the
abstract against every shape of the routed block, 3,058,710 in all, and
fails on metal that no obstruction covers unless it lies beside a pin of
its own net, within the pin's spacing. It found none.

``make check-abstract`` reads the abstract at a top. The top holds the
technology LEF and the abstract alone, places ``psw`` 17.28 um inside its
die, and joins each signal pin to a top-level pin that faces it across
the margin on the same layer. The router's pin access, global route and
detailed route then run on it. The router takes a pin under an
obstruction of its own layer as reachable, so the check counts an access
point inside an obstruction as none and a top wire over an obstruction
as a fault. It also fails on a supply strap under an obstruction of its
layer. The figures of the release run are below, with the abstract
of release 1.1, which blocked every layer over the whole die, as the
check's bad input.

=====================================  =============  =============
Figure                                 Release 1.1    Release 1.2
=====================================  =============  =============
signal pins                            954            954
pins with an access point              0              954
router DRC violations                  0              0
top wires over an obstruction          954            0
open nets                              0              0
supply straps under an obstruction     22             0
verdict                                FAIL           PASS
=====================================  =============  =============

The check does not route to the supply straps, and it reaches each
signal pin only straight along its own track. A top's congestion near
the block edge and wires arriving from other layers are not tried.

7.2 Timing Models
-----------------

The Liberty models are written from a copy of each mode's constraints
without ``set_driving_cell``, because the model would otherwise count
the clock port's driver into every arc. The ``shift`` copy also drops the
case analysis on ``scan_en``, so that ``scan_en`` gets setup and hold
arcs. In every other arc the shift models equal the functional ones.
The arcs are indexed by slew and load, so the top applies its own drivers
and loads.

The timing model writer leaves the OCV derates out of the clock-to-output
and clock tree arcs, and keeps them in the setup and hold arcs. After it
has written a model, the flow scales the late clock-to-output and clock
tree tables by the late derate of the constraints (1.05) and the early
ones by the early derate (0.95). The design-wide derates apply to cells
and nets alike, and no port path passes an SRAM, whose derate is larger,
so the scaled tables equal derated flat timing. The models thus carry
the block's OCV, and the top must not derate the ``psw`` instance
again::

   set_timing_derate -early -cell_delay 1.0 [get_cells u_psw]
   set_timing_derate -late  -cell_delay 1.0 [get_cells u_psw]

``make handoff`` compares every arc of every model with flat timing of
the routed block at the same corner, mode and parasitics, at zero slew
and the constraints' load. Setup and hold constraints and the latest
clock to output are optimistic for the top when smaller than flat timing,
and the earliest clock to output when larger. The comparison fails on an
arc that is optimistic by more than 1 ps, on an arc that only one side
has, and on an arc that neither side has unless a written reason names
it. The arcs that no model has are the setup and hold arcs of the
reserved bits ``vertex_side[15:6]``, which the block ignores, the hold
arcs of ``rst_n`` and, in the ``func`` models, those of ``scan_en``.
The release run's figures are below, with the models as the writer
leaves them, which are the models of release 1.1, against the same flat
timing.

============  =======  =====================================  =====================================
Model         Arcs     Release 1.1, worst optimistic (ps)     Release 1.2, worst optimistic and
                                                              pessimistic (ps)
============  =======  =====================================  =====================================
func, SS      3,768    -25.58, ``index_valid`` late rise      -0.49, ``packed_data[27]`` late rise;
                                                              +0.86, ``index_valid`` late fall
func, FF      3,768    -14.02, ``scan_out[2]`` late fall      -0.08, ``packed_data[31]`` late rise;
                                                              +0.39, ``packed_data[71]`` late fall
shift, SS     3,772    -25.14, ``index_valid`` late rise      -0.48, ``packed_data[48]`` late rise;
                                                              +0.97, ``index_valid`` late fall
shift, FF     3,772    -14.02, ``scan_out[2]`` late fall      -0.15, ``packed_data[35]`` late rise;
                                                              +0.40, ``packed_data[135]`` late fall
============  =======  =====================================  =====================================

In release 1.1, 1,620 arcs of each model were optimistic by more than
1 ps. The setup and hold arcs of both releases lie within 0.01 ps of flat
timing. The remaining differences of release 1.2 come from the linear
interpolation of the load tables. The ``scan_en`` arcs of the shift
models are listed below, at zero slew.

========  ===============  ===============  ===============  ===============
Corner    Setup rise (ps)  Setup fall (ps)  Hold rise (ps)   Hold fall (ps)
========  ===============  ===============  ===============  ===============
SS        1,490.97         1,387.04         104.02           123.17
FF        698.76           702.09           87.62            98.08
========  ===============  ===============  ===============  ===============

The models time ``rst_n`` as a setup check against ``clk``, since a
Liberty arc cannot hold the ``set_max_delay`` bound of the block's
constraints, and that arc already subtracts the block's clock insertion.
Inside the block the path from the pin to the synchronizer's first stage
takes 67.5 ps at SS (33.9 ps at FF). The top disables the model's arc
and bounds its own wire to the pin with the port budget of the reset,
half the period in the ``func`` mode (312.5 ps at 1.6 GHz and 345 ps at
1.45 GHz) and 2,000 ps in the ``shift`` mode, from a driver at least as
strong as ``BUFx4``. The lines of the 1.6 GHz grade are::

   set_false_path -hold -to [get_pins u_psw/rst_n]
   set_disable_timing -from clk -to rst_n [get_cells u_psw]
   set_max_delay 312.5 -ignore_clock_latency -to [get_pins u_psw/rst_n]

``make check-reset-constraint`` builds a top that holds the block's
model and applies these lines at each grade, with the top's clock at the
grade's period. It passes when the bound at the pin equals the bound on
``rst_n`` in that grade's hand-off constraints. On release 1.3's layout
it read 312.50 ps at 1.6 GHz and 345.00 ps at 1.45 GHz, at SS and at FF.
With the model's arc left in place the bound reads 475.18 ps at SS at
1.6 GHz, 163 ps looser than meant.

No port path starts or ends at an SRAM. The SRAM macros have a typical
view only, so the clock figures of the models (insertion delay and
minimum period), which include the SRAM clock pins and paths, are
estimates. No top has been timed with the models beyond the reset path.

7.3 Parasitics
--------------

The kit's extraction rules hold a single process corner, so the three SPEF
files carry the same parasitics under the name of each corner. Sign-off
extracts the layout again with its own rules. ``make compare-extraction``
times every endpoint with each SPEF in the same session, at both grades,
and the figures of the release 2.0 layout (r15, compared in record r16)
are below, as sign-off's slack less the SPEF view's. The differences do
not depend on the grade.

==================  ==========  ===========  ===========  ==============================================
Check               Endpoints   Mean (ps)    Least (ps)   Endpoint of the least
==================  ==========  ===========  ===========  ==============================================
setup, SS, func     36,137      +3.7         -14.8        ``u_input.g_header[2].header_word[193]``
setup, SS, shift    32,805      +3.7         -14.8        ``u_input.g_header[2].header_word[193]``
hold, FF, func      36,136      -1.1         -11.8        ``u_input.g_header[0].header_word[191]``
hold, FF, shift     32,804      -1.0         -11.8        ``u_input.g_header[0].header_word[191]``
==================  ==========  ===========  ===========  ==============================================

Both endpoints of the least difference keep over 85 ps of slack. Within
38 ps of zero no endpoint differs by more than 9.8 ps of setup or 8.6 ps
of hold. The worst setup slack at 625 ps reads +11.9 ps with the SPEF
view and +11.8 ps with sign-off's extraction, and the worst hold slack
+4.3 ps and +5.3 ps. These sessions time the layout with the flow's
timer, so their worst slacks differ from sign-off's own report.

8. Spare Cells and the Release 1.4 ECO
======================================

From release 1.3 the base layers hold 80 groups of 16 spare cells (1,280
cells), named ``spare_<group>_<cell>``, on a grid of 10 x 8 over the
core (Hollandite-PSW Specification, section 15). Their inputs are tied
to their group's ``TIELOx1``, their outputs are open, and the spare flops
are clocked behind the unit gates. The spares count in the netlists, the
LEF abstract's obstructions and every view like any cell. A chip-level
ECO that needs a gate inside the block takes one of them, in metal alone.

Release 1.4 is a metal-only ECO of release 1.3: it takes a lane mask
that is not contiguous from lane 0 as its run of ones (Hollandite-PSW
Interface, section 3.1). It shares every base layer, and M6 to M9 with
their vias, with release 1.3. Its masks differ from those of release 1.3
on M2 to M5 and V1 to V4 only, so a chip whose base layers hold release
1.3 can take release 1.4 with those eight masks. Its pins, ports, pin
order, outline, supply grid and clock tree equal those of release 1.3,
and its views were written with the rules of section 7 from the ECO's
routed database. Release 1.4 builds from commit ``ffee33d``.

In the release run of both releases (record r12) every view of each was
written and read back: the abstract routed from a top to all 954 signal
pins with none blocked, every model arc within 1 ps of flat timing (the
worst optimistic arc -0.56 ps at SS), and the reset bound at 345.00 ps
at the pin in both corners. The GDS, abstract, netlists and models
of release 1.4 lie within 0.3% of release 1.3's in size. Its SPEF views
hold six more nets and are 14% larger, since its database is read back
from the spliced DEF and extracted from there, and its SDC views bind
the port budgets to the register nearest the mean clock arrival of its
own extraction, which is another register, so the two sets of
constraints name different reference pins.

9. Changes in Release 2.0
=========================

Release 2.0 keeps the outline, every pin and the supply straps of
release 1.3, so it drops into the same place of the chip floorplan. For
the chip top it changes the items below.

==========================  =============================================================
Item                        Change
==========================  =============================================================
speed grades                1.6 GHz (625 ps) and 1.45 GHz (690 ps) on one layout;
                            ``psw_func.sdc`` is the 1.6 GHz grade and
                            ``psw_func_1450.sdc`` the 1.45 GHz one
clock latency               mean flop insertion 317.5 ps at SS and 190.2 ps at FF, 17.0
                            and 11.6 ps later than release 1.3 (section 3)
port timing                 stream ports unchanged in ps; clock, reset and scan ports
                            at half the period, 312.5 ps at 1.6 GHz (section 4)
reset bound                 312.5 ps at 1.6 GHz, 345 ps at 1.45 GHz (section 7.2)
power                       full-load cell power 41.0 mW at TT at 1.6 GHz (section 6)
timing models               one set of Liberty models serves both grades
function                    release 1.4's lane-mask rule is in the RTL (Hollandite-PSW
                            Interface, section 3.1)
==========================  =============================================================
