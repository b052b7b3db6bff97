160 MHz timing ECO
==================

The 160 MHz revision is the routed release 2.0 base raised from 7.142 ns to
6.25 ns by timing ECO rounds, with the RTL, function, pins, outline, ports,
macros and power grid of the base. ``axi_clk`` stays at 100 MHz and scan
shift at 25 MHz, and the core port budgets stay at 40% and 45% of the period.
``designs/mmu_160.json`` differs from the 145 MHz one in the period only, and
``signoff/mmu_160.toml`` judges the result. Unlike the 145 MHz step, this one
needed real repairs: two rounds, 69 touched cells against a limit of 946 a
round, and 12 delay buffers in the clock tree, the one change to the frozen
base that the revision carries.

The figures below come from the flow of commit e0eab8f, run in the main
checkout on the base built from that commit (its DEF and GDS equal release
2.0's), unless a row names another run.

Study of the base at 6.25 ns
----------------------------

``make eco-study`` times the unchanged base with sign-off's ``--only timing``
at 6.25 ns and then sorts every timed end into a path class on sign-off's
parasitics (``flow/eco_study.tcl``, one corner a session). Sign-off read
setup -0.104 ns at the slow corner, with 18 of 7,921 ends failing by
0.721 ns in all, and hold +0.075 ns at the fast corner. The ECO stage's own
start report read nearly the same::

   start at 6.25 ns
     slow  setup WNS  -0.108 ns, TNS  -0.800 ns,   18 ends failing; hold WNS   0.207 ns, ...
     fast  setup WNS   2.717 ns, TNS   0.000 ns,    0 ends failing; hold WNS   0.073 ns, ...

Every failing end is an SRAM read. The sort on sign-off's parasitics counts
19, one more than sign-off, at -0.002 ns. The other classes keep their slack
at 6.25 ns (worst end of each at the slow corner, from
``build/study-160/classes_slow.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Failing
     - Under 0.1 ns
     - Worst setup (ns)
     - Repair
   * - SRAM read, TLB
     - 228
     - 16
     - 46
     - -0.104
     - sizes on the DOUT wire, then the capture clock
   * - SRAM read, walk cache
     - 68
     - 3
     - 16
     - -0.017
     - the same
   * - Register to register
     - 5,179
     - 0
     - 0
     - +0.107 (``respond``)
     - none
   * - Region check
     - 1,830
     - 0
     - 0
     - +0.241
     - none
   * - Clock gate enables
     - 57
     - 0
     - 0
     - +0.469
     - none
   * - SRAM writes
     - 406
     - 0
     - 0
     - +0.910
     - none
   * - Core outputs (45%)
     - 99
     - 0
     - 0
     - +1.765 (``ls_req_ready``)
     - none
   * - Core inputs (40%) and reset inputs
     - 95
     - 0
     - 0
     - +2.308
     - none
   * - AXI inputs and outputs
     - 78
     - 0
     - 0
     - +3.532, +5.005
     - none
   * - Crossings, bound 6.25 ns
     - 76
     - 0
     - 0
     - +5.123
     - none
   * - Recovery
     - 2,183
     - 0
     - 0
     - +3.887
     - none

At the fast corner no end fails hold. The closest are core inputs (+0.075 ns,
86 ends under 0.1 ns), the region check (+0.090 ns) and TLB registers
(+0.092 ns), and removal keeps +0.295 ns. The core outputs are not bound by
the 2.1 ns insertion delay of the ``clk`` tree at this period: their worst
end keeps 1.765 ns.

The worst path, from ``build/study-160/paths_slow.rpt``, trimmed::

   clkbuf_3_0__f_clk/X ... early_delay9906/X ... clkbuf_11_0__f_clk/X      2.090 launch clock, late
   tlb.tlb_way[0].data_ram.u_macro/A_DOUT[10]          5.421   7.511
   rebuffer4574/X (sg13g2_buf_2)                       0.232   7.743
   tlb.way_data[10]$_DFF_P_/D                          0.014   7.757
   clkbuf_3_0__f_clk/X ... tlb.dout_gate ... clkbuf_leaf_5__00355_/X     8.146 capture clock, early
   clock uncertainty -0.200, reconvergence +0.074, setup -0.366   7.653 required
                                                                  -0.104 slack

The path holds no logic. The SRAM's access takes 5.421 ns, the capture flop's
setup through its scan mux 0.366 ns and the uncertainty 0.2 ns, which leaves
0.26 ns for the DOUT wire and the clock. Taken midway between early and late,
the SRAM's clock arrives 7 ps before its capture register's, as the
specification wants. But the two branches part at level 5 of the tree, so the
derates on the rest (about 1.5 ns on each side) cost 0.194 ns, of which the
reconvergence credit gives back only 0.074 ns. That 0.12 ns is the miss. The
walk cache's way 0 has the same shape with 0.131 ns on the clock and a larger
SRAM, so its budget is 0.11 ns.

Plan
----

Only the SRAM read class needs work, and no class is out of reach of an ECO
within the limits.

1. Round 1: sizes and buffers on the SRAM read paths, aiming at 50 ps of
   setup slack, registers, SRAMs and the clock tree held. Estimated at one or
   two cells an end for the 62 ends under 0.1 ns, so 30 to 60 cells.
2. If sizes leave ends under the margin, round 2 delays the clocks of those
   capture registers. Each such register launches paths with at least 0.70 ns
   of slack (``build/study-160/launch_slow.tsv``), so one delay buffer on its
   leaf net takes nothing that those paths need. A buffer that would make its
   registers later than the latest register of the tree stays out, so the
   skew does not grow.
3. Round 3 is kept in reserve.

The plan was read against the specification by a fault hunt across hold at
the fast corner after resizing, scan shift with the new cells, the spare
pools, the Liberty view at 6.25 ns, the port budgets, the crossing bound and
the count. Its twelve findings are design review rows R33 to R44. Five of them
changed the ECO stage before the rounds that count: a count of the base's
instances in every round, router markers and antenna faults stopping a
round, the last round required to leave no violation, a round's settings
tracked by make, and the capture delay kept from the top of the skew with
``buf_4`` cells. The review also asked whether legalization moves the decap
cells, which the round neither locked nor counted.

Two faults turned up in trial rounds, before any round counted:

* The router's database holds the via layers' resistance at a tenth of the
  technology LEF's value (Via1 2.0 ohm against 20). A trial of round 2 read
  its worst path +0.057 ns while sign-off read +0.010 ns, because the clock
  branch to that SRAM crosses many vias. The flow's extraction now sets each
  cut layer's resistance from the LEF, and the stage and sign-off agree within
  4 ps (start: -0.108 ns against -0.104 ns). Every hand-off SPEF and Liberty
  view changes with it (design review R45).
* It does: the legalizer moved 2,203 decap cells in a round that only resized
  cells, because the round locked the unchanged cells but not the decap
  cells, which the kit's LEF classes as spacers. They are locked now, and a moved or lost
  decap cell stops the round.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Class and repair
     - Added
     - Resized
     - Moved
     - Touched (limit 946)
     - Setup, slow: WNS, TNS, failing ends
     - Hold, fast: WNS, failing ends
     - Equivalence with the base netlist
   * - 1
     - SRAM reads: sizes, margin 0.05 ns
     - 0
     - 39
     - 18
     - 57
     - -0.108, -0.800, 18 before; -0.002, -0.002, 1 after
     - +0.073, 0 before and after
     - equivalent, registers paired by name
   * - 2
     - SRAM reads: capture clock delay, margin 0.05 ns
     - 12
     - 0
     - 0
     - 12
     - -0.002, -0.002, 1 before; +0.048, 0, 0 after
     - +0.073, 0 before and after
     - equivalent, registers paired by name

The slacks are the stage's own, on its extraction of the round's start and
end (``reports/start.rpt`` and ``reports/end.rpt`` of each round). At the
fast corner setup stays at +2.717 ns, and at the slow corner hold at
+0.207 ns. The 18 moved cells of round 1 are resized buffers that the
legalizer shifted to fit, and count twice, as sign-off's goal counts them.

Round 1 grew 36 buffers and inverters that the base's repair had put on the
DOUT wires and two load-splitting buffers, most from ``buf_1`` or ``buf_2`` to
``buf_4`` or ``buf_8``. It stopped at one end,
``walk_cache.way_entry[9]``, at -0.002 ns: its DOUT wire holds one
``buf_1`` 115 um from the SRAM pin, and a larger buffer there only loads the
SRAM more. A probe that moved that buffer to the pin and sized it gained about
15 ps on placement estimates, still short of the margin, so sizes and moves
could not give the class its margin. An earlier run of the same round, with
the old extraction, read +0.004 ns at sign-off (out folder
``build/so160_m005``): met, by 4 ps.

Round 2 found 25 SRAM read ends under 0.05 ns. One, ``tlb.way_tag[92]``,
keeps its clock, because the paths it launches have only 0.404 ns. The
others share 14 leaf nets, and each net got one ``sg13g2_buf_4`` before the
clock pins of those registers. Two of the buffers would have made their
registers arrive after the latest register of the tree (2.251 and 2.291 ns
against 2.243 ns) and were taken out again. The 12 that stay delay 20
registers (13 of ``tlb.way_data``, one of ``tlb.way_tag`` and six of
``walk_cache.way_entry``) by about 0.13 ns. No setup or hold repair was
needed after them. The skew of ``clk`` at the registers stays 0.258 ns at the
slow corner (tree reports of the revision), and the capture registers' mean
arrival moved from 2.091 to 2.101 ns.

The resizer would not remove a delay buffer between held nets and registers
(RSZ-0097), and reported it only as a warning, so the first trial of round 2
kept both buffers that it meant to take out. The stage now takes them out by
editing the database and stops if one is left.

Sign-off
--------

``signoff run signoff/mmu_160.toml`` on the revision (out folder
``build/signoff/mmu_160``, 18 minutes) passed 30 checks and all eight goals,
and failed two:

* ``frozen``, on ``clock_tree``: 32 changes, the 12 added buffers and the 20
  registers now on them. ``[frozen]`` now names each of them under
  ``except``, with a reason that says which buffers changed and why, and a
  later ``--only frozen`` run passed (11 of 11, among them the check that
  every name listed matches a change).
* ``record``: no row for ``mmu_160`` yet in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 6.25 ns
     - 160 MHz revision
   * - Setup, func, slow (ns)
     - -0.104
     - +0.048
   * - Hold, func, fast (ns)
     - +0.075
     - +0.075
   * - Setup, shift, slow (ns)
     - not timed
     - +4.898
   * - Core output setup, slow (ns)
     - not timed
     - +1.914
   * - ``clk`` slew at the registers, typical (ps)
     - not timed
     - 94 (limit 150)
   * - Power on the workload (mW)
     - not run
     - 14.69
   * - Cells added, resized, moved
     - none
     - 12, 39, 18 (69 against the goal of 2,838)

The worst setup end of the revision is an SRAM read that no round changed,
``tlb.tlb_way[3].tag_ram`` to ``tlb.way_tag[92]``, at +0.048 ns. The power is
14.69 mW on the workload at 6.25 ns, against 13.49 mW at 140 MHz and
13.70 mW at 145 MHz: the SRAMs take 7.49 mW, the clock 3.13 mW and the
registers 3.21 mW. No target was set for it.

The worst setup path of the revision, from sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``, trimmed to its ends::

   clkbuf_4_0__f_clk/X ... clkbuf_11_2__f_clk/X                        2.0766
   tlb.tlb_way[3].tag_ram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)   2.0769
   tlb.tlb_way[3].tag_ram.u_macro/A_DOUT[14]              5.4238    7.5007
   max_cap8033/X (sg13g2_buf_4)                           0.1923    7.6930
   tlb.way_tag[92]$_DFF_P_/D (sg13g2_sdfrbpq_1)           0.0077    7.7006   data arrival time
   clkbuf_leaf_0_clk/X ... tlb.dout_gate.u_cell/GCLK ... clkbuf_leaf_27__00355_/X
   tlb.way_tag[92]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)                    8.2260
   clock uncertainty -0.2000, reconvergence +0.0584, setup -0.3362   7.7482   data required time
                                                                     0.0476   slack (MET)

