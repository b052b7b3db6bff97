Clock tree skew
===============

Sign-off of commit 1e3c2d2 gave 0.364 ns of skew and 2.063 ns of mean
insertion delay on ``clk`` at the slow corner, against the tree builder's own
aim of 0.15 ns. ``make tree-reports`` on that database split the registers'
arrivals into groups (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean
     - Spread
   * - All ``clk`` registers
     - 3,572
     - 2.063
     - 0.363
   * - SRAM clock pins (not registers)
     - 10
     - 2.023
     - 0.293
   * - Flops that capture SRAM read data
     - 296
     - 2.166
     - 0.323
   * - The rest
     - 3,276
     - 2.053
     - 0.300

The intended part was the SRAM lead. Seven SRAMs came out of the tree less
than 50 ps ahead of their capture flops, so 66 leaf buffers had been put in
front of the capture flops, which made them 0.11 ns later on average and
0.22 ns at most (the latest register, ``tlb.way_data[64]``, is behind one of
them). The rest came from the tree itself. The trunk runs east from the west
pin (the top buffers stand at x = 357, 684, 1,029 and 1,361 um), and the mean
arrival along the long axis, in eight bins of 331 um, went from 2.104 ns at
the west end down to 1.998 ns at 662 to 992 um and up to 2.136 ns at the east
end. The earliest register, a synchronizer near x = 790 um, sat at 1.911 ns,
and the latest of each middle bin, 2.26 to 2.28 ns, sat below clock gates.

Two changes went in, each judged at the clock tree stage and then on a
routed scratch copy timed by sign-off:

* Every SRAM clock pin gets a leaf buffer of its own from the tree builder.
  Taking that buffer out clocks the SRAM one stage ahead of its capture flops
  (commit f7ea85e). In the final base one SRAM still led by less than 50 ps
  at the tree stage, and its capture flops got 11 leaf buffers, against 66
  before. After routing the SRAMs lead by 114 to 214 ps.
* The reset and scan trees (run record "Reset and test-control trees")
  changed the placement. On its own that gave 0.410 ns of skew (commit
  3fc335c, run A below), because the capture leaf buffers then spread the
  capture flops over 0.298 ns.

What was tried and dropped, on scratch copies of the clock tree script that
were not committed:

* Buffers up to 800 um apart instead of 400: the mean insertion delay fell by
  0.3 ns at the tree stage, but the tree's own skew rose from 139 to 204 ps
  (``CTS-0901`` of the two runs), so a larger share of the tree lies outside
  the common path.
* The tree builder's ``repair_clock_tree`` after the SRAM change: it balanced
  the SRAM pins back toward their capture flops.
* ``repair_clock_tree`` before the SRAM change: its estimate fell from 250.6
  to 184.0 ps at the tree stage, but the routed skew was 0.340 ns against
  0.261 ns without it, the clock slew 119 ps against 83 ps, and setup
  0.040 ns worse.
* ``-latency_as_skew`` with ``set_clock_latency -0.10`` on the SRAM pins: the
  builder gave the lead to only some SRAMs, and three stayed behind their
  first capture flop.

The tree-stage line of the final base::

   [INFO CTS-0901]  Latency 1992.4 - 2244.5 ps, skew 252.1 ps, largest slew at a register 90.9 ps, wire 181303 um

The builder prints this before the SRAM change and over its 3,582 sinks,
the ten SRAM pins included, so its 252 ps is not the register skew. Sign-off's and the report's figures
agree to 0.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure, 140 MHz base, slow corner
     - Commit 1e3c2d2
     - Run A, commit 3fc335c
     - Final, commit f7ea85e
   * - ``clk`` skew at the registers (sign-off)
     - 0.364 ns
     - 0.410 ns
     - 0.261 ns
   * - ``clk`` mean insertion delay
     - 2.063 ns
     - 2.127 ns
     - 2.141 ns
   * - Capture flops' spread, the rest's spread
     - 0.323, 0.300 ns
     - 0.298, 0.190 ns
     - 0.168, 0.261 ns
   * - Clock slew at the registers, typical
     - 113 ps
     - 119 ps
     - 83 ps
   * - Port-register skew (sign-off)
     - 0.151 ns
     - 0.104 ns
     - 0.114 ns
   * - Capture leaf buffers
     - 66
     - 61
     - 11
   * - Setup, hold (sign-off)
     - +0.700, +0.058 ns
     - +0.856, +0.087 ns
     - +0.834, +0.087 ns

The rest's spread moves by about 50 ps between placements that differ only
slightly: 0.214 ns on a scratch run without the ``test_mode`` tree, 0.261 ns
with it. Its extremes are a synchronizer of the AXI request FIFO (earliest)
and region registers below a clock gate (latest). The specification's target
of 0.30 ns holds with 39 ps to spare, and is stated there with its reasons,
together with the insertion delay and skew of both clocks at each corner.
