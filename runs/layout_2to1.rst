2:1 layout
==========

This record follows the derivative from its first full layout to sign-off.
The arrangement is run record "2:1 floorplan". ``make views-2to1`` builds the
layout in ``build/mmu_2to1/base`` by the base's flow scripts with
``flow/settings/mmu_2to1.tcl``, then runs one ECO round on the routed
database and writes the hand-off views from it into ``build/mmu_2to1``, by the
same rules as a speed grade's. ``signoff/mmu_2to1.toml`` judges the result.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Sign-off
     - What it showed
   * - First full layout
     - the study's flow, not committed (before 72095e2)
     - stopped after the electrical check
     - ``port_buffers``: ``axi_rst_n`` met its reset synchronizer's two flops
       with no buffer between. Setup repair at placement had rebuffered the
       port's net and left those loads on the port itself.
   * - Port buffer restored after placement's setup repair
     - 72095e2, without the lead trim
     - not run
     - The flow's final report read +0.053 ns at the address of way 2's data
       SRAM: the SRAMs, parted high in the tree, led their inputs' launch flops
       by up to 1.6 ns, and hold repair had put a 1.41 ns delay cell on an
       address net that SRAMs of very different clock arrival share.
   * - With the lead trim
     - 72095e2
     - FAIL on ``electrical`` and ``record``, 29 checks passed
     - Setup +0.839 ns, hold +0.098 ns, 13.57 mW. The restored port buffer was
       gone again: the tree stage's repair had taken it out. No row in
       ``runs/signoff.csv`` yet.
   * - Port net held, 8 x 5 spare grid, SRAM clock buffers, region gate
       pools at the registers, spare flops on ungated leaves within 100 um
     - b835674
     - stopped after the electrical check
     - Slew over the limit on three pins of one net: the enable of
       ``config_unit.root_gate`` at 2.725 ns against 2.507 ns, a ``nor4_1``
       driving 0.10 pF over 600 um to a clock gate that the tree builder had
       moved to its registers. The global-route estimate read 1.842 ns there,
       under the repair's 20% margin, and the routed wire 2.69 ns in the
       flow's own final report.
   * - The same with its ECO round
     - this record's commit
     - PASS, see below
     - The round added three buffers and resized one, 4 of 23,491 cells, and
       left no violation; equivalence with the layout's netlist proved.

The electrical faults were mended at their cause where one was plain. A port
buffer that setup repair removes is now put back after it and its net held
(``restore_port_buffers``). The long enable net is an estimate that fell
short once the route was drawn, which no margin on every net would have
caught without adding buffers throughout, so the ECO stage mends it on the
routed database, as the requirements have the last violations mended. Its
round report reads::

   start       build/mmu_2to1/base/mmu.odb
   period      6.896 ns
   instances   23491 of the base (fill, decap and spare pools aside)
   limit       939 (4%)
   added       3
   resized     1
   moved       0
   touched     4 (0.02%)
   violations  3 before, 0 after

Spare flops on ungated leaves
-----------------------------

Design review R29 found that most spare flops sit on leaves behind a clock
gate, where a fix that needs a free-running clock would have to move the
flop's clock pin. The derivative takes it up where it is cheap: a spare flop
joins a ``clk`` leaf with no clock gate ahead of it if one with room lies
within ``spare_flop_free_reach_um`` of it, and otherwise the nearest leaf, as
the base does. Trials on the placed layout of 72095e2, rebuilt through the skew
stage at each reach:

.. list-table::
   :header-rows: 1

   * - Reach (um)
     - Flops on ungated leaves
     - Register spread before / after the skew stage (ns)
     - Delay buffers of the skew stage
   * - none
     - 0 of 37
     - 0.186 / 0.186
     - 0
   * - 50
     - 5 of 37
     - 0.203 / 0.203
     - 0
   * - 100
     - 7 of 37
     - 0.177 / 0.177
     - 0
   * - 200
     - 15 of 37
     - 0.320 / 0.241
     - 334

The settings take 100 um. In the final layout 9 of the 39 spare flops join
ungated leaves and 30 stay on gated ones, so R29 stays open for those.

Sign-off's per-instance power table prices the rule: a spare
flop on an ungated leaf draws 4.5 uW on the workload, against 0.08 uW behind
a gate, so the 9 flops that the rule moved cost about 0.04 mW. Of the 39
spare flops, 15 draw free-running power, the other 6 on gated leaves whose
gate is mostly open.

