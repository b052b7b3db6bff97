Matelasse-MMU integration notes
===============================

Matelasse-MMU is a flat hard block in IHP SG13G2 that sits between the RV32
core and the system interconnect. Its core-side ports face the core on the
north edge, its AXI4 read-only manager port faces the interconnect on the
south edge, and its clocks, resets and scan pins are on the west edge. The
outline is a 4:1 rectangle with the long axis east-west, fixed at RTL freeze,
and the LEF abstract gives its exact size. The block holds ten SRAM macros and
uses Metal1 to Metal5 for signals.

Two revisions are delivered, with the same outline, pins, power grid and clock
tree. The base revision is closed at 140 MHz. The second is the same database
after timing ECO rounds that close it at 145 MHz, for use once the core is
signed off at that speed. Either can be dropped in without a change to the
chip floorplan.

What each port does is specified in Matelasse-MMU interface, and the block's
own design in Matelasse-MMU specification.

Pins
----

North and south pins lie in the gap that each macro row leaves between its
way-1 and way-2 SRAMs, since nothing but Metal5 can cross the SRAMs. They
are on Metal2 at a 0.96 um pitch, in one contiguous group per edge, and each
bus runs with its bits in ascending order along the edge. West pins are on
Metal3, within the band between the two macro rows. The layout's pin order
view (``mmu.pins``) lists every pin with its layer and position, and the
floorplan check fails a layout whose buses or ports are out of this order.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 62

   * - Edge
     - Clock
     - Pins
     - Order
   * - North
     - ``clk``
     - 190
     - West to east: ``if_req_valid``, ``if_req_type``, ``if_req_asid``,
       ``if_req_vaddr``, ``if_req_ready``, ``if_rsp_valid``, ``if_rsp_fault``,
       ``if_rsp_cause``, ``if_rsp_attr``, ``if_rsp_paddr``, then the same
       for ``ls_``.
   * - South
     - ``axi_clk``, and ``clk`` for ``fault_irq``
     - 76
     - West to east: ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid``,
       ``m_axi_araddr``, ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid``,
       ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rdata``, ``fault_irq``.
   * - West
     - each scan chain's own
     - 22
     - South to north: ``axi_clk``, ``axi_rst_n``, ``scan_in[0]`` to
       ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``, ``scan_en``,
       ``test_mode``, ``rst_n``, ``clk``.
   * - East
     - none
     - 0
     -

The AXI fields that never change (ARLEN 0, ARSIZE 2, ARBURST INCR) are not
ports, so the interconnect must tie them at its side. ``m_axi_rlast`` is not
checked. ``fault_irq`` is a registered level on ``clk``, and it must be
synchronized by the interrupt controller if that runs on another clock.

Boundary timing
~~~~~~~~~~~~~~~

The block closes its share of every port path, counted from the mean clock
arrival at its port registers. The chip must keep to the outside share.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Outside share
     - Block's share
   * - Core inputs (``if_req_*``, ``ls_req_*``)
     - 40% of the period
     - 60%
   * - Core outputs (``if_rsp_*``, ``ls_rsp_*``, ``*_req_ready``) and
       ``fault_irq``
     - 45% of the period
     - 55%
   * - AXI inputs
     - 4.5 ns of 10 ns
     - 5.5 ns
   * - AXI outputs
     - 4.0 ns of 10 ns
     - 6.0 ns

At 140 MHz the outside share is 2.857 ns for core inputs and 3.214 ns for core
outputs, and at 145 MHz it is 2.758 ns and 3.103 ns. Every input goes straight
into a flop and every output comes straight from one, except ``m_axi_arready``,
which reaches the AR register's load enable through a little logic. The block
was timed with every input driven by a sg13g2_buf_4 and every output loaded
with 10 fF. Heavier loads are covered by the Liberty tables but use up the
chip's own share.

Clocks and resets
-----------------

=============== =============================================================
Pin             How to drive it
=============== =============================================================
``clk``         140 MHz for the base revision, 145 MHz for the ECO revision.
                25 MHz during scan shift.
