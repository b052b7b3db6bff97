Power recovery
==============

Release 2.0 is a new set of all masks for both revisions, with the function,
pins, outline and ports of release 1.2, spent on power. The workload's power
at 140 MHz came down from 16.02 to 13.49 mW, and at 145 MHz from 16.32
to 13.70 mW, against targets of 14.0 and 14.3 mW. The ``clk`` skew came
down from 0.308 to 0.258 ns against the specification's 0.30 ns, and
the spare pools now give the region lock's planner all 24 regions within
reach. This record covers the study of release 1.2, the plan, its review, the
measures with what each saved, and the figures before and after.

Power is sign-off's ``power_mw``: the locked bench's workload run
(``+test=workload +seed=1``) on the final netlist up to the bench's
``mix_end_ns``, at the typical corner with the functional SDC and extracted
parasitics.

Release 1.2 on the workload
---------------------------

The study reads the sign-off of release 1.2 as rebuilt from its commit
fc692b1 by ``make reference`` (both revisions SIGNOFF PASS, the record check
within 2% of release 1.2's ``runs/signoff.csv``), with ``make power-study``
(``flow/power_study.py``), which takes sign-off's per-instance power and the
activity that its power check annotated. Cells without a hierarchical name
(0.705 mW) are given the unit of most of their loads.

================================ ============ ==================
Sign-off group (mW)              140 MHz base 145 MHz revision
================================ ============ ==================
SRAM macros                      7.017        7.058
Sequential                       4.551        4.684
Clock                            3.661        3.775
Combinational                    0.790        0.802
Leakage (part of the above)      0.023        0.023
Total                            16.019       16.319
================================ ============ ==================

By cell class the 3,731 registers took 4.30 mW, the 906 clock buffers
3.52 mW, the 55 clock gates 0.14 mW, the SRAMs 7.02 mW (the eight TLB macros
6.50 mW of it), the logic 0.77 mW and the spare cells 0.25 mW. By unit the
TLB took 7.63 mW with its SRAMs, the clock tree 3.52 mW, the response unit
0.98, the walker 0.87, the AXI bridge 0.79 and the arbiter 0.28 mW. The
region unit holds half the instances but took 0.25 mW, since 1,260 of its
1,772 registers were never clocked in the window.

Registers spend most of their power on clock pulses that change nothing. The
mean register takes a new value in 1.7% of its clock's cycles and is clocked
in 18.3% of them, and a pulse costs a scan flop about 43 fJ (6.0 uW at
140 MHz). By that figure 3.42 of the 4.55 mW sequential power is such held
power. These groups held the most:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Power (uW)
     - New value
     - Clocked
     - Gate in release 1.2
   * - ``respond.response*``
     - 94
     - 653
     - 10.2%
     - 100%
     - none
   * - walk slot registers
     - 288
     - 797 (the walker's registers)
     - 0.4%
     - 43.4%
     - every non-idle state
   * - ``axi_bridge.m_axi_araddr*``
     - 34
     - 141
     - 0.5%
     - 100%
     - none
   * - ``axi_bridge.read_data_in*``
     - 30
     - 198
     - 49.8%
     - 100%
     - none
   * - arbiter claims and fill history
     - 41
     - 210
     - under 2%
     - 100%
     - none
   * - spare flops
     - 42
     - 254
     - 0%
     - 100%
     - none

``read_data_in`` changes that often only because the bench drives random
read data while ``m_axi_rvalid`` is low. An RTL run of the workload with a
dump (the simulator, 29,430 ``clk`` cycles up to the mix end) showed why the
walker's gates open so often: a slot spends about three quarters of its
non-idle cycles in ``WALK_FETCH_WAIT``, waiting for its descriptor, and in
those cycles only the response, the link stop, a fill into its set or a
check result can change it. The same run showed the TLB's lookup valid high
in 36% of cycles, so the window holds many idle cycles.

The clock tree's 148 buffers ahead of the gates took 2.08 mW, against
1.13 mW for the 722 below the 55 gates. Its three deepest levels served only
the 295 ungated ``clk`` registers, 42 of them spare flops, and the SRAM clock
pins. 23 of the 36 deepest buffers reached spare flops only (0.20 mW), and 7
more mainly spare flops (0.20 mW), so the spare flops cost about 0.65 mW with
their branches. They also set both ends of the 0.308 ns skew.

The TLB's SRAM reads are the largest single item. A data read after the tag
compare, of the hit way alone, would save three of the eight reads of a
lookup, about 2.4 mW by sign-off's macro figure, and way prediction could
save a similar share. Both add a cycle to a hit, or to a hit on a wrong
prediction, and a hit answers in 4 or 5 cycles today, so either would break
the 5-cycle hit latency. Neither was taken.

Plan
----

Each measure was estimated before it was made, from the figures above. The
cost and the risk are what the plan weighed.

==== ========================================== ============ =====================================
Step Measure                                    Estimate     Cost and risk
==== ========================================== ============ =====================================
M1   Spare flops off the tree builder's sinks,  0.6-0.7 mW   A fix may have to move the flop's
     joined to the nearest leaf with room after              clock pin. Reach rule for the flop
     the tree, and kept only in pools beside                 changes to "from the registers".
     registers
M2   Walker slot gate also shut in a quiet      0.45-0.5 mW  An event that changes a waiting slot
     descriptor wait                                         and is not in the enable is lost.
M3   Gate on each response register, open       0.2-0.3 mW   Relies on the register being zero
     around a response                                       whenever its valid is low.
M4   Gates on the AXI address (``request_pop``) 0.25 mW      An enable from an input port, inside
     and read-beat registers (``m_axi_rvalid``)              the AXI input budget.
M5   Gate on the arbiter's claims and fill      0.15-0.2 mW  Fields of invalid claims hold stale
     history                                                 values; every reader must be
                                                             qualified by a valid bit.
M6   Delay the early branches of the tree       skew only    About a dozen buffers, 10 uW each
                                                             where they run every cycle.
M7   Five pools at the 24 region clock gates    none         About 90 cells.
==== ========================================== ============ =====================================

Every new gate takes ``scan_en`` as its test enable, like the existing ones,
so scan shift opens every gate. Not taken: clock gates inferred by synthesis
(one gate per enable, hundreds of small gates with enables nobody reviewed),
cells sized down (the logic takes 0.79 mW, and the 145 MHz revision needs the
slack) and the TLB read changes above.

Review
------

The plan was reviewed as the design review asks, and its findings are rows
R27 to R32 of Matelasse-MMU design review. Two were high: the fault patch of
R1 no longer applied to the new AXI register (rebased), and spare flop pools
chosen on the first placement left the flop 338 um from a register after the
timed placement (every pool now gets a flop first, and those not needed are
taken out after the timed placement). The review also showed that the bench
cannot see a walk slot that misses a fill while it waits, which led to the
own check ``make gate-hold``. It noted that the plan's sums left 14.07 to
14.37 mW, over the target on paper, and that most spare flops sit on gated
leaves (R29, open).

Measures and what they saved
----------------------------

Each build below is the full flow to sign-off's power, clocks and slack
checks (``--only power,clocks,slack``), 140 MHz base. Scratch builds were
made from the working tree between the commits named and were not kept.

================================================ ======= ========== ============ ====================================
Build                                            Power   clk skew   Setup (ns)   Note
                                                 (mW)    (ns)
================================================ ======= ========== ============ ====================================
Release 1.2, fc692b1 rebuilt                     16.02   0.308      +0.929
RTL gates only, spares and tree as release 1.2   13.65   -          -            scratch, 6839c5f with release 1.2's
                                                                                 ``spares.tcl`` and ``cts.tcl``
Spares off the tree only, release 1.2 RTL        15.50   -          -            scratch, 6839c5f with release 1.2's
                                                                                 RTL
First base with both, f237ac1                    13.17   0.259      +0.872       288 pins moved, [frozen] failed
Pins of release 1.2, buf_2 early-leaf delays at  -       -          -            15 clock pins over 150 ps slew
the tree stage                                                                   (172 ps), scratch
The same with buf_4, 6839c5f                     13.33   0.338      +0.814       59 buffers on a misread spread
Capture delays at the routing stage, 0 early     13.22   0.310      +0.881       capture flops pushed late, scratch
buffers
Skew stage, leaf buffers only, aim 0.23 ns       13.26   0.215      +0.908       15 buffers, scratch
Release 2.0 base (skew stage, branches first)    13.49   0.258      +0.788       68 buffers, eae743f
================================================ ======= ========== ============ ====================================

The RTL gates saved 2.37 mW together, more than the 1.05 to 1.25 mW that M2
to M5 were estimated at, because their subtrees' buffers run less too. The
spare flops saved 0.52 mW alone. With both, the first base read 13.17 mW.
The power study of the release 2.0 base (``make power-study``) gives
the registers 2.87 mW (4.30 in release 1.2), the 962 clock
buffers 2.63 mW (906 buffers, 3.52 mW), the 60 clock gates 0.15 mW and the
spare cells 0.04 mW (0.25). By unit the registers of the walker fell from
0.80 to 0.35 mW, the response unit's from 0.83 to 0.47, the AXI bridge's from
0.77 to 0.35 and the arbiter's from 0.26 to 0.06 mW, and the mean register is
now clocked in 10.6% of cycles (18.3%). The SRAMs, at 7.02 mW, are unchanged
and now take 52% of the block's power.

Skew
~~~~

The tree builder's own spread moved between 0.26 and 0.36 ns (sign-off's
figure, arrivals midway between early and late at the slow corner) with small
changes of the netlist: replaying release 1.2's pins, or taking seven spare
flops out after the timed placement rather than before it, moved it by
100 ps. Its ``-max_skew`` bounds only skew on purpose, not the tree's own
imbalance, and the tree stage's placement estimate read the spread 60 to
90 ps off the extracted one, so delay buffers placed there fixed the wrong
registers. The routing stage's view, with the fast corner loaded too, read it
40 ps short. The router's own tree repair (run in a scratch session) made the tree
0.4 ns slower and its spread 0.314 ns.

The skew stage (``flow/skew.tcl``) times the tree alone at the slow corner on
a trial global route, with arrivals midway between early and late, which read
within 15 ps of sign-off's. It puts one buffer on the highest net of each
branch that is early as a whole, then a buffer before the early registers of
shared leaf nets, aiming at 0.23 ns, and takes out any buffer that would make
its registers the latest. On the release 2.0 base it took the spread from
0.356 to 0.243 ns with 9 branch and 59 leaf buffers, and sign-off read
0.258 ns. The capture-flop delay at the routing stage is gone: in that
stage's two-corner view it pushed the capture flops of one TLB data SRAM
past the latest register (0.310 ns at sign-off). One SRAM (``data_ram`` of
way 0) is now clocked 9 ps after its first capture flop at the slow corner
by the flow's final report, 7 ps with sign-off's parasitics,
which its read path, with the block's worst setup slack at +0.788 ns (140 MHz) and +0.542 ns
(145 MHz), absorbs.

Spare cells
~~~~~~~~~~~

The 47 pools hold 651 spares and 188 tie cells. Every pool gets a spare flop
when the pools are placed, and after the timed placement those that no
register needs are taken out: 40 pools keep theirs. The flops leave ``clk``
while the tree is built and then join the nearest leaf with room, 33.4 um
away on average and 91.9 um at most. 37 of the 40 flops sit behind a clock gate, 11 of them behind
region gates that never opened in the window, so the flops draw 0.04 mW
together (design review R29). ``make check-spares`` gave
these reaches on the release 2.0 base, against the 230 um limit:

======================================================= ============== ==============
Cell type                                               Reach (um)     Pools holding it
======================================================= ============== ==============
each of the 13 gate types, from every logic cell        181.5          47
``sg13g2_sdfrbpq_1``, from every register               190.7          40
======================================================= ============== ==============

The 145 MHz revision keeps the same pools and reads the same reaches.

The region lock's planner, run dry on the routed base (``make
lock-plan-dry``), found every region's gates within 37.2 um of its clock
gate, while every type kept its reach. In release 1.2 eight regions took
gates 238 to 300 um away.

