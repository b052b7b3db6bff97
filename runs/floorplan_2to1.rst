2:1 floorplan
=============

A second chip takes the unit in a 2:1 slot, with the core still to the north
and the interconnect to the south. The derivative is the frozen netlist of
release 2.1 (24 regions, the same clock gates, scan and spare cells) laid out
again by the same flow scripts, with its outline, SRAM arrangement, pins,
grid, region box, spare grid and tree plan in ``flow/settings/mmu_2to1.tcl``.
It is closed at 6.896 ns from the start. This record covers the study that
chose the arrangement, before the layout was fixed. The figures come from
``make floorplan-study`` on the flow and settings committed with this record,
unless a row names another run.

Outline
-------

The derivation is the specification's (section "Floorplan"), with the die
width twice its height. With margins of 7.68 um east and west and 7.56 um
north and south, (2h - 15.36)(h - 15.12) = 1,700,393 um² gives a die height
of 933.4 um, so a core of 918.3 um, which rounds to 243 rows of 3.78 um. The
core is then 1,851.96 x 918.54 um and the die 1,867.32 x 933.66 um
(1,743,442 um²), exactly 2:1. The floorplan log reads::

   outline: cells 363798 um2 with scan, macros 537608 um2, core 1852.0 x 918.5 um, die 1867.3 x 933.7 um, utilization 53.0%

With 242 or 244 rows the die area falls outside the specification's window
of 1,740,000 to 1,747,000 um².

Why the base's rows no longer fit
---------------------------------

A row of the base is 4 x 416.64 + 596.48 = 2,263 um of SRAMs, wider than the
1,852 um core. A north row of the four tag SRAMs alone, in two pairs 20 um apart,
leaves 1,852 - 1,667 - 40 = 145 um for the core ports (the floorplan reads 145.0 um
and stops, ``make floorplan-gap-broken``), under the 200 um that the
specification's section "Pins" asks for the 190 core-port pins and their port
logic (181 um of Metal2 at two tracks a pin). The 2:1 core is 918 um deep, so
three rows of SRAMs fit across it, or two way columns with stacked SRAMs.

Two arrangements
----------------

Columns (chosen, ``flow/settings/mmu_2to1.tcl``, ``doc/floorplan_2to1_columns.png``)
   Ways 0 and 1 stack in a column against the west edge and ways 2 and 3 in
   one against the east edge: TAG (R0) over DATA (MX) across a band of
   211.71 um, the upper way's DATA back to back with the lower way's TAG,
   20 um apart. The walk caches face each other across a 200 um band at the
   foot of the middle column. The core ports use the west part of the
   1,019 um north gap between TAG0 and TAG2, the AXI pins the gap between
   DATA1 and the lower walk cache, and the clock, reset and scan pins the
   lower way band on the west edge.

Rows (``flow/settings/mmu_2to1_rows.tcl``, ``doc/floorplan_2to1_rows.png``)
   Three rows across the core: the four tag SRAMs 150 um below the north
   edge, the four data SRAMs facing them across a 180 um way band, and the
   two walk caches on the south edge facing a 232 um walker band. The core
   ports have the whole north edge, and the AXI pins the 659 um between the
   walk caches. The region unit goes into the walker band.