Sign-off
--------

``signoff run signoff/mmu_2to1.toml --record`` on the layout of this record's
commit gave SIGNOFF PASS, 30 checks passed, with ``frozen``, ``rebuilt`` and
``levels`` not applicable and ``record`` writing the derivative's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 515 s
   PASS  slack        39 of 39 items passed, 516 s
   PASS  power        4 of 4 items passed, 530 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 833 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=14.124 period_ns=6.896 setup_slack_ns=0.38378 hold_slack_ns=0.041644 ...
   SIGNOFF PASS mmu_2to1: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - 145 MHz revision of release 2.1
   * - Setup, slow corner with OCV (ns)
     - +0.384
     - +0.542
   * - Hold, fast corner (ns)
     - +0.042
     - +0.075
   * - Scan shift setup, slow corner (ns)
     - +3.988
     - +4.898
   * - Power on the workload (mW), goal 14.3
     - 14.12
     - 13.70
   * - Static IR drop, worst rail
     - 0.075% (0.90 mV, VSS)
     - 0.086%
   * - ``clk`` mean insertion and skew at the registers, slow corner (ns)
     - 2.092 and 0.247
     - 2.115 and 0.258
   * - Placed cells
     - 24,458: 23,484 logic and 974 in 55 spare pools
     - 24,484: 23,645 logic and 839 in 47 spare pools
   * - Cell area (um²)
     - 438,927
     - 438,760
   * - Wire length (m)
     - 1.733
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

The worst setup end is register to register, from the response stage's miss
request to a walk slot, across the middle column (sign-off's slow-corner
report, cut to its cells)::

   Startpoint: respond.miss_request[26]$_DFF_P_
   Endpoint: walker.walk_slot[0].slot_register[24]$_DFFE_PP_
        2.2070 ^ respond.miss_request[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2.7233 ^ respond.miss_request[26]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        3.2867 ^ rebuffer5395/X (sg13g2_buf_1)
        ...
        5.7899 v _26144_/Y (sg13g2_inv_1)
        ...
        7.9717 ^ walker.walk_slot[0].slot_register[24]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
        8.8170 ^ walker.walk_slot[0].slot_register[24]$_DFFE_PP_/CLK
       -0.2000    clock uncertainty
        0.0960    clock reconvergence pessimism
       -0.3575    library setup time
        0.3838    slack (MET)

The worst hold end is a walk cache input at the fast corner, +0.042 ns, from
``walker.walk_slot[1].slot_register[109]``. Timed by the layout tool on
sign-off's slow-corner parasitics, the TLB reads keep +0.884 ns, the walk
cache reads +0.800 ns and the region check +0.835 ns.

The tree reports on sign-off's parasitics (``make tree-reports`` with the
derivative's database) pass all 26 limits: ``clk`` skew at the registers
0.246 ns against 0.30 ns, mean insertion 2.093 ns against the base's 2.115 ns,
12 levels to a register against the base's 13, and 5 levels on the reset and
scan enable trees with recovery at least +4.32 ns and removal +0.48 ns. The
tree stage itself built 9 levels with 1.57 to 1.66 ns of latency; the clock
gates, the skew stage's 185 leaf delay buffers and the repairs add the rest.
The other own checks on the derivative pass: ``make check-floorplan`` (and
fails on its broken and reshaped copies), ``make floorplan-gap-broken``,
``make scan-sim`` (8 chains) and ``make reset-x`` on its routed netlist,
``make check-spares`` (every gate type within 207.8 um, the spare flop
207.8 um from the registers), ``make lock-plan-dry`` (every region within
226.6 um of its clock gate) and ``make check-model`` on its Liberty views
within 2% of 6.896 ns.

What stays open
---------------

* Power is 14.12 mW against the goal of 14.3 mW, 0.18 mW of margin, where the
  first signed layout of 72095e2 read 13.57 mW. The eight more spare pools,
  the SRAM clock buffers and delay cells (0.17 mW for 42 of them in that
  layout) and the skew stage's 185 delay buffers take most of the rise.
* The SRAMs do not part low in the tree (run record "2:1 floorplan"): one
  clock gate serves the read registers of all four ways.
* 30 of the 39 spare flops stay on gated leaves (design review R29).
* The register spread before the skew stage moved between 0.18 and 0.39 ns
  over layouts that differ only in spare pools, so the skew's margin to
  0.30 ns is not guaranteed by the plan alone; the tree reports hold it.
