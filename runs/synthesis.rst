First synthesis of the full RTL
===============================

The whole block, with 16 regions, was synthesized from the RTL at commit
cb97f23 at the slow corner (1.08 V, 125 C), with wires estimated from the
metal stack and the functional constraints:

.. code-block:: sh

   make synth THREADS=4                                       # aims at 6.896 ns, build/synth
   make synth THREADS=4 SYNTH_PERIOD=7.142 SYNTH_DIR=build/synth-140

The same netlist is then timed at both speed grades. Those figures take ideal
clocks and wires by fan-out, before any layout repair, so they only rank the
paths. The estimate of the layout that synthesis builds towards adds wires
from a rough placement, the clock tree and port buffers.

Size and timing
---------------

Synthesis aims at the 145 MHz period by default, because the netlist is
frozen before the 145 MHz ECO, which may only resize, buffer and move cells.
Aiming at 7.142 ns saved 98 logic cells (0.7%) and left the region check
0.064 ns short at 6.896 ns, so the faster aim stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim 6.896 ns
     - Aim 7.142 ns
   * - Cells, with 10 SRAMs
     - 14,048
     - 14,022
   * - Logic cells, buffers and ties aside (the sign-off size count)
     - 13,377
     - 13,279
   * - Flops
     - 3,083
     - 3,083
   * - Clock gates
     - 47
     - 47
   * - Area, all (um2)
     - 784,697
     - 784,700
   * - Area, standard cells (um2)
     - 247,089
     - 247,092
   * - Worst slack at 7.142 ns, ideal clocks (ns)
     - +0.235
     - +0.182
   * - Worst slack at 6.896 ns, ideal clocks (ns)
     - -0.011
     - -0.064
   * - Slack by the estimate of the layout, at the aim (ns)
     - +0.06
     - +0.03

Flops take 151,036 um2, 61% of the standard-cell area. The sign-off size check
passes with 13,377 of the 62,000 cells allowed.

Worst paths
-----------

Worst slack of each group of endpoints, for the netlist aimed at 6.896 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - At 7.142 ns
     - At 6.896 ns
   * - Region check, address flop to result flops
     - 36
     - +0.235
     - -0.011
   * - Arbiter to the TLB SRAM inputs (address and enables)
     - 80
     - +1.181
     - +0.935
   * - Walk cache SRAM read into its capture flops
     - 68
     - +1.196
     - +0.950
   * - TLB SRAM read into the capture flops
     - 228
     - +1.335
     - +1.089
   * - Walker slot registers
     - 225
     - +1.495
     - +1.249
   * - Tag compare to the fault record
     - 39
     - +1.651
     - +1.405
   * - Tag compare to the response registers
     - 90
     - +1.774
     - +1.528

The region check is the path to watch, as the plan expected. Its worst path
at 6.896 ns spends 1.5 ns in four inverters that fan one address bit out to
the 32 comparators, and the other 4.5 ns in the comparator, the
lowest-numbered pick and the select:

.. code-block:: text

   Endpoint region_unit.result_permission[0]$_DFF_PP0_/D, slack -0.011
   Startpoint region_unit.address[13]$_DFF_PP0_/CLK, rising edge of clk
       0.500     0.500 ^      8  region_unit.address[13]$_DFF_PP0_/CLK -> Q (sg13g2_dfrbpq_1)
       0.326     0.826 v      8  _13293_/A -> Y (sg13g2_inv_2)
       0.366     1.192 ^      7  _13294_/A -> Y (sg13g2_inv_1)
       0.418     1.610 v      8  _13296_/A -> Y (sg13g2_inv_1)
       0.407     2.017 ^      7  _13504_/A -> Y (sg13g2_inv_1)
       ...
       0.795     5.790 ^      6  _17324_/C -> Y (sg13g2_nor3_1)
       ...
                 6.478   arrival at region_unit.result_permission[0]$_DFF_PP0_/D
                 6.468   required

These 6.5 ns hold no wire yet. Spread over a 400 um region, the address
fan-out will add more, so the base layout's setup margin of 0.25 ns will have
to come from the region unit first. A copy of the address register for each
group of regions would take out most of the inverter tree. The SRAM read
paths keep 0.95 to 1.34 ns, close to the wire and skew allowance derived in
the specification.

Equivalence and scan
--------------------

The synthesized netlist was proved equal to the RTL (``make equiv``), with the
ten SRAMs compared at their pins. The layout flow was then run on it to
placement in a scratch folder, with scan insertion and stitching, and its
netlist was proved equal to the RTL with ``scan_en`` held at 0 and the scan
outputs left out (``make equiv-layout``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 1, 2, 4, 5
     - clk
     - 418 each
   * - 3, 6
     - clk
     - 417 each
   * - 7
     - axi_clk
     - 159

All 3,083 flops are in a chain. The scan shift simulation (``make scan-sim``)
delivered the pattern through every chain, and failed, as it must, on a copy
with one scan data pin tied low (``make scan-sim-broken``). A first run ended
chain 5 on a synchronizer first stage fed through the test-mode reset mux;
the stitching now judges first stages by their whole data cone and finds all
of them.

Not checked here
----------------

Hold is not timed in synthesis. Timing with real wires, the clock tree and
both corners comes from the layout runs. The scan chains were simulated on
the placed netlist without a clock tree; the chain order follows the first
placement, and the timed placement after it moves the flops again.
