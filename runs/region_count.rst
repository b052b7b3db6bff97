Region count trial
==================

The specification allows 12 to 24 regions and asks for the value that comes
nearest 31,000 placed cells. We synthesized the RTL of commit 7afa347 at 16
and 24 regions with the project's synthesis script (aim 6.896 ns, slow
corner), then ran the 24-region netlist through the layout flow of commit
f475e5d up to placement, 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 regions
     - 24 regions
   * - Synthesized cells, with 10 SRAMs
     - 13,797
     - 18,087
   * - Registers
     - 3,026
     - 3,641
   * - Worst slack at 6.896 ns, ideal clocks (ns)
     - +0.443 (region check)
     - -0.429 (arbiter to walk slot); region check +0.048
   * - Placed instances, before the clock tree
     - not run
     - 22,282
   * - Core, utilization after placement
     - not run
     - 2,615.5 x 642.6 um, 55.7%
   * - Setup WNS at 140 MHz after placement (ns)
     - not run
     - +0.644 (clk group)

Each region costs about 540 synthesized cells, more than the 300 of the first
estimate, because the balanced comparators and the scan flops of its 72
register bits weigh more than planned. Even at 24 regions the design stays
near 22,000 placed cells before the tree and hold repair, so 31,000 is out of
reach of the sizing parameter, as the design review expected (finding R6).
At 24 regions the region check still met 140 MHz after placement inside its
placement region, and the failing path in synthesis was an arbiter path that
later RTL commits shortened.

We took ``NUM_REGIONS = 24`` (commit 9a82a96) and corrected the planned size
to the measured one. The locked cell ceiling of 62,000 is unaffected.

Not checked in this trial: the clock tree, routing and hold, which the base
runs cover.