This is the end that round 2 left on its clock because the paths it
launches keep only 0.404 ns. Its SRAM's branch shares only the first four
buffers with the capture flop's, so the derates cost it as they did the ends
that the rounds mended.

Own checks on the revision: the scan shift simulation (8 chains) and the
four-state reset test on its netlist, the frozen-item check against the base
(macros, 839 spare cells, Metal1 rails, Metal5 stripes and their vias
identical), the spare check (47 pools, reach 181.5 um for every gate type and
190.7 um for the flop, against 230 um), the timing model check at 2% of
6.25 ns, and the tree reports all passed. The round's 4% limit stopped a
copy of round 1 run with a limit of 23 (``make eco-limit-broken``).

Not checked
-----------

The stage times the slow and fast corners of the functional constraints, with
the test controls free so that shift paths are timed for hold. The typical
corner and the shift mode's setup come from sign-off alone. No round was
judged by sign-off between rounds; sign-off judged the final revision. The
probe that moved a DOUT buffer used placement estimates, not a routed run.

Recorded run
------------

``make signoff SIGNOFF_ARGS=--record`` on commit 870d6d9 (50 minutes, the
kit's extra DRC rules included) rebuilt both rounds, which wrote the same
DEF, and ended::

   SIGNOFF PASS mmu: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mmu_145: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mmu_160: 31 passed; not applicable: rebuilt, levels, record

with every own check passed. The 160 MHz revision's figures equal those of
the first whole run above (setup +0.048 ns, hold +0.075 ns, 14.69 mW, 69
cells touched), now with ``frozen`` passing on its ``except`` list. Its row
in ``runs/signoff.csv`` comes from this run, and the base's and the 145 MHz
revision's rows did not change. IR drop is 0.095% on VDD and 0.067% on VSS,
and the revision places 24,496 cells, 23,657 of logic and 839 in the spare
pools.
