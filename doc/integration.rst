Matelasse-MMU integration notes
===============================

Matelasse-MMU is a flat hard block in IHP SG13G2 that sits between the RV32
core and the system interconnect. Its core-side ports face the core on the
north edge, its AXI4 read-only manager port faces the interconnect on the
south edge, and its clocks, resets and scan pins are on the west edge. The
outline is 2,646.0 x 661.5 um, a 4:1 rectangle with the long axis east-west,
fixed at RTL freeze. The block holds ten SRAM macros and uses Metal1 to Metal5
for signals.

Two revisions are delivered, with the same outline, pins, power grid and clock
tree. The base revision is closed at 140 MHz. The second is the same database
after the timing ECO for 145 MHz, for use once the core is signed off at that
speed. Either can be dropped in without a change to the chip floorplan.

What each port does is specified in Matelasse-MMU interface, and the block's
own design in Matelasse-MMU specification.

Pins
----

North and south pins lie in the gap that each macro row leaves between its
way-1 and way-2 SRAMs, since nothing but Metal5 can cross the SRAMs. Each
edge holds one contiguous group, and each bus runs with its bits in ascending
order along the edge. The pin order view (``mmu.pins``) is written by the
flow from the routed database and gives every pin's layer and centre, one
``place_pin`` command a pin. The table sums it up, with positions in um from
the block's lower left corner.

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
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Outside share at 140 MHz
     - Outside share at 145 MHz
   * - Core inputs (``if_req_*``, ``ls_req_*``), 40% of the period
     - ``clk``
     - 2.857 ns
     - 2.758 ns
   * - Core outputs (``if_rsp_*``, ``ls_rsp_*``, ``*_req_ready``) and
       ``fault_irq``, 45% of the period
     - ``clk``
     - 3.214 ns
     - 3.103 ns
   * - AXI inputs
     - ``axi_clk``
     - 4.5 ns
     - 4.5 ns
   * - AXI outputs
     - ``axi_clk``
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
tree. The figures are from ``make tree-reports`` on the base of commit
f7ea85e with the parasitics of its sign-off (run record "Clock tree skew").
The SRAM clock pins are not registers. They lead their capture flops by 114
to 214 ps at the slow corner, on purpose.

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
     - 2.026 ns
     - 2.141 ns
     - 2.287 ns
     - 1.067 ns
     - 1.084 ns
     - 1.105 ns
   * - Typical, 1.20 V, 25 °C
     - 1.261 ns
     - 1.342 ns
     - 1.433 ns
     - 0.666 ns
     - 0.684 ns
     - 0.702 ns
   * - Fast, 1.32 V, -40 °C
     - 0.834 ns
     - 0.888 ns
     - 0.948 ns
     - 0.447 ns
     - 0.460 ns
     - 0.473 ns

So the ``clk`` skew is 0.261, 0.172 and 0.114 ns at the three corners, and
the ``axi_clk`` skew 0.038, 0.036 and 0.026 ns. Sign-off measured the port
registers within 0.114 ns of the mean ``clk`` arrival at the slow corner.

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
  and the initial sweep of the TLB and walk cache (256 ``clk`` cycles).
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
report for the base of commit f7ea85e, and the 145 MHz revision keeps them.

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

Power
-----

The supply pins are VDD and VSS, eight straps each on TopMetal2, 2.2 um wide,
running east-west from x = 7.68 to 2,638.08 um. The two nets alternate at a
37.8 um pitch. The chip grid joins them on TopMetal2. Inside, the block
carries power down through TopMetal1 straps, Metal5 stripes, which also feed
the SRAMs, and the Metal1 rails. Each SRAM's array supply is tied to VDD
inside the block.

The specification's limit is 3% static IR drop on each rail. Drops add across
the levels of a hierarchy, and the record runs of commit f7ea85e measured
0.064% (0.77 mV of 1.2 V) inside the base block and 0.064% (0.77 mV) inside
the 145 MHz block, from their TopMetal2 pins. That leaves the chip's grid
2.93% of each rail up to the block's pins. The share must be taken
again from the block's new figure after any rebuild.

Views
-----

Both revisions are built by make from the repository alone.

========== ============ =================== ==================
Revision   ``clk``      Make target         Folder
========== ============ =================== ==================
Base       140 MHz      ``make views``      ``build/mmu``
ECO        145 MHz      ``make views-145``  ``build/mmu_145``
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
     - The routed block with fill cells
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
     - The routed netlist with its scan chains, without fill cells, and the
       same with supply connections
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

The ECO round touched no instance, so the two revisions' databases, netlists,
parasitics, abstract, pin order and Liberty views are the same. Their
constraints differ in the ``clk`` period and the core port budgets that follow
from it. A Liberty view holds no clock period, so the chip's own constraints
choose the revision's ``clk``.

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
and fast corners of both revisions. The model is timed from the block's clock
pin, and the check adds the reference register's arrival from the block side.
Outputs are timed in the block from a reference register, so the block's
slack holds the credit for the tree path that the launch register shares
with it (clock reconvergence pessimism removal). The model cannot see that
path and reads worse by the credit, at most 0.136 ns at slow and 0.043 ns at
fast, so the check takes the credit off the block's slack before comparing.
The model is therefore pessimistic on outputs by that much. On the views of
commit f7ea85e the check gave the following results:

* Every timed port agrees within 7 ps at every corner, once the credit is
  taken off.
* ``rst_n`` and ``axi_rst_n`` read better in the model, by 1.89 ns and 1.00 ns
  at slow (0.75 and 0.41 ns at fast). The check lists them as beyond the
  model's reach, not as agreeing. The block bounds them from the pin with ``set_max_delay
  -ignore_clock_latency``, while the model's arc is a setup check against the
  clock pin and holds the capture clock's insertion. The chip must treat both
  resets as asynchronous, as the block does, and rely on the block's own
  bound for their release.

What the block leaves to the chip
---------------------------------

The block holds filler cells only. It has no metal fill and no Active or
GatPoly fill, and its sign-off did not check density, so the chip must fill
the block's area and check density over it. The SRAMs are black boxes in the
block's DRC and LVS, and their insides are the kit's. The abstract blocks
every layer up to TopMetal2 over the whole outline, so chip signals are routed
round the block, and chip power reaches it only through its TopMetal2 supply
pins.
