Matelasse-MMU integration notes
===============================

Matelasse-MMU is a flat hard block in IHP SG13G2 that sits between the RV32
core and the system interconnect. Its core-side ports face the core on the
north edge, its AXI4 read-only manager port faces the interconnect on the
south edge, and its clocks, resets and scan pins are on the west edge. The
outline is 2,646.0 x 661.5 um, a 4:1 rectangle with the long axis east-west,
fixed at RTL freeze. The block holds ten SRAM macros and uses Metal1 to Metal5
for signals.

Three revisions are delivered, with the same outline, pins, power grid and
clock tree. The base revision is closed at 140 MHz. The others are the same
database after timing ECO rounds for 145 MHz and for 160 MHz, for use once the
core is signed off at that speed. The 160 MHz revision adds one delay buffer
before the clock pin of one register and resizes 11 cells. Any of the
three can be dropped in without a change to the chip floorplan. A fourth
configuration, the 2:1 derivative, is the same netlist laid out again in a
2:1 outline for a second chip and closed at 145 MHz (see "The 2:1
derivative"). A fifth, the wide-memory derivative, has a netlist of its own
with one 256x64 SRAM per TLB way, six macros in all, and is laid out in a
4:1 outline of its own for a cost-reduced chip and closed at 145 MHz (see
"The wide-memory derivative").

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` period
     - Setup, slow
     - Hold, fast
     - Power on the workload
     - Cells against the base
     - Views
   * - Base, 140 MHz
     - 7.142 ns
     - +0.879 ns
     - +0.088 ns
     - 13.25 mW
     - none
     - ``make views``, ``build/mmu``
   * - 145 MHz
     - 6.896 ns
     - +0.633 ns
     - +0.088 ns
     - 13.44 mW
     - the same cells and wires
     - ``make views-145``, ``build/mmu_145``
   * - 160 MHz
     - 6.25 ns
     - +0.066 ns
     - +0.088 ns
     - 14.38 mW
     - 1 clock delay buffer added, 11 cells resized, 4 of them moved
     - ``make views-160``, ``build/mmu_160``
   * - 2:1 derivative, 145 MHz
     - 6.896 ns
     - +0.589 ns
     - +0.059 ns
     - 14.01 mW
     - laid out anew from the same netlist
     - ``make views-2to1``, ``build/mmu_2to1``
   * - Wide-memory derivative, 145 MHz
     - 6.896 ns
     - +0.913 ns
     - +0.053 ns
     - 11.51 mW
     - its own netlist and layout, with six SRAMs
     - ``make views-x64``, ``build/mmu_x64``

The figures are sign-off's, from the release 5.0 run. Each configuration has
the full set of views listed under Views. Pins, pin order, outline, ports,
macros, spare cells and the top-metal power grid are the same in the three
revisions of the base's 4:1 outline.

Release 5.0 is a new set of masks for all five configurations, laid out
again from RTL that repairs the page-table walker (run record "Walker pointer
repair"). Their pins, pin order, outlines, ports and top-metal power grids
are those of release 4.0, so the chip floorplans and pin assignments stand,
but every cell and wire below the top metal is new and the timing views
moved (see Views). The region lock, which release 1.2 added in metal, is
part of the RTL.

What each port does is specified in Matelasse-MMU interface, and the block's
own design in Matelasse-MMU specification.

Pins
----

North and south pins lie in the gap that each macro row leaves between its
way-1 and way-2 SRAMs, since nothing but Metal5 can cross the SRAMs. Each
edge holds one contiguous group, and each bus runs with its bits in ascending
order along the edge. The pin order view (``mmu.pins``) is written by the
flow from the routed database and gives every pin's layer and centre, one
``place_pin`` command a pin. Since release 2.0 the floorplan replays release
1.2's pin placement instead of placing pins anew, so a rebuild cannot move a
pin. The table sums it up, with positions in um from the block's lower left
corner.

.. list-table::
   :header-rows: 1
   :widths: 8 9 6 22 55

   * - Edge
     - Layer
     - Pins
     - Position
     - Order
   * - North
     - Metal2
     - 190
     - y = 661.14, x = 924.96 to 1,106.40 at a 0.96 um pitch
     - West to east: ``if_req_valid``, ``if_req_type``, ``if_req_asid``,
       ``if_req_vaddr``, ``if_req_ready``, ``if_rsp_valid``, ``if_rsp_fault``,
       ``if_rsp_cause``, ``if_rsp_attr``, ``if_rsp_paddr``, then the same
       for ``ls_``.
   * - South
     - Metal2
     - 76
     - y = 0.36, x = 1,009.44 to 1,081.44 at a 0.96 um pitch
     - West to east: ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid``,
       ``m_axi_araddr``, ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid``,
       ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rdata``, ``fault_irq``.
   * - West
     - Metal3
     - 22
     - x = 0.36, y = 316.26 to 333.90 at a 0.84 um pitch
     - South to north: ``axi_clk``, ``axi_rst_n``, ``scan_in[0]`` to
       ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``, ``scan_en``,
       ``test_mode``, ``rst_n``, ``clk``.
   * - East
     -
     - 0
     -
     -

The AXI fields that never change (ARLEN 0, ARSIZE 2, ARBURST INCR) are not
ports, so the interconnect must tie them at its side. ``m_axi_rlast`` and
``m_axi_rdata[9:8]`` are not read inside the block. ``fault_irq`` is a
registered level on ``clk``, and it must be synchronized by the interrupt
controller if that runs on another clock.

Boundary timing
~~~~~~~~~~~~~~~

The chip must keep each port path to the outside share below. Every share
counts from the mean clock arrival at the block's registers, which is the
insertion delay given under Clocks, so the chip's registers on these ports
must be clocked that much later than the block's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Outside share at 140 MHz
     - Outside share at 145 MHz
     - Outside share at 160 MHz
   * - Core inputs (``if_req_*``, ``ls_req_*``), 40% of the period
     - ``clk``
     - 2.857 ns
     - 2.758 ns
     - 2.500 ns
   * - Core outputs (``if_rsp_*``, ``ls_rsp_*``, ``*_req_ready``) and
       ``fault_irq``, 45% of the period
     - ``clk``
     - 3.214 ns
     - 3.103 ns
     - 2.813 ns
   * - AXI inputs
     - ``axi_clk``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
   * - AXI outputs
     - ``axi_clk``
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns

The block was timed with every input driven by a sg13g2_buf_4 and every
output loaded with 10 fF. Heavier loads are covered by the Liberty tables but
use up the chip's own share.

Clocks
------

=============== =============================================================
Pin             How to drive it
=============== =============================================================
``clk``         140 MHz for the base revision, 145 MHz for the ECO revision.
                25 MHz during scan shift.
``axi_clk``     100 MHz, with no phase relation to ``clk``. 25 MHz during
                scan shift.
``scan_en``     Low in functional operation, high during shift.
``test_mode``   Low in functional operation, high in any test mode.
=============== =============================================================

The insertion delay is the clock arrival at a domain's registers, midway
between early and late arrival, counted from the block's clock pin. Skew is
the latest less the earliest register. Both revisions have the same clock
tree. The figures are from ``make tree-reports`` on the base of release 5.0
with the parasitics of its sign-off in the release 5.0 run. They include the
43 spare flops, which sit on leaves of the ``clk`` tree beside registers and
arrive with them. The SRAM clock pins are not registers, and at the slow
corner they lead their capture flops by 0.09 to 0.21 ns on purpose (see
Matelasse-MMU specification, section "Clock tree").

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - ``clk`` earliest
     - ``clk`` mean
     - ``clk`` latest
     - ``axi_clk`` earliest
     - ``axi_clk`` mean
     - ``axi_clk`` latest
   * - Slow, 1.08 V, 125 °C
     - 1.837 ns
     - 1.942 ns
     - 2.056 ns
     - 1.074 ns
     - 1.097 ns
     - 1.105 ns
   * - Typical, 1.20 V, 25 °C
     - 1.169 ns
     - 1.237 ns
     - 1.299 ns
     - 0.673 ns
     - 0.697 ns
     - 0.703 ns
   * - Fast, 1.32 V, -40 °C
     - 0.784 ns
     - 0.835 ns
     - 0.879 ns
     - 0.451 ns
     - 0.469 ns
     - 0.475 ns

So the ``clk`` skew is 0.220, 0.131 and 0.095 ns at the three corners, and the
``axi_clk`` skew 0.031, 0.031 and 0.024 ns. Sign-off measured the port
registers within 0.105 ns of the mean ``clk`` arrival at the slow corner.
Release 1.2's tree had a mean ``clk`` insertion of 2.044 ns and a skew of
0.308 ns at the slow corner (run record "Release 1.2").

The chip's tree should therefore clock the block's ``clk`` pin early by the
``clk`` insertion delay against the core's port registers, and the
interconnect's tree should do the same for ``axi_clk``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low, may be asserted at any time and are released through a
two-flop synchronizer inside the block, so the chip needs no reset
synchronizer of its own. The rules for the chip are these:

* Each reset must be held low for at least 40 ns (four ``axi_clk`` cycles)
  while both clocks run. The link between the domains samples each reset
  through a two-flop synchronizer and may miss a shorter pulse.
* Either reset may be used alone. ``rst_n`` alone drops every request in
  flight without a response and clears the regions, ``ROOT`` and the fault
  record. ``axi_rst_n`` alone makes every walk that waits for a descriptor
  end with an access fault. Matelasse-MMU interface, section "Resets", gives
  the full outcome of each.
* An AXI responder must drop its own outstanding reads on ``axi_rst_n``.
* The core may offer a request in the first cycle after ``rst_n`` rises. It is
  not taken until ``ready`` rises, which happens after the reset synchronizer
  and the initial sweep of the TLB and walk cache. Matelasse-MMU interface,
  section "Resets", gives the edge at which it is taken.
* ``m_axi_arvalid`` and ``m_axi_rready`` are low while the interconnect side
  is in reset, and ``fault_irq`` is low during ``rst_n``.

Scan
----

The block has 8 scan chains, ``scan_in[i]`` to ``scan_out[i]``. No chain
mixes clocks, so no lockup latch is needed. Shift runs at 25 MHz on both
clocks with ``scan_en`` and ``test_mode`` high, and capture runs with
``scan_en`` low and ``test_mode`` high. In shift each ``scan_in`` and
``scan_out`` is timed against its chain's clock with 16 ns of the 40 ns
period outside the block. The lengths are those of the flow's scan chain
report for the base of release 5.0 (the build of the release 5.0 run), the
same as in release 1.2, and the 145 MHz revision keeps them.

======= =========== ======
Chain   Clock       Flops
======= =========== ======
0       ``clk``     510
1       ``clk``     510
2       ``clk``     510
3       ``clk``     511
4       ``clk``     510
5       ``clk``     510
6       ``clk``     511
7       ``axi_clk`` 159
======= =========== ======

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``axi_rst_n`` reach every flop directly. Hold both high during shift. Every
clock gate in the block is opened by ``scan_en``, so every chain shifts
without further set-up.

The 43 spare flops of the spare pools are on no chain. Their data, scan data
and scan enable pins are tied low, and they are clocked from leaves of the
``clk`` tree (most of them behind a clock gate, which ``scan_en`` opens in
shift) and reset with the core, so they hold 0 in every mode. A pattern
generator sees them as flops with constant inputs and no observable output,
and must leave them out of the chain description. The spare gates have their
inputs tied low and no output net, so they add no fault sites that a pattern
can reach.

Power
-----

The supply pins are VDD and VSS, eight straps each on TopMetal2, 2.2 um wide,
running east-west from x = 7.68 to 2,638.08 um. The two nets alternate at a
37.8 um pitch. The chip grid joins them on TopMetal2. Inside, the block
carries power down through TopMetal1 straps, Metal5 stripes, which also feed
the SRAMs, and the Metal1 rails. Each SRAM's array supply is tied to VDD
inside the block.

The specification's limit is 3% static IR drop on each rail. Drops add across
the levels of a hierarchy, and the sign-offs of the release 5.0 run
measured 0.059% (0.71 mV of 1.2 V) inside the base block and 0.061%
(0.73 mV) inside the 145 MHz block, on VDD, the worse rail, from their
TopMetal2 pins at the workload's power (Matelasse-MMU specification, section
"Workload power"). That leaves the chip's grid 2.93% of each rail up to the
block's pins. Release 1.2 measured 0.096% and 0.099%. The share must be taken
again from the block's new figure after any rebuild.

Views
-----

The three revisions and the two derivatives are built by make from the
repository alone.

========== ============ =================== ==================
Revision   ``clk``      Make target         Folder
========== ============ =================== ==================
Base       140 MHz      ``make views``      ``build/mmu``
ECO        145 MHz      ``make views-145``  ``build/mmu_145``
ECO        160 MHz      ``make views-160``  ``build/mmu_160``
2:1        145 MHz      ``make views-2to1`` ``build/mmu_2to1``
x64        145 MHz      ``make views-x64``  ``build/mmu_x64``
========== ============ =================== ==================

Each folder holds the views below. The timing corners are slow (1.08 V,
125 °C), typical (1.2 V, 25 °C) and fast (1.32 V, -40 °C).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Contents
   * - Routed database
     - ``mmu.odb``, ``mmu.def``
     - The routed block with its spare pools, decap cells and fill cells
   * - GDS
     - ``mmu.gds``
     - The routed block with the cells' and SRAMs' layouts merged in
   * - Abstract
     - ``mmu.lef``
     - Outline, pins with antenna values, supply pins, and obstructions over
       the whole outline on every layer up to TopMetal2
   * - Timing models
     - ``mmu_slow.lib``, ``mmu_typ.lib``, ``mmu_fast.lib``
     - One Liberty cell a corner, in functional mode
   * - Netlists
     - ``mmu.v``, ``mmu_pg.v``
     - The routed netlist with its scan chains and spare pools, without fill
       and decap cells, and the same with supply connections, which keeps the
       decap cells for LVS
   * - Parasitics
     - ``mmu_slow.spef``, ``mmu_typ.spef``, ``mmu_fast.spef``
     - One extraction with the kit's rules, whose capacitance is scaled by
       1.12 at slow and 0.88 at fast, as sign-off extracts
   * - Constraints
     - ``mmu_func.sdc``, ``mmu_shift.sdc``
     - The block's functional and shift constraints as the tools read them,
       for timing the block's own netlist and SPEF
   * - Pin order
     - ``mmu.pins``
     - Layer and centre of every pin

The port budgets in the constraints count from a reference register near the
mean clock arrival, which the constraints pick when they are read. Sign-off
reads them after the extracted parasitics, but the written ``mmu_func.sdc`` is
read before them, with placement estimates, so its reference register can
differ from sign-off's. In the model check that moved one port's slack by
33 ps. Read the block's own ``constraints/mmu_func.sdc`` after the SPEF for
timing that matches sign-off.

The 145 MHz ECO round touched no instance, so the base's and the 145 MHz
revision's DEF, netlists, parasitics, abstract and pin order are the same
files. Their GDS files differ only in time stamps, and their Liberty views
are identical. Their constraints differ in the ``clk`` period and the core
port budgets that follow from it. A Liberty view holds no clock period, so
the chip's own constraints choose the revision's ``clk``.

The views of release 5.0 differ from release 4.0's in every configuration,
because every layout is new: the database, DEF, GDS, both netlists, the SPEF
files and the Liberty views. The pins, the pin order, the outline, the ports
and the TopMetal1 and TopMetal2 grid with their vias are unchanged, and
sign-off's ``[frozen]`` check of the base holds them against release 1.2
rebuilt from its own commit. The chip's timing must be run again on the new
views.

We compared the base's Liberty views of release 2.0, from the build signed
off in the ``--record`` run, arc by arc against release 1.2's. Every table
was read at 0.1 ns of transition and 10 fF of load beyond the pin's own
capacitance. The 145 MHz views moved in exactly the same way. Insertion
is the rising edge's clock tree path arc, and the worst arcs are the largest
over all functional ports of the clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, release 1.2 to release 2.0
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion, earliest and latest (ns)
     - 1.597 to 1.705, 2.073 to 2.140
     - 1.000 to 1.063, 1.290 to 1.336
     - 0.664 to 0.704, 0.839 to 0.882
   * - ``axi_clk`` insertion, earliest and latest (ns)
     - 0.940 to 0.982, 0.983 to 1.028
     - 0.607 to 0.623, 0.642 to 0.664
     - 0.418 to 0.422, 0.443 to 0.451
   * - Latest ``clk`` output, ``ls_req_ready`` (ns)
     - 3.197 to 3.266
     - 1.955 to 1.998
     - 1.246 to 1.284
   * - Largest ``clk`` hold requirement, core request inputs (ns)
     - 1.440 to 1.667
     - 0.896 to 1.035
     - 0.576 to 0.677
   * - Largest ``axi_clk`` setup requirement, ``m_axi_arready`` (ns)
     - 0.772 to 0.624
     - 0.458 to 0.372
     - 0.281 to 0.222
   * - ``m_axi_rvalid`` setup requirement (ns)
     - -0.270 to -0.091
     - -0.180 to -0.063
     - -0.142 to -0.055
   * - Largest change of one input arc, setup and hold of
       ``if_req_vaddr[0]`` (ps)
     - -512, +503
     - -320, +314
     - -227, +223
   * - Largest change of one output arc, ``if_rsp_paddr[20]`` (ps)
     - +409
     - +261
     - +174

Single arcs moved far more than the bounds. Hold repair chose other delay
cells at the core request inputs (at ``if_req_vaddr[0]`` a ``dlygate4sd2``
where release 1.2 had a ``dlygate4sd3``), and their setup and hold
requirements moved by up to half a nanosecond at the slow corner. The response
registers now sit behind clock gates and were placed anew, and some response
outputs launch up to 0.41 ns later. Since ``m_axi_rvalid`` now enables the
read-beat registers' clock gate, its setup requirement rose by 0.18 ns at the
slow corner.

Release 2.1 kept the base's and the 145 MHz revision's DEF, GDS, netlists,
abstract and pin order byte for byte as in release 2.0, and changed their
SPEF files and Liberty views. The router's database holds the via layers'
resistance at a tenth of the technology LEF's value, and release 2.0
extracted with it, so its SPEF files carried each via at 2 ohm instead of
20. Since release 2.1 the views are extracted with the LEF's values, as
sign-off does. Compared
with ``flow/liberty_diff.py`` against the base's views of the release 2.0
run, at 0.1 ns of transition and 10 fF beyond the pin's capacitance:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, release 2.0 to release 2.1
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion, earliest and latest, rising (ns)
     - 1.705 to 1.744, 2.140 to 2.178
     - 1.063 to 1.102, 1.336 to 1.399
     - 0.704 to 0.743, 0.882 to 0.965
   * - Latest ``clk`` output, ``ls_req_ready`` (ns)
     - 3.266 to 3.313
     - 1.998 to 2.046
     - 1.246 to 1.292
   * - Mean change of all arcs, and range (ps)
     - +17.2, -38.3 to +77.7
     - +17.5, -39.1 to +78.0
     - +17.2, -38.6 to +74.9

The 160 MHz revision's Liberty views differ from the base's of release 2.1 by
at most 4.5 ps (``scan_out[6]`` at the slow corner), because its delay
buffers and resized cells lie inside register-to-register paths. Its written
constraints differ from the base's in the ``clk`` period, the core port
budgets and the crossing bound of 6.25 ns.

The kit's SRAM views at the fast corner are characterized at 1.32 V and
-55 °C, while the cells' are at 1.32 V and -40 °C. The block's fast views and
its hold sign-off pair the two as they are, and a chip-level fast corner
should pair them the same way.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, from the SPEF of its
corner and the functional constraints without their driving cell, so that its
arcs start at the pins. The clock pins carry the block's clock tree as clock
tree path arcs. ``scan_en`` and ``test_mode`` are held low and have no arcs,
so scan shift is timed on the block's netlist with ``mmu_shift.sdc``.

``make check-model`` instantiates each view alone in a wrapper, applies the
block's functional constraints to it, 5% OCV included, and compares every
port's worst setup and hold slack with those of the routed block at the slow
and fast corners of every revision. The model is timed from the block's clock
pin, and the check adds the reference register's arrival from the block side.
Outputs are timed in the block from a reference register, so the block's
slack holds the credit for the tree path that the launch register shares
with it (clock reconvergence pessimism removal). The model cannot see that
path and reads worse by the credit, at most 0.136 ns at slow and 0.060 ns at
fast in release 5.0 (0.093 and 0.045 ns in release 2.0, whose views held the
vias at a tenth of their resistance, and 0.088 and 0.037 ns in release 1.2),
so the check takes the credit off the block's slack before comparing. The
model is therefore pessimistic on outputs by that much. On the views of
release 5.0, in the release 5.0 run, the check gave the following results at
all five configurations:

* Every timed port agrees within 9 ps for setup and 6 ps for hold at every
  corner, once the credit is taken off, against a tolerance of 2% of the
  period (0.125 ns at 160 MHz).
* ``rst_n`` and ``axi_rst_n`` read better in the model, by up to 1.93 ns and
  1.00 ns at slow (0.80 and 0.42 ns at fast). The check lists them as beyond
  the model's reach, not as agreeing. The block bounds them from the pin with
  ``set_max_delay -ignore_clock_latency``, while the model's arc is a setup
  check against the clock pin and holds the capture clock's insertion. The
  chip must treat both resets as asynchronous, as the block does, and rely on
  the block's own bound for their release.

The 2:1 derivative
------------------

The derivative (configuration ``mmu_2to1``) is the base's netlist of release
5.0 laid out again for a second chip, which has a 2:1 slot with the core still
to the north and the interconnect to the south. It is closed at 145 MHz
(``clk`` period 6.896 ns) from the start and has no 140 MHz version. The die
is 1,867.32 x 933.66 um, exactly 2:1 with the long axis east-west. The core
is 1,851.96 x 918.54 um and holds 243 rows of 3.78 um, with margins of
7.68 um east and west and 7.56 um north and south. The origin is the die's
lower left corner, and every position below counts from it.

The base's SRAM rows are wider than this core, so the SRAMs stand in two way
columns against the west and east edges (ways 0 and 1 in the west column,
ways 2 and 3 in the east one), and the two walk caches face each other at the
foot of the middle column. Run record "2:1 floorplan" gives the reasons.

The derivative's layout takes one ECO round on its routed database, and its
hand-off views come from that round, which touches no cell in release 5.0.
Its figures in this document are those of the release 5.0 run.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every port is on the same edge as in the base, in the same order along it,
and every bus runs bit 0 first, west to east on the north and south edges and
south to north on the west edge. The east edge has no pins. The pins are not a
replay of release 1.2's placement as the base's are. The flow places them in
the span that the derivative's settings give each edge. The core ports take
the west part of the north gap between the upper tag SRAMs, the AXI port the
gap between the west column and the lower walk cache, and the clocks, resets
and scan pins the band between way 1's tag and data SRAMs. The tables give
the centres of each port's first and last pin, from the routed DEF that the
derivative's sign-off run checked. The pin order view (``mmu.pins``) holds
every pin in the same form as the base's.

.. list-table:: North edge, Metal2, pin centres at y = 933.30 um, 0.96 um pitch
   :header-rows: 1
   :widths: 28 10 31 31

   * - Port, after ``if_`` or ``ls_``
     - Pins
     - ``if_`` ports, x (um)
     - ``ls_`` ports, x (um)
   * - ``req_valid``
     - 1
     - 567.84
     - 659.04
   * - ``req_type``
     - 4
     - 568.80 to 571.68
     - 660.00 to 662.88
   * - ``req_asid``
     - 9
     - 572.64 to 580.32
     - 663.84 to 671.52
   * - ``req_vaddr``
     - 32
     - 581.28 to 611.04
     - 672.48 to 702.24
   * - ``req_ready``
     - 1
     - 612.00
     - 703.20
   * - ``rsp_valid``
     - 1
     - 612.96
     - 704.16
   * - ``rsp_fault``
     - 1
     - 613.92
     - 705.12
   * - ``rsp_cause``
     - 4
     - 614.88 to 617.76
     - 706.08 to 708.96
   * - ``rsp_attr``
     - 8
     - 618.72 to 625.44
     - 709.92 to 716.64
   * - ``rsp_paddr``
     - 34
     - 626.40 to 658.08
     - 717.60 to 749.28

.. list-table:: South edge, Metal2, pin centres at y = 0.36 um, 0.96 um pitch
   :header-rows: 1
   :widths: 40 10 50

   * - Port
     - Pins
     - x (um)
   * - ``m_axi_arvalid``
     - 1
     - 553.44
   * - ``m_axi_arready``
     - 1
     - 554.40
   * - ``m_axi_arid[0]``
     - 1
     - 555.36
   * - ``m_axi_araddr``
     - 34
     - 556.32 to 588.00
   * - ``m_axi_rvalid``
     - 1
     - 588.96
   * - ``m_axi_rready``
     - 1
     - 589.92
   * - ``m_axi_rid[0]``
     - 1
     - 590.88
   * - ``m_axi_rresp``
     - 2
     - 591.84 to 592.80
   * - ``m_axi_rlast``
     - 1
     - 593.76
   * - ``m_axi_rdata``
     - 32
     - 594.72 to 624.48
   * - ``fault_irq``
     - 1
     - 625.44

.. list-table:: West edge, Metal3, pin centres at x = 0.36 um, 0.84 um pitch
   :header-rows: 1
   :widths: 40 10 50

   * - Port
     - Pins
     - y (um)
   * - ``axi_clk``
     - 1
     - 290.22
   * - ``axi_rst_n``
     - 1
     - 291.06
   * - ``scan_in``
     - 8
     - 291.90 to 297.78
   * - ``scan_out``
     - 8
     - 298.62 to 304.50
   * - ``scan_en``
     - 1
     - 305.34
   * - ``test_mode``
     - 1
     - 306.18
   * - ``rst_n``
     - 1
     - 307.02
   * - ``clk``
     - 1
     - 307.86

Power and clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are VDD and VSS, 12 straps each on TopMetal2, 2.2 um wide and
running east-west from x = 7.68 to 1,859.52 um. Each strap therefore ends at
the core's west and east sides, and none reaches the north or south edge. The
VSS straps are centred at y = 51.03 to 882.63 um and the VDD straps at
y = 88.83 to 920.43 um, each net at a 75.6 um pitch, so the two nets alternate
every 37.8 um. The chip grid joins them on TopMetal2, as for the base. Below
them, TopMetal1 straps of the same width and pitch run north-south, 25 of VSS
centred at x = 26.46 to 1,840.86 um and 24 of VDD at x = 64.26 to
1,803.06 um. The first strap of each layer is centred 18.78 um (TopMetal1)
and 43.47 um (TopMetal2) from the core's west and south sides, where the base
has 13.6 um for both.

The derivative's sign-off run measured a static IR drop of 0.067% (0.81 mV of
1.2 V, on VSS) inside the block at the workload's power, which leaves the
chip's grid 2.93% of each rail.

The derivative has a clock tree of its own. Its insertion delays, as defined
under Clocks, are those of its sign-off run:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``axi_clk`` mean
   * - Slow, 1.08 V, 125 °C
     - 2.181 ns
     - 1.026 ns
   * - Typical, 1.20 V, 25 °C
     - 1.371 ns
     - 0.647 ns
   * - Fast, 1.32 V, -40 °C
     - 0.915 ns
     - 0.430 ns

At the slow corner the ``clk`` skew is 0.232 ns, and the port registers are
within 0.058 ns of the mean ``clk`` arrival.

Against the base
~~~~~~~~~~~~~~~~

These are as in the base:

* the function, the RTL and the netlist
* the ports, the edge of each, and the order of pins and bus bits along it
* the clocks and resets, with the rules given under Clocks and Resets
* the eight scan chains with their clocks and lengths (from the flow's scan
  chain report of the derivative's build), although the flops along each
  chain are ordered anew for the new placement
* the port budgets as shares of the period, so the 145 MHz column of Boundary
  timing applies, and the written functional constraints differ from the
  145 MHz revision's only in their reference registers
* the set of hand-off views and their file names

These differ:

* the outline, die and core
* every pin position
* the SRAM arrangement
* the power strap offsets and counts
* the clock tree and its insertion delays
* the spare pools, which keep the base's content, on an 8 x 5 grid over the
  whole core: 55 pools against the base's 47
* every timing view (Liberty, SPEF and netlists), so the chip's timing must
  be run on the derivative's own views

The wide-memory derivative
--------------------------

The wide-memory derivative (configuration ``mmu_x64``) is for a cost-reduced
chip that takes the unit in the base's 4:1 slot, with the core to the north
and the interconnect to the south. Each TLB way keeps its tag and its data in
one 256x64 SRAM, so the block holds six SRAM macros instead of ten, and its
netlist is its own. Its function, ports, clocks, resets and port budgets are
the base's. It is closed at 145 MHz (``clk`` period 6.896 ns) from the start
and has no 140 MHz version.

The die is 2,615.76 x 653.94 um, exactly 4:1 with the long axis east-west,
and so 30.24 um narrower and 7.56 um lower than the base's. The core is
2,600.40 x 638.82 um and holds 169 rows of 3.78 um, with the base's margins
of 7.68 um east and west and 7.56 um north and south. The origin is the
die's lower left corner, and every position below counts from it.

Macros of the wide-memory derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs stand in two rows along the long edges as in the base, with their
pins facing the middle. Ways 0 and 2 stand at the west edge, and ways 1 and 3
and the walk caches are packed from the east edge, so the port gaps lie
between the ways, from x = 792.16 to 1,206.72 um (run record "x64
floorplan"). The settings fix these places, and the floorplan log gives them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 18 12

   * - Instance
     - Macro
     - Lower left corner (um)
     - Orientation
   * - ``tlb.tlb_way[0].way_ram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 7.68, 527.60
     - R0
   * - ``tlb.tlb_way[1].way_ram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1,206.72, 527.60
     - R0
   * - ``walk_cache.walk_way[0].ram.u_macro``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2,011.20, 527.60
     - R0
   * - ``tlb.tlb_way[2].way_ram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 7.68, 7.56
     - MX
   * - ``tlb.tlb_way[3].way_ram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1,206.72, 7.56
     - MX
   * - ``walk_cache.walk_way[1].ram.u_macro``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2,011.20, 7.56
     - MX

The 256x64 is 784.48 x 118.78 um and the 256x48 596.48 x 118.78 um. As in
the base, the SRAMs are black boxes in the block's DRC and LVS.

Pins of the wide-memory derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port is on the same edge as in the base, in the same order along it,
and every bus runs bit 0 first, west to east on the north and south edges and
south to north on the west edge. The east edge has no pins. As in the 2:1
derivative, the flow places the pins in the span that the derivative's
settings give each edge, 10 um clear of the SRAMs beside it, instead of
replaying release 1.2's placement. The core ports and the AXI port take the
port gaps between WAY0 and WAY1 (north) and WAY2 and WAY3 (south), in the
pin regions x = 802.16 to 1,196.72 um, and the clocks, resets and scan pins
the west edge between WAY2 and WAY0, in y = 136.34 to 517.60 um. The tables
give the centres of each port's first and last pin, from the pin order view
(``mmu.pins``) of the derivative's routed layout, which holds every pin in
the same form as the base's.

.. list-table:: North edge, Metal2, pin centres at y = 653.58 um, 0.96 um pitch
   :header-rows: 1
   :widths: 28 10 31 31

   * - Port, after ``if_`` or ``ls_``
     - Pins
     - ``if_`` ports, x (um)
     - ``ls_`` ports, x (um)
   * - ``req_valid``
     - 1
     - 855.84
     - 947.04
   * - ``req_type``
     - 4
     - 856.80 to 859.68
     - 948.00 to 950.88
   * - ``req_asid``
     - 9
     - 860.64 to 868.32
     - 951.84 to 959.52
   * - ``req_vaddr``
     - 32
     - 869.28 to 899.04
     - 960.48 to 990.24
   * - ``req_ready``
     - 1
     - 900.00
     - 991.20
   * - ``rsp_valid``
     - 1
     - 900.96
     - 992.16
   * - ``rsp_fault``
     - 1
     - 901.92
     - 993.12
   * - ``rsp_cause``
     - 4
     - 902.88 to 905.76
     - 994.08 to 996.96
   * - ``rsp_attr``
     - 8
     - 906.72 to 913.44
     - 997.92 to 1,004.64
   * - ``rsp_paddr``
     - 34
     - 914.40 to 946.08
     - 1,005.60 to 1,037.28

.. list-table:: South edge, Metal2, pin centres at y = 0.36 um, 0.96 um pitch
   :header-rows: 1
   :widths: 40 10 50

   * - Port
     - Pins
     - x (um)
   * - ``m_axi_arvalid``
     - 1
     - 971.04
   * - ``m_axi_arready``
     - 1
     - 972.00
   * - ``m_axi_arid[0]``
     - 1
     - 972.96
   * - ``m_axi_araddr``
     - 34
     - 973.92 to 1,005.60
   * - ``m_axi_rvalid``
     - 1
     - 1,006.56
   * - ``m_axi_rready``
     - 1
     - 1,007.52
   * - ``m_axi_rid[0]``
     - 1
     - 1,008.48
   * - ``m_axi_rresp``
     - 2
     - 1,009.44 to 1,010.40
   * - ``m_axi_rlast``
     - 1
     - 1,011.36
   * - ``m_axi_rdata``
     - 32
     - 1,012.32 to 1,042.08
   * - ``fault_irq``
     - 1
     - 1,043.04

.. list-table:: West edge, Metal3, pin centres at x = 0.36 um, 0.84 um pitch
   :header-rows: 1
   :widths: 40 10 50

   * - Port
     - Pins
     - y (um)
   * - ``axi_clk``
     - 1
     - 313.74
   * - ``axi_rst_n``
     - 1
     - 314.58
   * - ``scan_in``
     - 8
     - 315.42 to 321.30
   * - ``scan_out``
     - 8
     - 322.14 to 328.02
   * - ``scan_en``
     - 1
     - 328.86
   * - ``test_mode``
     - 1
     - 329.70
   * - ``rst_n``
     - 1
     - 330.54
   * - ``clk``
     - 1
     - 331.38

Power and clocks of the wide-memory derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the TopMetal2 straps, 2.2 um wide and running east-west
from x = 7.68 to 2,607.84 um, the core's west and east sides: 9 of VSS
centred at y = 24.57 to 629.37 um and 8 of VDD at y = 62.37 to 591.57 um,
each net at a 75.6 um pitch, so the two nets alternate every 37.8 um. The
chip grid joins them on TopMetal2, as for the base, which has 8 straps of
each. Below them, TopMetal1 straps of the same width and pitch run
north-south, 35 of VSS centred at x = 22.68 to 2,593.08 um and 34 of VDD at
x = 60.48 to 2,555.28 um. The first strap of each layer is centred 15.0 um
(TopMetal1) and 17.01 um (TopMetal2) from the core's west and south sides,
which centres the VSS straps on the core. Metal5 stripes cross the SRAMs'
Metal4 supply pins as in the base, and each SRAM's array supply is tied to
VDD inside the block. These figures are from the grid stage of the
derivative's settings, which do not depend on the SRAM arrangement.

The derivative's static IR drop inside the block is 0.061% (0.73 mV, VDD), and the
chip's grid keeps the rest of the 3% of each rail.

The derivative has a clock tree of its own. Its insertion delays, as defined
under Clocks, on sign-off's parasitics (``make tree-reports``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``axi_clk`` mean
   * - Slow, 1.08 V, 125 °C
     - 2.161 ns
     - 1.075 ns
   * - Typical, 1.20 V, 25 °C
     - 1.360 ns
     - 0.690 ns
   * - Fast, 1.32 V, -40 °C
     - 0.905 ns
     - 0.471 ns

The wide-memory derivative against the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are as in the base:

* the function, the ports, the edge of each, and the order of pins and bus
  bits along it
* the clocks and resets, with the rules given under Clocks and Resets
* the eight scan chains with their clocks and lengths (510 or 511 flops on
  each ``clk`` chain, 159 on ``axi_clk``, by the flow's scan chain report of
  the chosen arrangement's placement in the floorplan study), although the
  flops along each chain are ordered anew
* the port budgets as shares of the period, so the 145 MHz column of
  Boundary timing applies
* the set of hand-off views and their file names

These differ:

* the netlist: six SRAM macros instead of ten, and 63 clock gates instead of
  60, one capture gate for each TLB way
* the outline, die and core, and every pin position
* the power strap counts and offsets
* the clock tree and its insertion delays
* the spare pools, which keep the base's content and grid, with two pools in
  each port gap instead of one: 49 pools against the base's 47
* every timing view (Liberty, SPEF and netlists), so the chip's timing must
  be run on the derivative's own views

What the block leaves to the chip
---------------------------------

The block's spare pools serve fixes inside the block only. None of them is
wired to a pin, so the chip sees no spare and has nothing to connect or tie.

The block holds decap cells (about 1.0 nF by gate-oxide estimate) and
filler cells. It has no metal fill and no Active or
GatPoly fill, and its sign-off did not check density, so the chip must fill
the block's area and check density over it. The SRAMs are black boxes in the
block's DRC and LVS, and their insides are the kit's. The abstract blocks
every layer up to TopMetal2 over the whole outline, so chip signals are routed
round the block, and chip power reaches it only through its TopMetal2 supply
pins.
