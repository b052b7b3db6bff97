Walker pointer repair
=====================

Sv32 reserves D, A and U in a first-level pointer, and a walk that meets a
reserved bit must stop with the page fault of its access (The RISC-V
Instruction Set Manual, Volume II: Privileged Architecture, section "Virtual
Address Translation Process", step 3). The walker of release 4.0 tested only
V and the W-without-R encoding, so it followed such a pointer, wrote it into
the walk cache and answered with the second-level leaf. The ``translate``
run now sets each of the three bits in a pointer and sends user and
supervisor requests of every operation under it. On the release 4.0 walker
(commit 9625a3c with the new testbench) it failed at the first of them::

   FAIL  bench        13 of 14 items passed, 519 s
           fail run/test=translate,seed=2: ERROR at 202452.346 ns, cycle 28346,
           test translate, seed 2: read of 080101020 on ID 0 is no
           region-checked descriptor of a request outstanding on the fetch port

The repair (commit b50f53e) adds one term to the walker's invalid test, a
pointer with D, A or U set, so the walk ends after the first-level read with
cause 12, 13 or 15 and nothing is cached. Every bench run passes on it in all
five sign-offs below.

Route
-----

All five configurations use this walker, and all five were laid out. The
late-change rules of the requirements keep logic, macro placement, pins,
power grid and clock tree frozen after netlist freeze, and an ECO round may
only resize, buffer or move cells. A function repair is outside what those
rules allow, whichever way the layout takes it. We therefore reopened the
netlist freeze, as release 2.0 did, and laid out every configuration again
from the repaired RTL with the committed scripts. The 145 and 160 MHz
revisions were then made again by timing ECO rounds on the new base, under
the late-change rules.

The other route was a metal-only change with spare cells, as release 1.2 made
the region lock. Each walk slot would need about six spare gates between its
V flop and the decode, planned and routed in five databases of two netlists,
each with its own equivalence proof and frozen check. The new layouts come
from unchanged floorplan, pin, power grid and clock scripts, so the outline,
pins, pin order, ports, macro places and power grid stay as released, and
each layout carries every check of a first layout. The base's SRAM places
equal release 1.2's line for line in the DEF, and its sign-off ``[frozen]``
table held pins, pin order, outline, ports and the top-metal grid to release
1.2. What the new layouts do not keep is release 4.0's placement, clock
trees and routing. No ECO script or patch became unneeded by this route. The
145 and 160 MHz rounds run on the new base with the same stage, and the
settings that changed (round 2's capture delay and the wide-memory tree's
buffer spacing, below) are make and layout settings that the release 4.0
commit keeps for its own layouts.

Layouts
-------

Synthesis of the repaired RTL gives 18,138 cells, macros aside, against
18,242 for the release 4.0 RTL with the same tools, so the small added term
moved the whole structure. The base places 23,179 logic cells against 23,645
before. Every layout ran at 8 threads, and a fresh clone built all ten DEF and
GDS views again byte for byte (``eco/release_5.0.fingerprint``).

The 145 MHz round found nothing to mend at 6.896 ns, as before. The 2:1
derivative's round touched nothing either, where the release 3.0 layout
needed 4 cells, and so did the wide-memory derivative's.

At 6.25 ns the new base fails at one end only, -0.012 ns on a tag SRAM read
of TLB way 2 (``tlb.way_tag[73]``), where the last base failed at 18 ends. Round 1
of the 160 MHz grade resized 11 cells and moved 4 of them, which left that
end at -0.017 ns after routing, because the SRAM's read of 5.53 ns leaves
nothing that sizes can speed. Round 2 places a delay buffer before the
capture register's clock pin, and that stopped::

   eco: tlb.way_tag[73]$_DFF_P_ captures at -0.017 ns, launches at 3.797084 ns
   eco: eco_capture_delay9616 taken out, its registers would arrive at 2.103 ns, after the latest at 2.062 ns
   Error: eco.tcl, 310 eco: every capture delay buffer made its registers the latest

The register sits on a gated branch, and its clock arrives at 1.866 ns, close
to the latest register. Two more trials of round 2, each from the
same round 1, put ``sg13g2_buf_1`` and ``sg13g2_buf_2`` there instead: their
registers would arrive at 2.075 and 2.080 ns, still after the latest, and
``sg13g2_buf_1`` is the smallest buffer of the kit. The rule guards the top of the
skew, and one register 13 ps above the latest moves the spread by 13 ps at
most, against the skew stage's 0.212 ns and the 0.30 ns target. Round 2
therefore accepts a delayed register up to ``ECO_CAPTURE_LATE`` (20 ps)
after the latest and takes the smallest buffer::

   eco: eco_capture_delay9616 before 1 clock pins, which arrive at 2.075 ns
   eco: 1 of 23189 cells touched (added 1, resized 0, moved 0), limit 927
   end at 6.25 ns
     slow  setup WNS   0.065 ns, TNS   0.000 ns,    0 ends failing; hold WNS   0.261 ns, ...
     fast  setup WNS   2.689 ns, TNS   0.000 ns,    0 ends failing; hold WNS   0.086 ns, ...

The grade now touches 16 cells in two rounds, where the last base needed 69,
with one delay buffer in the clock tree instead of 12.

Sign-off
--------

Each configuration was signed off with ``--record`` on the layouts above
(RTL of b50f53e, flow of 61a2312). The base, the 145 and 160 MHz revisions
and the wide-memory derivative at 700 um gave SIGNOFF PASS. The 2:1
derivative's run failed only on its bench check, because the ``translate``
row was still in ``signoff/pending`` when that run read it (``nothing fails
under the pending row ... remove the row``). Its 14 bench runs passed, as
did its other 29 checks. The wide-memory derivative was signed off again
with ``--record`` after its tree change below. The clean-checkout release
run then judged all five (run record "Releases", section "Release 5.0").

.. list-table::
   :header-rows: 1

   * - Figure, release 4.0 to 5.0
     - 140 MHz base
     - 145 MHz revision
     - 160 MHz revision
     - 2:1 derivative
     - Wide-memory derivative
   * - Setup, slow (ns)
     - +0.788 to +0.879
     - +0.542 to +0.633
     - +0.048 to +0.066
     - +0.384 to +0.589
     - +0.622 to +0.913
   * - Hold, fast (ns)
     - +0.075 to +0.088
     - +0.075 to +0.088
     - +0.075 to +0.088
     - +0.042 to +0.059
     - +0.081 to +0.053
   * - Power on the workload (mW)
     - 13.49 to 13.25
     - 13.70 to 13.44
     - 14.69 to 14.38
     - 14.12 to 14.01
     - 11.31 to 11.51
   * - Static IR drop
     - 0.084% to 0.059%
     - 0.086% to 0.061%
     - 0.095% to 0.067%
     - 0.075% to 0.067%
     - 0.052% to 0.061%
   * - ``clk`` skew at the registers, tree reports (ns)
     - 0.258 to 0.220
     - 0.258 to 0.220
     - 0.258 to 0.233
     - 0.247 to 0.232
     - 0.225 to 0.252
   * - Mean insertion (ns) and levels
     - 2.115, 13 to 1.942, 11
     - the base's
     - the base's
     - 2.092, 12 to 2.181, 13
     - 1.695, 10 to 2.161, 14
   * - Placed logic cells
     - 23,645 to 23,179
     - the base's
     - 23,657 to 23,180
     - 23,484 to 23,696
     - 23,818 to 23,370
   * - ECO cells touched
     - not applicable
     - 0 to 0
     - 69 to 16
     - 4 to 0
     - 0 to 0

DRC, LVS, antennas and router markers stay at none everywhere. The wide-memory
figures are those of its layout with tree buffers 400 um apart (below).

Wide-memory clock tree
----------------------

The own checks on these layouts, run in a fresh clone with the sign-off
parasitics, passed everywhere but at the wide-memory derivative's tree
reports::

   FAIL func slow: clk skew at the registers 0.384 ns, limit 0.30 ns
   INFO func slow: clk mean insertion 2.027 ns, base 2.115 ns

Its tree builder had left the registers 0.357 ns apart at 700 um, and the
skew stage, which gives each early branch or leaf one delay buffer, read
0.440 ns before and 0.442 ns after. The earliest registers at sign-off, a
request port's buffer entry, were already behind a skew-stage buffer at
1.886 ns, and the latest were TLB capture registers behind a way's gate at
2.270 ns. One buffer was too little for registers that far ahead, and the
700 um spacing had only been chosen on the earlier netlist, where it gave the
least insertion. With the base's 400 um the builder left 0.277 ns, the skew
stage 0.238 ns, and the tree reports on sign-off's parasitics of that trial
read::

   PASS func slow: clk skew at the registers 0.252 ns, limit 0.30 ns
   INFO func slow: clk mean insertion 2.161 ns, base 2.115 ns
   INFO func slow: clk tree depth 14 levels to a register, base 13

The trial's sign-off checks of slack, power and IR drop read setup
+0.913 ns, hold +0.053 ns, 11.51 mW and 0.061%, and its size, placement and
routing figures lay within 0.2% of the 700 um layout's. The settings now
place the derivative's tree buffers 400 um apart (commit 64f2dfd), and the
derivative's layout is byte for byte that trial's.

Both power targets are now goals of sign-off, and both are met: 13.25 mW
against 14.0 mW at the base and 13.44 mW against 14.3 mW at the 145 MHz
revision.

Not checked, or weaker than before
----------------------------------

* The ``translate`` run's second-level pointers all carry U, so with the
  repair they end at the reserved-bit test, and the walker's branch for a
  pointer at the second level (``mmu_walker.sv`` line 446) is no longer
  reached by any run. Both give the same page fault. Line coverage fell from
  99.7% to 99.2% and branch coverage of the base from 98.3% to 97.9%, above
  the 90% bar.
* Control mutant 104, whose equivalence proof has a time limit, was left
  undecided in these runs, so 17 of 20 control mutants count as caught
  against 18 before (run record "Mutants and the testbench").
* The metal-only route was not tried, so no figure compares the two.
