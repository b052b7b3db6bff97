x64 floorplan
=============

A cost-reduced chip takes the unit in the base's 4:1 slot with one 256x64
SRAM per TLB way (784.48 x 118.78 um, DOUT[31:0] over the west half and
DOUT[63:32] over the east half) and the base's two 256x48 walk caches. The
derivative ``mmu_x64`` has its own netlist (18,154 cells, 6 of them SRAMs,
from ``make synth-x64``) and is closed at 6.896 ns from the start. This
record covers the study that chose the SRAM arrangement, before the layout
was fixed. The figures come from ``make floorplan-study-x64`` on the flow and
settings of commit 25e59ee.

Both arrangements share the outline, derived as in the specification's
section "The wide-memory derivative": 169 rows, a core of 2,600.40 x
638.82 um and a die of 2,615.76 x 653.94 um. The floorplan log of either
reads::

   outline: cells 363285 um2 with scan, macros 514422 um2, core 2600.4 x 638.8 um, die 2615.8 x 653.9 um, utilization 52.8%

They also share the pin halos, the 30.24 um capture strips, the region box
at 0.72 density (849.6 x 325.7 um), the grid, the spare pools and the tree
plan. Only the order of the SRAMs in each row, and with it the port gaps and
the box's place, differ.

Two arrangements
----------------

Middle (chosen, ``flow/settings/mmu_x64.tcl``, ``doc/floorplan_x64_middle.png``)
   Ways 0 and 2 stand at the west edge. Ways 1 and 3 and the walk caches are
   packed from the east edge, so the port gaps (x = 792.2 to 1,206.7 um) lie
   between the ways, and the core ports and AXI pins sit at the middle of the
   TLB. The region box starts at the west edge of the way 1 and way 3 slice,
   at (1,206.7, 164.1) um.

East (``flow/settings/mmu_x64_east.tcl``, ``doc/floorplan_x64_east.png``)
   The base's order: ways 0 and 1 (and 2 and 3) side by side from the west
   edge and the walk caches at the east edge, with the port gaps
   (x = 1,596.6 to 2,011.2 um) between the ways and the walk caches. The
   region box starts at the west edge of the way 1 and way 3 slice, at
   (812.2, 164.1) um.

