x64 layout
==========

This record follows the wide-memory derivative from its first full layout to
sign-off. The arrangement is run record "x64 floorplan". ``make views-x64``
synthesizes the derivative from ``designs/mmu_x64.json``, builds the layout in
``build/mmu_x64/base`` by the base's flow scripts with
``flow/settings/mmu_x64.tcl``, then runs one ECO round on the routed database
and writes the hand-off views from it into ``build/mmu_x64``.
``signoff/mmu_x64.toml`` judges the result. Every layout below ran at 8
threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Sign-off and tree reports
     - What it showed
   * - First full layout
     - 8685075, flow of 9680bdc (tree buffers 400 um apart, Metal1 at the
       platform's zero capacitance)
     - FAIL on ``goals`` (15.48 mW against 14.3 mW), ``faults`` and
       ``record``, 28 checks passed; tree reports FAIL (skew 0.305 ns)
     - Setup +0.991 ns, hold +0.082 ns. The ECO round found nothing to
       mend. ``faults`` failed inside the command, with a missing file,
       while its copy of the project was taken and other runs changed the
       build folder. See "Power" and "Skew".
   * - The same with Metal1 priced as Metal2
     - 8685075, trial settings
     - tree reports only: PASS, skew 0.221 ns, mean insertion 2.483 ns,
       15 levels
     - The estimate was the cause of the skew miss.
   * - Tree buffers 500, 600 and 700 um apart, Metal1 priced
     - 8685075, trial settings
     - tree reports: FAIL at 500 (0.313 ns) and 600 um (0.341 ns), PASS at
       700 um (0.265 ns, 1.912 ns, 12 levels); at 700 um the full sign-off
       failed only on power (15.39 mW), ``faults`` and ``record``
     - Insertion falls with the distance. The skew stage did not reach its
       aim at 500 and 600 um (0.300 and 0.259 ns left at global route).
   * - Sweeps skip empty ways, tree buffers 400 and 700 um apart
     - 85e2d05, trial settings
     - tree reports PASS at both: 0.249 ns, 2.125 ns, 13 levels at 400 um;
       0.225 ns, 1.695 ns, 10 levels at 700 um
     - Setup +0.867 ns at 400 um and +0.622 ns at 700 um, hold +0.090 and
       +0.081 ns (sign-off's slack check).
   * - Final settings
     - 7ae655a
     - FAIL on ``faults`` and ``record`` only, 29 checks passed, power
       11.31 mW
     - ``faults`` failed because a trial sign-off of the same configuration
       ran at the same time and wrote the same fault folder. The layout is
       byte for byte the 700 um trial's.
   * - The same, recorded
     - 7ae655a
     - PASS, 30 checks, ``record`` writing the derivative's rows of
       ``runs/signoff.csv``
     - The figures below.

Power
-----

The first layout drew 15.48 mW on the workload, 1.18 mW over the goal. Sign-off's
per-instance power, grouped, against the 145 MHz revision of release 2.1:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 145 MHz revision
     - First layout
     - Final layout
   * - TLB SRAMs
     - 6.54 (eight)
     - 8.61 (four)
     - 4.58 (four)
   * - Clock buffers and delay cells
     - 2.70
     - 2.48
     - 2.29
   * - Walk cache SRAMs
     - 0.52
     - 0.52
     - 0.52
   * - Everything else
     - 3.94
     - 3.87
     - 3.92
   * - Total
     - 13.70
     - 15.48
     - 11.31

Only the TLB SRAMs cost more. In the 145 MHz revision a tag SRAM draws
1.13 mW and a data SRAM 0.51 mW: the difference is the sweeps, which write
every tag SRAM and no data SRAM. The kit's typical view prices a 256x64 read
at 49.6 against 2 x 26.0 for the two 256x32 reads it replaces, but a 256x64
write at 63.4 against 33.4, and every sweep now writes the whole word in
every way. The workload sweeps 55 times. A count on the RTL showed that of
its 22,660 sweep writes only 4,740 fell on a way that a fill had reached
since the last sweep ended; the rest cleared words that were zero already.

Since 85e2d05 each way has a flag that a fill sets and the last set of a
sweep clears, and a sweep writes only the ways whose flag is set. Fills never
share a cycle with a sweep, so the SRAM contents are those of a full sweep.
``make sweep-skip`` checks that claim on every bench run (each skipped write
would have written over a zero word), and a copy whose fills leave the flag
clear fails it and the bench.

Skew
----

The tree reports on the first layout's sign-off parasitics read 0.305 ns of
``clk`` skew against 0.30 ns, where the skew stage had left 0.242 ns at its
global-route estimate. The latest registers were TLB capture flops behind the
skew stage's own delay buffers::

   2.695  (skew stage 2.526)  tlb.way_tag[50]$_DFF_P_/CLK    early_clock9571
   2.694  (skew stage 2.522)  tlb.way_data[40]$_DFF_P_/CLK   early_clock9571
   2.664  (skew stage 2.532)  tlb.way_data[59]$_DFF_P_/CLK   early_clock9572

The TLB capture flops moved by +0.054 ns on average from the estimate to
sign-off, and up to +0.168 ns; the other registers by +0.02 to +0.04 ns.
The nets behind them carried far more load at sign-off than in the estimate
(wire capacitance, pF):

=========================  ===============  =========  ============
Net                        Global route     Sign-off   Span (um)
=========================  ===============  =========  ============
``clknet_leaf_4__00355_``  0.0007           0.0160     113
``clknet_leaf_15_clk``     0.0031           0.0250     175
``clknet_leaf_5__00356_``  0.0083           0.0415     284
``early_clock9571``        0.0120           0.0318     179
=========================  ===============  =========  ============

The router's guides show why: ``clknet_leaf_4__00355_`` ran 108 um along
the way 0 capture strip on Metal1. The router keeps clock nets that reach
registers on the signal layers, and it took Metal1 for 181 of the 841 clock
nets. The platform gives Metal1 no capacitance, so every estimate, the skew
stage's included, priced those wires at nothing, and the detailed router then
drew them on Metal3. The derivative's settings now price Metal1 as Metal2
(``metal1_capacitance``), and the same layout read 0.221 ns. The base's and
the 2:1 derivative's settings are unchanged, so their layouts are too.

Insertion
---------

At the base's 400 um between tree buffers the derivative's mean insertion was
2.483 ns in 15 levels on the first netlist and 2.125 ns in 13 levels on the
second, against the base's 2.115 ns in 13. The tree stage's own latency fell
as the distance grew:

=============  ========================  ===============
Distance (um)  Tree stage latency (ns)   Tree stage skew
=============  ========================  ===============
400            2.154 to 2.498            0.344
500            1.873 to 2.163            0.291
600            1.685 to 1.948            0.263
700            1.714 to 2.021            0.307
800            1.593 to 1.992            0.400
=============  ========================  ===============

These are the first netlist's, each tree built from the same placement, and
the clock slew stayed within sign-off's limit at 700 um. The settings take
700 um. The skew after the skew stage does not follow the distance: 500 and
600 um missed 0.30 ns at sign-off, 400 and 700 um met it on both netlists.
That margin rests on the tree reports, not on the plan.

Miss requests
-------------

The 2:1 derivative's worst end ran from ``respond.miss_request`` to a walk
slot register through ``sg13g2_buf_1`` rebuffers. In this derivative the
class shows at placement with one ``sg13g2_buf_1`` of 0.20 ns on
``respond.miss_request[27]`` and +1.437 ns of slack, against +0.671 ns for the
worst end, and it keeps +1.411 ns after routing in the flow's own report. It
binds nothing, so it was left as it is.

Sign-off
--------

``signoff run signoff/mmu_x64.toml --record`` on the layout of 7ae655a gave
SIGNOFF PASS, 30 checks passed, with ``frozen``, ``rebuilt`` and ``levels``
not applicable and ``record`` writing the derivative's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed, 449 s
   PASS  ir           2 of 2 items passed, 492 s
   PASS  drc          3 of 3 items passed, 968 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       6 of 6 items passed, 459 s
   figures: ... power_mw=11.309 period_ns=6.896 setup_slack_ns=0.62232 hold_slack_ns=0.081208 ...
   SIGNOFF PASS mmu_x64: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Wide-memory derivative
     - 145 MHz revision of release 2.1
   * - Setup, slow corner with OCV (ns)
     - +0.622
     - +0.542
   * - Hold, fast corner (ns)
     - +0.081
     - +0.075
   * - Scan shift setup, slow corner (ns)
     - +4.795
     - +4.898
   * - Power on the workload (mW), goal 14.3
     - 11.31
     - 13.70
   * - Static IR drop, worst rail
     - 0.052% (0.63 mV, VDD)
     - 0.086%
   * - ``clk`` mean insertion and skew at the registers, slow corner (ns)
     - 1.695 and 0.225
     - 2.115 and 0.258
   * - Placed cells, fill and decap aside
     - 24,695: 23,818 logic and 877 in 49 spare pools
     - 24,484: 23,645 logic and 839 in 47 spare pools
   * - Cell area (um²)
     - 440,121
     - 438,760
   * - Wire length (m)
     - 1.716
     - 1.576
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Mutants caught, all and control
     - 97% (29 of 30), 90% (18 of 20)
     - 97% (29 of 30), 90% (18 of 20)
   * - Coverage, lines and branches
     - 99.7%, 98.6%
     - 99.7%, 98.6%

The worst setup end is the region check, from an address register of the
region unit through the comparators and the priority pick to its result
register (sign-off's slow-corner report, cut to its cells)::

   Startpoint: region_unit.address[4]$_DFF_PP0_
   Endpoint: region_unit.result_allow$_DFF_PP0_
        1.3073 ^ region_unit.u_address_gate.u_cell/GCLK (sg13g2_slgcp_1)
        1.8290 ^ region_unit.address[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
        2.3893 v region_unit.address[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        2.5520 ^ rebuffer5142/Y (sg13g2_inv_4)
        ...
        7.4023 v region_unit.result_allow$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
        8.5432 ^ region_unit.result_allow$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       -0.2000    clock uncertainty
        0.0495    clock reconvergence pessimism
       -0.3681    library setup time
        0.6223    slack (MET)

The worst hold end, +0.081 ns at the fast corner, is a scan data input
between two region registers. Timed by the layout tool on sign-off's
slow-corner parasitics, the TLB reads keep +0.939 ns, the walk cache reads
+0.963 ns and the tag compare and way select +1.352 ns, and each SRAM leads
its first capture flop by 0.307 to 0.403 ns.

The tree reports on sign-off's parasitics (``make tree-reports``) pass all 26
limits: ``clk`` skew 0.225 ns, mean insertion 1.695 ns, 10 levels to a
register, 5 levels on the reset and scan enable trees, recovery at least
+4.44 ns and removal +0.45 ns. The other own checks on the derivative pass:
``make check-floorplan`` (and fails on its broken and reshaped copies),
``make gate-hold`` and ``make sweep-skip`` on every bench run (and fail on
their broken copies), ``make scan-sim`` (8 chains) and ``make reset-x`` on
its routed netlist, ``make check-spares`` (every gate type within 177.9 um,
the spare flop 190.0 um from the registers; the copy with one pool in each
gap fails at 274.1 um) and ``make lock-plan-dry`` (every region within
41.0 um of its clock gate).

What stays open
---------------

* The skew's margin to 0.30 ns depends on the tree's shape: at 500 and
  600 um between buffers the skew stage left too much spread, and the final
  0.225 ns is held by the tree reports.
* Mean insertion and depth sit below the base's, but the tree buffers stand
  700 um apart where the base's stand 400 um apart.
* 33 of the 44 spare flops stay on gated leaves (design review R29); 11 found
  a free-running leaf within 100 um.