Both were placed and globally routed from the same netlist. The study times
each at the slow corner (placement: ideal clocks and placement wires; global
route: the built tree and routed wires), then routes the stage's database
globally again for the wire and congestion figures
(``flow/floorplan_study.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Columns, placed
     - Columns, routed
     - Rows, placed
     - Rows, routed
   * - Setup WNS (ns)
     - +0.648
     - +0.790
     - +0.661
     - +0.718
   * - TLB SRAM read, worst slack (ns)
     - +0.711
     - +0.790
     - +0.757
     - +0.834
   * - Walk cache SRAM read, worst slack (ns)
     - +0.648
     - +0.851
     - +0.661
     - +0.809
   * - Region check, worst slack (ns)
     - +0.781
     - +0.915
     - +0.783
     - +0.887
   * - Wire length (m)
     - 2.103
     - 2.217
     - 2.123
     - 2.228
   * - Busiest layer
     - Metal2, 37.6%
     - Metal2, 39.3%
     - Metal2, 32.8%
     - Metal2, 34.4%
   * - Global route overflow (tracks)
     - 55
     - 127
     - 1,268
     - 1,857
   * - Tightest area, share of what detailed routing can fill
     - 96%
     - 90%
     - 100%
     - 117%
   * - North port gap free of SRAMs (um)
     - 1,018.6
     - 1,018.6
     - 1,851.8
     - 1,851.8
   * - North pin region (um)
     - 315.4
     - 315.4
     - 399.8
     - 399.8
   * - Walker cells from the AXI pins' centre, mean / largest (um)
     - 773 / 1,679
     - 776 / 1,681
     - 688 / 1,116
     - 687 / 1,116
   * - FIFO cells from the AXI pins' centre, mean / largest (um)
     - 387 / 611
     - 390 / 611
     - 200 / 343
     - 202 / 343
   * - Region unit box
     - 666 x 461 um, 1.44:1
     - same
     - 1,646 x 187 um, 8.8:1
     - same

Timing does not decide between them: both keep over 0.6 ns of setup slack at
6.896 ns in every class. Routing does. In the rows, every signal between the
ports, the ways and the walker passes the 145 um openings in the tag and data
rows, and global routing leaves 1,857 tracks short, 117% of what detailed
routing can fill next to the openings. The columns leave the middle column
open from north to south and route the SRAM pins from its sides, with 127
tracks short, spread thin, and detailed routing of the chosen layout ends
with no violation. The rows also put the region unit
back into a long strip (8.8:1, longer than the base's 2.5:1), which the
derivative was to avoid. The rows keep the FIFOs nearer the AXI pins, since
their walker band lies along the whole south edge. We chose the columns.

The walker is not a compact unit in either arrangement: its two walk slots
hold about 300 flops that the ports, the TLB fill, the walk cache, the region
unit and the FIFOs all reach, so the placer puts them in the middle column.
Its 357 cells lie 776 um from the AXI pins' centre on average in the columns
and 687 um in the rows, which matters little at 6.896 ns, since the FIFOs
stand between.

How the columns were tuned
--------------------------

The first columns had a 100 um walk cache band and the region box above the
upper walk cache at 0.72 density (618 x 449 um). It placed well, but the tree
failed: 2.28 to 3.40 ns of latency, 1.12 ns of skew and 424 ps of slew at a
register, against 1.91 to 2.18 ns, 0.27 ns and 89 ps on the base. We traced
the slowest register, a region unit flop, to its leaf buffer 397 um away in
the walk cache band: the tree builder places its buffers clear of the region
unit's group, and in a deep box the nearest free rows lie outside it. The
base's box is only 333 um deep, so there they stayed within 166 um. The
following tries were made from scratch settings files that changed only the
named values; the last one is the committed settings.

.. list-table::
   :header-rows: 1

   * - Try
     - Tree stage latency (ns), skew (ns)
     - Register spread before / after the skew stage (ns)
     - Setup WNS at global route (ns)
   * - First columns, as above
     - 2.28 to 3.40, 1.121
     - 1.368 / 1.098
     - +0.371
   * - Region group taken off while the tree is built
     - 1.70 to 1.91, 0.212
     - 0.594 / 0.404
     - +0.685
   * - and the box at 0.60 density
     - 1.75 to 1.87, 0.123
     - 0.936 / 0.666
     - +0.148
   * - Walk cache band 200 um, box above the walk caches at 0.65 (833 x 369 um)
     - 1.72 to 1.88, 0.153
     - 0.373 / 0.229
     - not run
   * - Upper walk cache in the TAG1 row, box at 0.65 (860 x 357 um)
     - 1.64 to 1.84, 0.197
     - 0.514 / 0.296
     - +0.248
   * - Walk cache band 200 um, box east of the port logic over the full height at 0.65 (666 x 461 um)
     - 1.57 to 1.66, 0.094
     - 0.243 / 0.246
     - +0.598
   * - The same with the port buffer and SRAM lead steps of run record "2:1 layout", committed
     - 1.57 to 1.66, 0.094
     - 0.186 / 0.186
     - +0.572

Taking the group off for the tree and putting it back afterwards, with the
tree's buffers inside the box as members, cured the far leaves (403 buffers
joined the region). The spread measured on a trial global route then showed a
second cause: with a 100 um walk cache band, the walker's slot registers and
their clock gate sat between the two walk caches, and the tree reached them
round the upper walk cache, 0.7 ns after the rest. A 200 um band gives them
room. The last step moved the region box from above the walk caches to the
east part of the middle column over its full height, with the port logic and
the north pins to its west: the box is squarer (1.44:1), and the tree needs
no branch delay at all.

Region unit
-----------

The unit is 12,016 cells and 199,550 um² (1,798 by name, the rest its
comparators and pick), boxed at 0.65 density into 666.0 x 461.0 um at
(752.4, 457.6) um, from just above the upper walk cache to the north edge.
After placement the box holds its cells at 0.68, and at 0.72 once the tree
and repairs are in. Each address bit reaches its 48 comparators over at most
the box's 666 um width, against 832 um in the base, and the region check keeps
+1.015 ns at the slow corner after global route.

Clock tree plan
---------------

``clk`` enters on the west edge at y = 307.9 um, in the lower way band, and
``axi_clk`` just below it. The tree builder's root buffer stands beside the
pin, and its first levels run east through the lower way band into the
middle column, which holds most of the registers. The far end is the east
column, about 1,850 um east of the pin, reached through the way bands and the
gaps beside the walk caches. The tree is 9 levels deep for ``clk`` and 6 for
``axi_clk``, against 13 and 7 in the base, with 1.57 to 1.66 ns of latency at
the tree stage against 1.91 to 2.18 ns.

The read registers of all four TLB ways sit behind one clock gate
(``dout_gate``) in the middle of the block, and those of the walk cache behind
one more, so an SRAM can share the tree with its capture registers only down
to that gate's input. The plan (``sram_clock_plan parted``) moves each SRAM's
clock pin to the tree net that feeds the gate, or the next net up with room
under the fanout limit of 8. Parted there, an SRAM led its capture flops by
0.68 to 1.43 ns after global route: the gate and the levels below it. That
lead came off the SRAM's address and data inputs. In the first full layout
with it, the four east SRAMs hung on a branch net of about 2,000 um, their
clock slews read up to 2.11 ns at the tree stage, hold repair put a 1.41 ns
delay cell on an address net that SRAMs of very different clock arrival
share, and the flow's final report read the worst end at that address,
+0.053 ns. Each parted SRAM now gets a buffer of its own beside its clock
pin and then delay cells that trim its lead to about 0.3 ns
(``sram_clock_lead``); with that the flow's final report read +0.832 ns.

This does not part the SRAMs low in the tree. Their branch leaves the
capture registers' branch at level 1 or 2, and for ways 2 and 3 sign-off
timed about 1.3 ns on each side apart from the shared path, so the 5% derates
cost about 0.14 ns on those reads, no less than the 0.12 ns of the base at
6.25 ns (run record "160 MHz timing ECO"). A lower parting needs a clock gate
for each way, which the frozen netlist does not have. The read paths meet
6.896 ns with margin all the same, because the lead adds to them; sign-off's
figures are in run record "2:1 layout".

Power grid, spare pools and keep-outs
-------------------------------------

The strap pitch stays at the base's 75.6 um on TopMetal1 and TopMetal2, since
the derivative draws the same current over the same core area. The offsets
centre the 25 TopMetal1 straps on the core's width (18.78 um) and the 12
TopMetal2 straps on its height (43.47 um). The TopMetal2 straps carry the
supply pins at both ends, on the west and east edges, so the far end of the
grid is the middle of the core, 934 um from either edge, against 1,323 um in
the base. The SRAM grid is the base's: Metal5 stripes at 12 um across each
SRAM's Metal4 supply pins.

The spare pools keep the base's content: a grid over the whole core, one pool
at the north and one at the south pins, and the base's 13 unit pools. A grid
target that falls on an SRAM moves to the nearest free pair of rows; the
first row of targets, for example, moved about 37 um up, off DATA1 and the
lower walk cache. An 8 x 4 grid would have kept the base's count of 32 grid
pools, but since the grid spans the SRAMs too, its cell centres lie
115.7 + 114.8 = 230.5 um from the nearest target, and the routed layout read
241.6 um for every gate type (design review R51). The grid is 8 x 5, whose
cell centres lie 207.6 um from a target: 40 grid pools and 55 in all, against
the base's 47, and ``make check-spares`` reads 208 um for every gate type.
The region gates' five pools stand at the regions' registers rather than at
the gates, because placement leaves the 24 region clock gates at the box's
north-west corner and the tree builder moves each to its registers, 300 um
away.

Keep-outs are the base's: rows stop 7.56 um from an SRAM's pin edge and
2.88 um from its sides, and every gap of less than two channels between SRAMs
is closed to cells, the 20 um gaps between the back-to-back SRAMs of each
column included.