Both were placed and globally routed from the same netlist. The study times
each at the slow corner (placement: ideal clocks and placement wires; global
route: the built tree and routed wires), then routes the stage's database
globally again for the wire and congestion figures
(``flow/floorplan_study.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Middle, placed
     - Middle, routed
     - East, placed
     - East, routed
   * - Setup WNS (ns)
     - +0.616
     - +0.935
     - +0.599
     - +0.647
   * - Way SRAM read, worst slack (ns)
     - +0.616
     - +0.935
     - +0.604
     - +0.647
   * - Walk cache SRAM read, worst slack (ns)
     - +0.632
     - +1.005
     - +0.599
     - +0.837
   * - Tag compare and way select, worst slack (ns)
     - +1.244
     - +1.286
     - +0.823
     - +1.197
   * - Miss request to the walker, worst slack (ns)
     - +0.969
     - +1.330
     - +1.128
     - +1.002
   * - Region check, worst slack (ns)
     - +0.724
     - +1.076
     - +0.669
     - +1.123
   * - Wire length (m)
     - 1.930
     - 2.071
     - 1.891
     - 2.020
   * - Busiest layer
     - Metal2, 31.4%
     - Metal2, 34.0%
     - Metal2, 32.2%
     - Metal2, 34.8%
   * - Global route overflow (tracks)
     - 0
     - 0
     - 0
     - 0
   * - Tightest area, share of what detailed routing can fill
     - 78%
     - 84%
     - 79%
     - 80%
   * - North port gap (um)
     - 414.6
     - 414.6
     - 414.6
     - 414.6
   * - Walker cells from the AXI pins' centre, mean / largest (um)
     - 741 / 1,491
     - 742 / 1,491
     - 680 / 1,458
     - 682 / 1,459
   * - FIFO cells from the AXI pins' centre, mean / largest (um)
     - 182 / 299
     - 181 / 299
     - 285 / 1,188
     - 272 / 1,188
   * - Region unit box, density
     - 849.6 x 325.7 um, 0.75
     - same, 0.76
     - 849.6 x 325.7 um, 0.75
     - same, 0.76

Neither arrangement overflows, so routing does not decide here. Timing does.
At global route the middle arrangement keeps +0.935 ns of setup slack
against +0.647 ns, and in both the worst end is a TLB way read. It also
keeps more slack on the walk cache read, the tag compare and way select and
the miss requests, holds every FIFO cell within 299 um of the AXI pins'
centre against 1,188 um, and fills Metal2 a little less. It costs 2.5% more
wire (2.071 against 2.020 m) and 0.047 ns on the region check, which keeps
over 1 ns in both. We chose the middle arrangement.

The east arrangement lost most on a way read. Its worst end is a DOUT[61]
wire of way 3, for which the study timed 0.44 ns through two inverters to the
capture flop, with the capture flop's clock only 0.119 ns behind the
SRAM's. The flow's own report of the same database, with its own parasitic
estimate, shows the path thus::

   0.000    2.297 ^ tlb.tlb_way[3].way_ram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   5.477    7.774 ^ tlb.tlb_way[3].way_ram.u_macro/A_DOUT[61] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.112    7.886 v rebuffer8513/Y (sg13g2_inv_4)
   0.245    8.131 ^ rebuffer8514/Y (sg13g2_inv_2)
   0.017    8.149 ^ tlb.way_data[122]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   ...
   0.003    9.341 ^ tlb.way_data[122]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
            0.801   slack (MET)

That report reads the region check and the miss requests lower than the
study and the east's way reads higher, and it puts the region check first in
both arrangements, at +0.729 ns in the middle and +0.752 ns in the east. The
east's way reads follow at +0.771 and +0.801 ns, while no way read of the
middle is among its five worst ends, all at +0.773 ns or less. So the middle
arrangement's way reads are no worse than the east's in either timing, and
in the flow's report the region check, 0.023 ns lower in the middle, is the
closer call.

Clock tree in the study
-----------------------

Each way's SRAM parts from the tree at the net that feeds its own capture
gate (``sram_clock_plan parted``), and its lead is trimmed to about 0.30 ns.
The tree stage of the middle arrangement logged::

   SRAM clocks: 6 of 6 SRAMs moved to the net where they part from their capture flops
   SRAM clocks: 21 buffers and delay cells before SRAM clock pins, leads now 0.309 0.367 0.346 0.391 0.311 0.309 ns
   SRAM clocks: 0 capture buffers inserted, 0 SRAMs left with a smaller lead

The east arrangement took 17 cells and left leads of 0.322 to 0.390 ns. The
``clk`` tree's latency at the tree stage was 2.154 to 2.498 ns in the middle
and 2.245 to 2.573 ns in the east, and the skew stage brought the register
spread on its trial route from 0.301 to 0.242 ns and from 0.372 to
0.230 ns.

On the frozen netlist
---------------------

The layout then changed the RTL (sweeps skip empty ways), the tree's buffer
distance (700 um) and the estimates (Metal1 priced as Metal2), as run record
"x64 layout" tells. ``make floorplan-study-x64`` on commit 7ae655a, with the
frozen netlist and those settings, read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Middle, placed
     - Middle, routed
     - East, placed
     - East, routed
   * - Setup WNS (ns)
     - +0.671
     - +0.678
     - +0.582
     - +0.591
   * - Way SRAM read, worst slack (ns)
     - +0.681
     - +0.831
     - +0.582
     - +0.591
   * - Walk cache SRAM read, worst slack (ns)
     - +0.671
     - +0.939
     - +0.611
     - +0.851
   * - Tag compare and way select, worst slack (ns)
     - +1.111
     - +0.792
     - +1.009
     - +1.342
   * - Miss request to the walker, worst slack (ns)
     - +1.437
     - +1.166
     - +1.628
     - +1.058
   * - Region check, worst slack (ns)
     - +0.760
     - +0.762
     - +0.699
     - +0.891
   * - Wire length (m)
     - 2.021
     - 2.179
     - 2.034
     - 2.202
   * - Busiest layer
     - Metal2, 31.8%
     - Metal2, 35.1%
     - Metal2, 32.3%
     - Metal2, 35.2%
   * - Global route overflow (tracks)
     - 2
     - 1
     - 0
     - 7
   * - FIFO cells from the AXI pins' centre, mean / largest (um)
     - 180 / 349
     - 178 / 349
     - 338 / 1,232
     - 324 / 1,232
   * - Region unit box
     - 855.3 x 325.7 um
     - same
     - 855.3 x 325.7 um
     - same

The choice holds: the middle arrangement keeps more setup slack, on the SRAM
reads above all, shorter FIFO wires and less wire. The east one now leads on
the tag compare and way select and on the region check at global route. The
overflow counts are the study's own routes of each stage's database. In the
layout of the middle arrangement, the global route stage's first route left
three edges one track over, at x = 1,267 to 1,310 um on the region box's west
end, its route after repair stored no congestion, and the congestion
picture's own route of that stage's database reads no overflow. The pictures ``doc/floorplan_x64_middle.png`` and
``doc/floorplan_x64_east.png`` are of this run.

First try
---------

The same two arrangements were first run with the east one as the settings'
own (``flow/settings/mmu_x64.tcl``) and the middle one in a second file
(``flow/settings/mmu_x64_middle.tcl``), which was never committed.
Once the middle was chosen, the two files swapped contents and the study ran
again. Every figure of both study files came out identical, since only the
file names changed.

Not checked
-----------

The study stops at global route. Detailed routing, extraction, hold at the
fast corner, scan shift timing, power, IR drop, DRC and LVS come from the
derivative's layout and sign-off, and so do the spare reach
(``make check-spares``) and the region lock's dry run, which need the routed
database. None of them was run for this record. The study's timing uses
placement and global route estimates, which read up to 0.37 ns apart from
the flow's own report on the same database (the region check of the east
arrangement, +1.123 against +0.752 ns).
