Interconnect reset bound
========================

The interface gives a bound for ``axi_rst_n`` alone: walks taken 10 or more
``clk`` cycles after it rises run normally (Matelasse-MMU interface, section
"Resets"). The figure is derived from the RTL. The clear handshake ends at
most 9 ``axi_clk`` and 10 ``clk`` periods after the fall, so after a reset of
the 40 ns minimum the ``clk`` side sees the release within 5 ``axi_clk`` and
10 ``clk`` periods of the rise, by the 18th ``clk`` edge at 160 MHz. A walk
tests that state 8 or more cycles after its request is taken.

A report had walks taken up to 25 cycles after the rise still ending with an
access fault at 145 MHz. To settle it, a directed testbench drove the RTL
from a scratch folder outside the repository, so it cannot be rebuilt from
this tree: one miss request k cycles after the rise, k from 0 to 40, with
the rise at many phases of both clocks, at each rated clock. Largest k that
still faulted:

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - ``axi_rst_n`` low
     - Trials
     - Largest faulting k
     - Last ``clk`` edge with the link stopped
   * - 7.142 ns
     - 40 ns, idle and busy link
     - 29,470
     - 7
     - 16
   * - 7.142 ns
     - 1 us
     - 11,128
     - 1
     - 10
   * - 6.896 ns
     - 40 ns, idle and busy link
     - 29,470
     - 7
     - 16
   * - 6.896 ns
     - 1 us
     - 11,128
     - 2
     - 11
   * - 6.25 ns
     - 40 ns, idle and busy link
     - 29,470
     - 7
     - 16
   * - 6.25 ns
     - 1 us
     - 11,128
     - 2
     - 11

Pulses shorter than the 40 ns minimum reached k = 12 (10 ns at 160 MHz). No
fault came near 25 cycles, and no path in the RTL holds ``link_stopped`` that
long, so the report was not reproduced and the bound stays at the derived
10. No testbench run checks the bound, and the ``reset_axi`` run of the
testbench pulls ``axi_rst_n`` low for as little as about 14 ns, below the
minimum. Both stand in the README's open items.