Before and after
----------------

Sign-off's figures: release 1.2 from the rebuild of fc692b1, release 2.0
from the ``--record`` run of eae743f.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 140 MHz
     - 2.0, 140 MHz
     - 1.2, 145 MHz
     - 2.0, 145 MHz
   * - Setup, func, slow (ns)
     - +0.929
     - +0.788
     - +0.683
     - +0.542
   * - Setup, func, typical (ns)
     - +2.943
     - +2.961
     - +2.808
     - +2.826
   * - Setup, func, fast (ns)
     - +3.252
     - +3.270
     - +3.117
     - +3.135
   * - Hold, func, slow (ns)
     - +0.194
     - +0.199
     - +0.194
     - +0.199
   * - Hold, func, typical (ns)
     - +0.124
     - +0.118
     - +0.124
     - +0.118
   * - Hold, func, fast (ns)
     - +0.071
     - +0.075
     - +0.071
     - +0.075
   * - Setup, shift, slow (ns)
     - +3.910
     - +3.889
     - +3.910
     - +3.889
   * - Setup, shift, typical (ns)
     - +5.023
     - +4.995
     - +5.023
     - +4.995
   * - Setup, shift, fast (ns)
     - +5.647
     - +5.623
     - +5.647
     - +5.623
   * - Hold, shift, slow (ns)
     - +0.194
     - +0.199
     - +0.194
     - +0.199
   * - Hold, shift, typical (ns)
     - +0.124
     - +0.118
     - +0.124
     - +0.118
   * - Hold, shift, fast (ns)
     - +0.071
     - +0.075
     - +0.071
     - +0.075
   * - clk skew, slow (ns)
     - 0.308
     - 0.258
     - 0.308
     - 0.258
   * - clk insertion, slow, mean (ns)
     - 2.044
     - 2.115
     - 2.044
     - 2.115
   * - Port skew, slow (ns)
     - 0.131
     - 0.098
     - 0.131
     - 0.098
   * - Power (mW)
     - 16.02
     - 13.49
     - 16.32
     - 13.70
   * - Clock group
     - 3.66
     - 2.78
     - 3.77
     - 2.86
   * - Sequential group
     - 4.55
     - 2.91
     - 4.68
     - 2.98
   * - Combinational group
     - 0.79
     - 0.79
     - 0.80
     - 0.80
   * - SRAM macros
     - 7.02
     - 7.02
     - 7.06
     - 7.06
   * - Leakage (mW)
     - 0.023
     - 0.023
     - 0.023
     - 0.023
   * - IR drop (%)
     - 0.096
     - 0.084
     - 0.099
     - 0.086
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
   * - LVS
     - clean
     - clean
     - clean
     - clean
   * - Placed cells: logic and spare pools
     - 23,467 and 756
     - 23,645 and 839
     - 23,467 and 756
     - 23,645 and 839
   * - Spares and tie cells
     - 588 and 168
     - 651 and 188
     - the same
     - the same
   * - Clock buffers (clk and axi_clk)
     - 906
     - 962
     - 906
     - 962
   * - Clock gates
     - 55
     - 60
     - 55
     - 60
   * - Registers behind a gate, of 3,731
     - 3,383
     - 3,588
     - 3,383
     - 3,588


What failed or went unchecked
-----------------------------

* The first base moved 288 pins, up to 57 um, because the pin placer's result
  follows the netlist, and sign-off's ``[frozen]`` check failed on it. The
  floorplan now replays release 1.2's pins (``constraints/mmu_pins.tcl``,
  written by ``make frozen-pins``).
* A ``buf_2`` early-leaf delay left 15 clock pins over the 150 ps slew limit
  at the typical corner (172 ps). The delays are ``buf_4``.
* The own power estimate (``make power-estimate``) reads the flops 40% low,
  because the router's power engine counts a flop clock pin's unconditioned
  energy only in states that no other table covers, while sign-off's counts
  it in every state. Its last column scales the sequential group by the one
  comparison on release 1.2 (1.664). The targets were judged on sign-off's
  figure only.
* The RTL gates' savings were not measured one by one. The per-unit figures
  of the power study stand in for that.
* No dynamic or glitch power was simulated. The activity comes from a run
  without cell delays.