``axi_clk``     100 MHz, with no phase relation to ``clk``. 25 MHz during
                scan shift.
``rst_n``       Active low. Assert at any time, release at any time.
``axi_rst_n``   Active low. Assert at any time, release at any time.
``scan_en``     Low in functional operation, high during shift.
``test_mode``   Low in functional operation, high in any test mode.
=============== =============================================================

Both resets are synchronized inside the block, so the chip needs no reset
synchronizer of its own. Each reset is also passed to the other clock domain
through a two-flop synchronizer, so a reset pulse must last at least 40 ns
with both clocks running, or the other domain may miss it. Either reset may be
used alone, and what each does alone is given in Matelasse-MMU interface,
section "Resets". After ``rst_n`` the request ports stay not ready until the
initial sweep of the TLB and walk cache is complete, about 260 ``clk`` cycles
after release.

The block's clock insertion delay is in its Liberty views. The chip's tree
should clock the block's ``clk`` pin early by that amount against the core's
port registers, so that both sides see the budgets above.

Scan
----

The block has 8 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold ``clk`` flops and shift on ``clk``. Chain 7 holds the ``axi_clk`` flops
and shifts on ``axi_clk``. No chain mixes clocks, so no lockup latch is needed
between them. Shift runs at 25 MHz on both clocks with ``scan_en`` and
``test_mode`` high. Capture runs with ``scan_en`` low and ``test_mode`` high.
In shift each ``scan_in`` and ``scan_out`` is timed against its chain's clock
with 16 ns of the 40 ns period outside the block. The chain lengths are given
in Matelasse-MMU specification, section "Measured figures".

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``axi_rst_n`` reach every flop directly. Hold both high during shift. Every
clock gate in the block is opened by ``scan_en``, so every chain shifts
without further set-up.

Power
-----

The block's supply pins, VDD and VSS, are straps on TopMetal2 running
east-west along the block. The chip grid joins them on TopMetal2. Inside, the
block carries power down through TopMetal1 straps, Metal5 stripes, which also
feed the SRAMs, and the Metal1 rails. Each SRAM's array supply is tied to VDD
inside the block.

The block is signed off with at most 3% static IR drop on each rail, counted
from its own TopMetal2 pins. Drops add across the levels of a hierarchy, so
the chip's grid must bring each rail to those pins within the chip's overall
drop budget less the block's 3%.

Views
-----

``make views`` builds every view below for the 140 MHz revision in
``build/mmu``, and ``make views-145`` for the 145 MHz revision in
``build/mmu_145``.

================= ==================================================== ===========
View              Contents                                             Revisions
================= ==================================================== ===========
GDS               Routed block, SRAMs merged in                        140, 145
Routed database   DEF of the routed block                              140, 145
LEF abstract      Outline, pins, supply pins and obstructions          one for both
Liberty           Timing model at slow (1.08 V, 125 °C), typical       140, 145
                  (1.2 V, 25 °C) and fast (1.32 V, -40 °C)
Netlist           Verilog netlist of the routed block, scan included   140, 145
SPEF              Extracted parasitics of the routed block             140, 145
SDC               Constraints for the functional and shift modes       140, 145
Pin order         Pin, edge, layer and position, west to east and      one for both
                  north to south
================= ==================================================== ===========

The SRAMs' own fast views are characterized at -55 °C, and the fast Liberty
view of the block is built with them as they are.

Revisions
---------

========== ============ ====================================================
Revision   ``clk``      Database
========== ============ ====================================================
Base       140 MHz      The frozen database, signed off with
                        ``signoff/mmu.toml``
ECO        145 MHz      The base database after at most three timing ECO
                        rounds, each touching at most 4% of the instances and
                        proved equivalent to the frozen netlist, signed off
                        with ``signoff/mmu_145.toml``
========== ============ ====================================================

Both revisions meet the same limits in every mode and corner, and they share
the LEF abstract and the pin order. The chip uses the GDS, netlist, SPEF and
Liberty views of the revision whose speed grade it builds, and keeps
``axi_clk`` at 100 MHz in both.
