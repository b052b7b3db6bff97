Releases
========

The releases are named by commit, because a clone of the repository carries
no tags. The lightweight tags ``release-1.0`` to ``release-5.0`` were made
only in the working copy where the releases were built. In a clone,
``git tag release-2.1 c1553a5`` recreates one, and likewise for the others.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Clean-checkout run on that commit
   * - 1.0
     - daa481a (daa481a16d6e05098f04e8431d3f41e77cf61518)
     - The 140 MHz base, and the 145 MHz revision by an ECO round
     - ``make release``, SIGNOFF PASS at both revisions in 19 minutes
   * - 1.1
     - c2a58f4 (c2a58f4b03bf825ad14865c77cf71cd0b3abf801)
     - Spare pools and decap cells
     - ``make release``, SIGNOFF PASS at both revisions in 20 minutes
   * - 1.2
     - fc692b1 (fc692b182e21674903ba9bb787c20683ebeb4f21)
     - Region lock on both revisions, in metal only
     - ``make release``, SIGNOFF PASS at both revisions in 54 minutes
   * - 2.0
     - 122b748 (122b748bee2bed2faa3b853a3339af9ee9e8b037)
     - New base of both revisions for lower power, with release 1.2's
       function, pins, outline and ports
     - ``make release``, SIGNOFF PASS at both revisions in 20 minutes
   * - 2.1
     - c1553a5 (c1553a57234ab0b091a14991074e027556b3fcf9)
     - The 160 MHz revision, by two ECO rounds on the release 2.0 base
     - ``make release``, SIGNOFF PASS at all three revisions in 28 minutes
   * - 3.0
     - 510ca36 (510ca36a9c2705df73e57106e3045b3bda775715)
     - The derivative in a 2:1 outline, closed at 145 MHz
     - ``make release``, SIGNOFF PASS at all four configurations in 63 minutes
   * - 4.0
     - d8e34de (d8e34de442f430275f8938f962b9bdc5fc0fa4d3)
     - The wide-memory derivative, one 256x64 SRAM per TLB way in a 4:1
       outline of its own, closed at 145 MHz
     - ``make release``, SIGNOFF PASS at all five configurations in 94 minutes
   * - 5.0
     - d7cfb4c (d7cfb4c7881ac47e0ef50c42e168f611fbb69bec)
     - The walker repair, with all five configurations laid out again
     - ``make release`` stopped after SIGNOFF PASS at the base and both
       revisions, then the derivatives' sign-offs under the release bars in
       the same build, SIGNOFF PASS at both

Each configuration keeps the layout of the release that made it, and later
release runs rebuild it byte for byte, which ``make check-unchanged`` holds
to the fingerprints of the latest release's layouts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Added in release
     - DEF and GDS made in release
     - Rebuilt unchanged in release
   * - 140 MHz base
     - 1.0
     - 5.0 (d7cfb4c)
     - none yet
   * - 145 MHz revision
     - 1.0
     - 5.0 (d7cfb4c)
     - none yet
   * - 160 MHz revision
     - 2.1
     - 5.0 (d7cfb4c)
     - none yet
   * - 2:1 derivative
     - 3.0
     - 5.0 (d7cfb4c)
     - none yet
   * - Wide-memory derivative
     - 4.0
     - 5.0 (d7cfb4c)
     - none yet

Release 5.0
===========

Release 5.0 is commit d7cfb4c, which repairs the page-table walker and lays
out all five configurations again from the repaired RTL with the committed
scripts (run record "Walker pointer repair"). The 145 and 160 MHz revisions
are made again by timing ECO rounds on the new base, and the wide-memory
derivative's tree buffers stand 400 um apart. The base and the 145 MHz
revision now carry their workload power targets as sign-off goals.
``make release`` ran on a fresh clone of that commit with an empty build
folder: release 1.2 built from its own commit and checked against its
fingerprints, synthesis, the base's layout, the 145 MHz round and both
160 MHz rounds with each round's equivalence proof, their views, and the
whole sign-off of the base and both revisions under the release bars, one
after the other. Those three sign-offs took 37, 31 and 39 minutes while other
runs shared the cores, so the run would have ended past the time we had, and
we stopped it after the 160 MHz sign-off. In the same build folder the 2:1
and wide-memory derivatives' layouts, ECO rounds and views were then built
by their make targets, all ten DEF and GDS views matched
``eco/release_5.0.fingerprint``, and the two derivatives were signed off
under the release bars side by side, each with its own output folder outside
the build folder. The project's own checks were not run in this
build. They ran on the same layouts, byte for byte, in a fresh clone of
commits 0ae8dff and d7cfb4c, and every one passed (table below).

The verdicts, and the checks that took longest::

   PASS  drc          3 of 3 items passed, 1409 s
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  faults       6 of 6 items passed, 658 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 32 passed; not applicable: rebuilt, levels
   PASS  drc          3 of 3 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1094 s
   PASS  faults       3 of 3 items passed, 531 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 32 passed; not applicable: rebuilt, levels
   PASS  drc          3 of 3 items passed, 1115 s
   PASS  faults       3 of 3 items passed, 1104 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_160: 32 passed; not applicable: rebuilt, levels

   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1255 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu_2to1: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 1748 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1075 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu_x64: 31 passed; not applicable: frozen, rebuilt, levels

Each report marks its run as a release with no check left unrun. The record
check found every figure of the five within its bar of ``runs/signoff.csv``
as committed in d7cfb4c, whose wide-memory rows were still those of the
700 um layout (within 2% of the 400 um layout on every recorded figure;
commit 635e559 then took the 400 um layout's rows). CI on fresh clones with an empty HOME
passed on 635e559 in 1,017 s and on f47cea8, the record of this release, in
1,080 s. ``signoff/pending`` is
empty. The base's ``[frozen]`` held pins, pin order, outline, ports and the
top-metal grid to release 1.2, and each revision's held ports, logic, clock
tree, pins, pin order and outline to the new base, the 160 MHz revision's
one delay buffer and its register excepted. The base and the 145 MHz
revision met their power goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
     - 160 MHz revision
     - 2:1 derivative
     - Wide-memory derivative
   * - Setup slack, func, slow (ns)
     - +0.879
     - +0.633
     - +0.066
     - +0.589
     - +0.913
   * - Hold slack, fast (ns)
     - +0.088
     - +0.088
     - +0.088
     - +0.059
     - +0.053
   * - Power on the workload (mW)
     - 13.25 (goal 14.0)
     - 13.44 (goal 14.3)
     - 14.38
     - 14.01 (goal 14.3)
     - 11.51 (goal 14.3)
   * - Static IR drop (%)
     - 0.059
     - 0.061
     - 0.067
     - 0.067
     - 0.061
   * - ``clk`` skew at the registers, tree reports (ns)
     - 0.220
     - 0.220
     - 0.233
     - 0.232
     - 0.252
   * - ECO cells touched
     - not applicable
     - 0 (limit 927)
     - 16 in two rounds (limit 2,781)
     - 0
     - 0
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.2%, 97.9%
     - 99.2%, 98.3%
     - 99.2%, 97.9%
     - 99.2%, 98.3%
     - 99.2%, 98.3%

The own checks, on byte-identical layouts in a fresh clone: the floorplan
check and its broken copies on all three outlines, the scan shift through
all 8 chains of each routed netlist, the four-state reset test on the RTL
and each netlist, the gate hold check, the wide-memory derivative's sweep
skip check, the frozen check of both revisions against the base, the spare
check on all five (reach 193.7 um for every gate type and 188.1 um for the
flop on the base and revisions, 206.3 um on the 2:1 derivative, 180.6 and
176.8 um on the wide-memory derivative), the lock planner's dry runs
(farthest gate 71.3, 228.5 and 59.9 um), the tree reports (0.220, 0.220,
0.233, 0.232 and 0.252 ns of skew, five reset and ``scan_en`` levels), the
comparison of the ten DEF and GDS views with ``eco/release_5.0.fingerprint``,
the ECO count limit stopping the 160 MHz round 1 at ``15 cells touched, over
the limit of 11``, the cut 160 MHz grade writing no views, and the model
check on all five (2,790 of 2,840 port results agree, 30 unread, 20 beyond
the model's reach). Each broken copy failed as it must.

Release 4.0
===========

Release 4.0 is commit d8e34de, which adds the wide-memory derivative
``mmu_x64`` to the four configurations of release 3.0 (run records "x64
floorplan" and "x64 layout", and the specification's section "The
wide-memory derivative"). The derivative has its own RTL variant of the TLB
and its own netlist, and its layout settings place four 256x64 SRAMs and the
two walk caches in a 2,615.76 x 653.94 um outline. ``make release`` ran on a
fresh clone of that commit with an empty build folder: release 1.2 built
from its own commit and checked against its fingerprints, synthesis of the
RTL, the base, the 145 MHz round, both 160 MHz rounds, the 2:1 derivative's
layout and ECO round, the wide-memory derivative's synthesis from its design
file, its layout and its ECO round, each round's equivalence proof, the
views of all five, the whole sign-off of each under the release bars, then
the project's own checks. It took 5,665 s (94 minutes) on 15 cores and ended
with exit status 0. A first run of the same commit on another fresh clone was
cut off by a machine stop after the sign-offs of the base and the two
revisions had passed; it was not resumed, and the run above replaced it
from an empty build folder.

The verdicts, and the checks that took longest::

   PASS  drc          3 of 3 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 481 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 32 passed; not applicable: rebuilt, levels
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 32 passed; not applicable: rebuilt, levels
   PASS  faults       3 of 3 items passed, 466 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_160: 32 passed; not applicable: rebuilt, levels
   PASS  faults       6 of 6 items passed, 515 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu_2to1: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  faults       6 of 6 items passed, 541 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu_x64: 31 passed; not applicable: frozen, rebuilt, levels

The record check found every figure of the five within its bar of
``runs/signoff.csv``: the three revisions' rows from commit 870d6d9, the 2:1
derivative's from its ``--record`` run on the flow of 510ca36, and the
wide-memory derivative's from its ``--record`` run on 7ae655a. The release
run's sign-off report of the derivative gives the timing, power, IR drop,
wire length and mutant figures of the table below to the last digit shown,
and its placed count of 24,695 cells equals the layout log's 23,818 logic
and 877 spare-pool cells (681 spares and 196 tie cells). ``make check-unchanged`` found the DEF and GDS of the four
earlier configurations equal to ``eco/release_3.0.fingerprint``, all eight
views, and its broken copy, with a digit of the 2:1 GDS line changed, failed
as it must (design review R57). ``eco/release_4.0.fingerprint`` holds the
fingerprints of all ten views from this run; its first eight lines equal
release 3.0's. ``signoff/pending`` is empty, and the lock check passed in each
of the five sign-offs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wide-memory derivative
   * - Setup slack, func, slow (ns)
     - +0.622
   * - Hold slack, fast (ns)
     - +0.081
   * - Setup slack, shift, slow (ns)
     - +4.795
   * - Power on the workload (mW), goal 14.3
     - 11.31
   * - Static IR drop, VDD (%)
     - 0.052
   * - ``clk`` skew and mean insertion delay, slow (ns)
     - 0.225 and 1.695
   * - Placed cells, fill and decap aside
     - 24,695
   * - ECO cells touched
     - 0
   * - Spare reach, and the lock planner's farthest gate (um)
     - 177.9 (190.0 for the flop), 41.0
   * - Wire length (m)
     - 1.716
   * - Mutants caught, all and control
     - 97% (29 of 30), 90% (18 of 20)
   * - Coverage, lines and branches
     - 99.7%, 98.6%

The other four configurations' figures are release 3.0's (table there).

The own checks of the wide-memory derivative in the same run: ``make
check-floorplan`` and its broken and reshaped copies, the per-way gate hold
and sweep-skip tests with their broken copies, the scan shift simulation
through all 8 chains and the four-state reset test on its routed netlist
with their broken copies, ``make check-spares`` (every cell type within
177.9 um, the spare flop within 190.0 um; with pools 32 and 34 taken out it
failed at 274.1 um), ``make lock-plan-dry`` (every region within 41.0 um,
and its broken copy failed), and the tree reports (skew 0.225 ns, mean
insertion 1.695 ns and 10 levels against the base's 2.115 ns and 13, the
reset and scan-enable trees within 5 levels, 26 limits met). ``make
check-model`` passed on all five configurations' views and failed on its
two broken copies. The base's tree reports met the 26 limits and failed on
their broken copy (skew 2.272 ns, core reset 9 levels).

.. code-block:: text

   SPARE CHECK PASSED
   24 regions, farthest gate 41.0 um from its clock gate, limit 230 um
   LOCK PLAN PASSED
   TREE CHECK PASSED: 26 limits met
   MODEL CHECK PASSED: 2790 of 2840 port results agree, 30 unread, 20 beyond the model's reach (LIMIT)
   DEF and GDS of the four configurations as in release 3.0

``.ci/run`` on a fresh clone of d8e34de with an empty ``HOME`` passed in
389 s, placing the wide-memory derivative and running its floorplan checks
besides those of the base and the 2:1 derivative.

After d8e34de, ``make check-unchanged`` compares all ten views with
``eco/release_4.0.fingerprint``, the wide-memory derivative's DEF and GDS
included, and its broken copy still changes a digit of the 2:1 GDS line. In
the release run's build folder it passed on the ten views, and the broken
copy failed, in 18 s. Its next full run is the next release run.
``.ci/run`` on a fresh clone of 1ffc16c with an empty ``HOME`` passed in
469 s. Commit 6d705da makes ``make check-unchanged`` ask for the wide-memory
views through their own make (``views-x64``), since the top-level make has
no rule for that derivative's database; in the release run's build folder
the check then passed again, with nothing rebuilt, and ``.ci/run`` on a
fresh clone of 6d705da with an empty ``HOME`` passed in 418 s.

Release 3.0
===========

Release 3.0 is commit 510ca36, which adds the 2:1 derivative ``mmu_2to1`` to
the three revisions of release 2.1 (run records "2:1 floorplan" and "2:1
layout"). The derivative is the frozen netlist of release 2.1 laid out again
by the same flow scripts from its own settings (``flow/settings/mmu_2to1.tcl``,
``make views-2to1``) in a 1,867.32 x 933.66 um outline, with two way columns
against the west and east edges. It is closed at 145 MHz, judged by
``signoff/mmu_2to1.toml``, and has one ECO round of 4 cells on its routed
database. ``make release`` ran on a fresh clone of that commit with an empty
build folder: release 1.2 built from its own commit and checked against its
fingerprints, synthesis of the RTL, the base, the 145 MHz round, both
160 MHz rounds, the derivative's layout from its own settings and its ECO
round, each round's equivalence proof, the views of all four, the whole
sign-off of each under the release bars, then the project's own checks. It
took 3,773 s (63 minutes) on 15 cores, shared for its first 5 minutes with a
CI run, and ended with exit status 0.

The verdicts, and the checks that took longest::

   PASS  drc          3 of 3 items passed, 486 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 32 passed; not applicable: rebuilt, levels
   PASS  mutants      2 of 2 items passed, 461 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 32 passed; not applicable: rebuilt, levels
   PASS  faults       3 of 3 items passed, 422 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_160: 32 passed; not applicable: rebuilt, levels
   PASS  drc          3 of 3 items passed, 480 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu_2to1: 31 passed; not applicable: frozen, rebuilt, levels

The record check found every figure of the four within its bar of
``runs/signoff.csv``: the three revisions' rows from commit 870d6d9 and the
derivative's from its ``--record`` run in the main checkout on the flow of
this commit, whose DEF and GDS the release run rebuilt byte for byte.
``eco/release_3.0.fingerprint`` holds the DEF and GDS fingerprints of all
four from this run; the first six lines equal ``eco/release_2.1.fingerprint``,
and ``make check-unchanged`` passed. ``signoff/pending`` is empty, and the
lock check passed with the locked testbench and both locked limit files.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
     - 160 MHz revision
     - 2:1 derivative
   * - Setup, slow corner (ns)
     - +0.788
     - +0.542
     - +0.048
     - +0.384
   * - Hold (ns)
     - +0.075
     - +0.075
     - +0.075
     - +0.042
   * - Power on the workload (mW)
     - 13.49
     - 13.70
     - 14.69
     - 14.12
   * - ECO cells touched
     - not applicable
     - 0
     - 69
     - 4
   * - Wire length (m)
     - 1.576
     - 1.576
     - 1.577
     - 1.733

The own checks of the derivative in the same run: ``make floorplan-gap-broken``
(the floorplan stops at a 145.0 um gap), ``make check-floorplan`` and its
broken and reshaped copies, the scan shift simulation through all 8 chains
and the four-state reset test on its routed netlist, ``make check-spares``
(every type within 207.8 um) and ``make lock-plan-dry`` (every region within
226.6 um), the tree reports (skew 0.246 ns, mean insertion 2.093 ns, 12
levels, 26 limits met), and ``make check-model`` on all four revisions' views
within 2% of their periods. The base's tree reports met the 26 limits and
failed on their broken copy (skew 2.272 ns, core reset 9 levels).

.. code-block:: text

   24 regions, farthest gate 226.6 um from its clock gate, limit 230 um
   LOCK PLAN PASSED
   TREE CHECK PASSED: 26 limits met
   MODEL CHECK PASSED: 2232 of 2272 port results agree, 24 unread, 16 beyond the model's reach (LIMIT)
   DEF and GDS of the three revisions as in release 2.1

``.ci/run`` on a fresh clone of 510ca36 with an empty ``HOME`` passed in
325 s, placing the derivative and running its floorplan checks and the early
sign-off on its placed DEF besides the base's.

After 510ca36, three commits made flow scripts share code without changing
what they make: the floorplan and its check read the pin region spans from
one file (``flow/pin_regions.tcl``), the spare flops' gated-leaf test uses the
SRAM parting's clock-path walk, and the SRAM lead trim inserts its cells by
one procedure. ``make release`` ran again on a fresh clone of a0ac881 with an
empty build folder and ended with exit status 0 in 3,725 s: SIGNOFF PASS at
all four configurations with the figures above (32, 32, 32 and 31 checks),
every own check passed, and all four layouts' DEF and GDS equal to
``eco/release_3.0.fingerprint``. ``.ci/run`` on a fresh clone of a0ac881 with
an empty ``HOME`` passed in 305 s.

Release 2.1
===========

Release 2.1 is commit c1553a5, which adds the 160 MHz
revision to the base and the 145 MHz revision of release 2.0 (run record
"160 MHz timing ECO"). ``make release`` ran on a fresh clone of that commit
with an empty build folder: release 1.2 built from its own commit and checked
against its fingerprints, synthesis of the RTL, the full flow of the base,
the 145 MHz round, both 160 MHz rounds with their equivalence proofs, the
views of all three revisions, the whole sign-off of each under the release
bars, then the project's own checks. It took 1,670 s (28 minutes) on 15
cores and ended with exit status 0.

What the release adds, and why:

* A 160 MHz revision (``signoff/mmu_160.toml``, ``make views-160``), made
  from the routed release 2.0 base by two ECO rounds, with the same RTL,
  pins, outline, ports, macros, spare cells and power grid. At 6.25 ns the
  base missed setup by 0.104 ns, on 18 SRAM read paths and nothing else.
* Round 1 resized 39 buffers and inverters on the SRAM read wires. Round 2
  put 12 delay buffers before the clock pins of 20 capture registers that
  sizes could not bring to 50 ps of slack, because the derates on the SRAMs'
  and the registers' separate clock branches take 0.12 ns. These buffers are
  the one change to the frozen clock tree, and sign-off's ``[frozen]`` table
  names each of them and their registers with the reason.
* The crossing and reset-input bound follows the period above 145 MHz, so at
  6.25 ns it is 6.25 ns. The base and the 145 MHz revision keep 6.896 ns.
* The flow's extraction sets the via layers' resistance from the technology
  LEF, which the router's database held at a tenth. The hand-off SPEF and
  Liberty views of all three revisions come from it, so the base's and the
  145 MHz revision's timing views move against release 2.0 (integration
  notes, section "Views"), while their DEF and GDS stay release 2.0's.
* The ECO stage keeps the decap cells in place, counts its limit as sign-off
  counts its goal, stops on router markers and antenna faults, and takes a
  grade's settings round by round from the Makefile.

The verdicts, and the checks that took longest::

   PASS  drc          3 of 3 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 299 s
   PASS  power        4 of 4 items passed, 323 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 32 passed; not applicable: rebuilt, levels
   PASS  drc          3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 291 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       11 of 11 items passed, 42 s
   PASS  drc          3 of 3 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 273 s
   PASS  faults       3 of 3 items passed, 230 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_160: 32 passed; not applicable: rebuilt, levels

All three reports mark the run as a release, with no check left unrun, and
the record check found every figure within its bar of the ``--record`` runs
of commit 870d6d9 in ``runs/signoff.csv``. That ``make signoff
SIGNOFF_ARGS=--record`` run had also passed at all three revisions. ``signoff/pending`` is empty and
the testbench is the locked one. The 160 MHz revision's ``[frozen]`` held its
ports, logic, pins, pin order, outline, top-metal grid and clock tree to the
base, with the 12 capture delay buffers and their 20 registers listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
     - 160 MHz revision
   * - Power on the workload (mW)
     - 13.49 (target 14.0)
     - 13.70 (target 14.3)
     - 14.69 (no target)
   * - Setup slack, func, slow (ns)
     - +0.788
     - +0.542
     - +0.048
   * - Hold slack, fast (ns)
     - +0.075
     - +0.075
     - +0.075
   * - Setup slack, shift, slow (ns)
     - +4.898
     - +4.898
     - +4.898
   * - Recovery slack, shift, slow (ns)
     - +3.889
     - +3.889
     - +3.889
   * - IR drop, VDD (%)
     - 0.084
     - 0.086
     - 0.095
   * - Placed cells, fill and decap aside
     - 24,484
     - 24,484
     - 24,496
   * - ECO cells touched (sign-off's count)
     - not applicable
     - 0 of 23,655 (limit 946)
     - 69 in two rounds, 57 and 12 (limit 946 a round, 2,838 in all)
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.3%
     - 99.7%, 98.6%
     - 99.7%, 98.3%

The release 2.0 record below gives +3.889 ns as the shift setup slack. That
figure is the shift mode's recovery slack; its setup slack was +4.898 ns, as
in this run.

The own checks passed: the floorplan check, the scan shift on all 8 chains
and the four-state reset test on each revision's netlist, the gate hold
check on all ten bench runs, the frozen check of each ECO revision against
the base, the spare check on all three (reach 181.5 um for every gate type,
190.7 um for the flop), the lock planner's dry run, the model check on all
three revisions (1,674 of 1,704 port results agree, the reset inputs beyond
the model's reach), the tree reports, and the comparison of the base's and
the 145 MHz revision's DEF and GDS with the release 2.0 fingerprints, so
their sign-off figures are release 2.0's. Each broken copy failed as it must, the ECO round at a limit of 23 stopped with
``57 cells touched, over the limit of 23``, and the 160 MHz grade cut after
round 1 got no views. ``eco/release_2.1.fingerprint`` holds the DEF and GDS
fingerprints of all three revisions from this run; the 160 MHz revision's
equal those of the ``--record`` run in the main checkout.

After c1553a5, three commits made flow scripts share code without changing
what they make: the README pictures' common steps (7a1d2cf), the ECO stage's
delay buffer arrival check and its locking loop (6e3efd2), and the ECO
study's loading (4bb5091).
``make release`` ran again on a fresh clone of 4bb5091 with an empty build
folder and ended with exit status 0: SIGNOFF PASS at all three revisions
(32 checks each, record check included), with the same figures as above
(setup +0.788, +0.542 and +0.048 ns, hold +0.075 ns, 13.49, 13.70 and
14.69 mW, 69 cells touched at 160 MHz, mutants 29 of 30 and 18 of 20 at each
revision), every own check passed, and the three revisions' DEF and GDS
equal to ``eco/release_2.1.fingerprint``. It took 3,984 s (66 minutes): a CI
run shared the 15 cores for its first 7 minutes, and the slowest checks each
took about twice their time in the release run (``drc`` 536 to 550 s,
``mutants`` 603 to 646 s). The README pictures, redrawn from a rebuild with
the same fingerprints, came out byte for byte as committed, and the study's
class tables and path reports (``make eco-study``) came out identical to those
of the script before the change.

A fourth commit after c1553a5, ccc2be2, moved the SRAM pin test and the
launch slack lookup that the ECO stage and the study each had into
``flow/lib.tcl``. A rebuild gave the same fingerprints and the same ECO round
messages, and the study the same tables; its launch table now prints every
slack with four decimals. ``make release`` on a fresh clone of ccc2be2 with
an empty build folder ended with exit status 0 in 2,934 s (49 minutes, a CI
run sharing the cores for its first 5 minutes): SIGNOFF PASS at all three
revisions with 32 checks each, the same figures and mutant survivors as the
runs above, every own check passed, and DEF and GDS equal to
``eco/release_2.1.fingerprint``.

Release 2.0
===========

Release 2.0 is commit 122b748, a new base of both
revisions laid out again from the RTL with the function, pins, outline and
ports of release 1.2, for a quarter less clock and register power on the
workload (run record "Power recovery"). ``make release`` ran on a fresh clone
of that commit with an empty build folder: release 1.2 built from its own
commit fc692b1 and checked against ``eco/release_1.2.fingerprint``, synthesis
of the RTL, the full flow of the base with the skew stage, the 145 MHz ECO
round and the views of both revisions, the whole sign-off of both under the
release bars, then the project's own checks, the gate hold check, the spare
check on both revisions and the region lock planner's dry run included. It
took 1,179 s (20 minutes) on 15 cores and ended with exit status 0.

The verdicts, and the checks that took longest::

   PASS  frozen       8 of 8 items passed, 45 s
   PASS  lvs          11 of 11 items passed, 214 s
   PASS  drc          3 of 3 items passed, 237 s
   PASS  mutants      2 of 2 items passed, 272 s
   PASS  gatesim      20 of 20 items passed, 296 s
   PASS  power        4 of 4 items passed, 305 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 154 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       10 of 10 items passed, 51 s
   PASS  drc          3 of 3 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 285 s
   PASS  power        4 of 4 items passed, 314 s
   PASS  gatesim      20 of 20 items passed, 321 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 141 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 32 passed; not applicable: rebuilt, levels

Both reports mark the run as a release, with no check left unrun, and the
record check found every figure within its bar of the ``--record`` runs of
eae743f in ``runs/signoff.csv``. ``signoff/pending`` is empty. The base's
``[frozen]`` held its pins, pin order, outline, ports and TopMetal1,
TopMetal2 and their vias to release 1.2's DEF, and the 145 MHz revision's
held ports, logic, clock tree, pins, pin order and outline to the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
   * - Power on the workload (mW)
     - 13.49 (target 14.0)
     - 13.70 (target 14.3)
   * - Setup slack, func, slow (ns)
     - +0.788
     - +0.542
   * - Hold slack, fast (ns)
     - +0.075
     - +0.075
   * - Setup slack, shift, slow (ns)
     - +3.889
     - +3.889
   * - ``clk`` skew and mean insertion delay, slow (ns)
     - 0.258, 2.115
     - 0.258, 2.115
   * - IR drop (%)
     - 0.084
     - 0.086
   * - ECO round
     - not applicable
     - 0 of 23,655 instances touched (limit 946)
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.3%
     - 99.7%, 98.6%

The own checks passed: the floorplan check and its broken copy, the scan
shift on all 8 chains of both routed netlists, the four-state reset test on
the RTL and both netlists, the gate hold check on all ten bench runs and its
broken copy, the frozen check between the revisions, the spare check on
both revisions (reach 181.5 um for every gate type, 190.7 um for the flop
from the registers), the lock planner's dry run (24 regions, farthest gate
37.2 um from its clock gate), the model check on both revisions and the tree
reports. Not run: ``make model`` (outside CI and release), density, and the
kit's extra DRC rules, which ``--release`` leaves out; the ``--record`` runs
of eae743f ran them clean.

Release 1.2
===========

Release 1.2 is commit fc692b1 and adds the region lock to both revisions
in metal only (run record "Region lock ECO"). ``make release`` ran on a
fresh clone of that commit with an empty build folder: synthesis of the
current RTL, the release 1.1 RTL from the reversed patch, the full flow of
both release 1.1 revisions with their fingerprint check, the lock ECO and the
views of both revisions, the whole sign-off of both under the release bars,
then the project's own checks, the spare check, the lock difference and the
mask list on both revisions included. It took 3,214 s (54 minutes) on 15 cores, shared for its first
four minutes with the own checks of the ``--record`` run, and ended with exit
status 0. It takes longer than release 1.1 did, because it builds release
1.1 first and then the lock ECO, and runs three more own checks.

The verdicts, and the checks that took longest::

   PASS  frozen       10 of 10 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  lvs          11 of 11 items passed, 514 s
   PASS  drc          3 of 3 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  gatesim      20 of 20 items passed, 681 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 344 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       10 of 10 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  drc          3 of 3 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 338 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu_145: 32 passed; not applicable: rebuilt, levels

Both reports mark the run as a release, with no check left unrun, and the
record check found every figure equal to the ``--record`` runs of commit
e389f22 in ``runs/signoff.csv``. ``signoff/pending`` is empty, and
``[frozen]`` held each revision's base layers, pins, pin order, outline,
clock tree and ports to its release 1.1 DEF, with TopMetal1, TopMetal2 and
their vias unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
   * - Setup slack, func, slow (ns)
     - +0.929
     - +0.683
   * - Hold slack, fast (ns)
     - +0.071
     - +0.071
   * - Setup slack, shift, slow (ns)
     - +3.910
     - +3.910
   * - ``clk`` skew and mean insertion delay, slow (ns)
     - 0.308, 2.044
     - the same tree
   * - Power on the workload (mW)
     - 16.02
     - 16.32
   * - Static IR drop (%)
     - 0.096
     - 0.099
   * - Placed cells, fill and decap aside
     - 24,223: 23,467 logic, 756 in spare pools, 43 of them taken by the lock
     - the same
   * - Cells added, removed, resized, moved against release 1.1
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted against release 1.1
     - 121
     - 121
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.2%
     - 99.7%, 98.6%

Not run in this release: the kit's extra DRC rules, which the release bars
leave out at this size. The ``--record`` runs of e389f22 ran them on the same
layouts and passed. No dynamic drop or power of the new nets was simulated
beyond sign-off's workload.

Release 1.1
===========

Release 1.1 is commit c2a58f4 and adds the spare pools and the decap cells
(run record "Spare cells"). ``make release`` ran on a fresh clone of that
commit with an empty build folder, as for release 1.0: synthesis, the base
layout, the ECO round and both revisions' views, the whole sign-off of both
revisions under the release bars, then the project's own checks, the spare
check on both revisions included. It took 1,222 s (20 minutes) on 15 cores,
shared for its first five minutes with a CI run, and ended with exit status
0.

The verdicts, and the checks that took longest::

   PASS  gatesim      18 of 18 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 437 s
   PASS  lvs          11 of 11 items passed, 473 s
   PASS  drc          3 of 3 items passed, 538 s
   PASS  faults       3 of 3 items passed, 117 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  frozen       10 of 10 items passed, 125 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release, with no check left unrun, and the
record check found every figure equal to the ``--record`` runs of commit
b04a814 in ``runs/signoff.csv``. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
   * - Setup slack, func, slow (ns)
     - +0.929
     - +0.683
   * - Hold slack, fast (ns)
     - +0.071
     - +0.071
   * - Setup slack, shift, slow (ns)
     - +3.910
     - +3.910
   * - ``clk`` skew and mean insertion delay, slow (ns)
     - 0.303 (0.272 without the spare flops), 2.040
     - the same tree
   * - Power on the workload (mW)
     - 16.0
     - 16.3
   * - Static IR drop (%)
     - 0.096
     - 0.099
   * - Placed cells, fill and decap aside
     - 24,223: 23,467 logic, 756 in spare pools
     - the same
   * - ECO cells added, resized, moved
     - not applicable
     - 0, 0, 0 (limit 939)
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.2%
     - 99.7%, 98.6%

Own checks on the same build::

   FLOORPLAN CHECK PASSED          (floorplan and placed database)
   8 passed, 0 failed              (scan shift, base and 145 MHz netlists)
   FAIL chain 7 (axi_clk, 159 flops): 38 wrong bits   (broken copy)
   RESET X PASS                    (RTL and both routed netlists)
   RESET X FAIL: 1204 checks saw an unknown control output   (broken copy)
   FROZEN CHECK PASSED             (145 MHz database against the base)
   FROZEN CHECK FAILED             (moved SRAM, moved spare cell, cut Metal5 stripe)
   MODEL CHECK PASSED: 1116 of 1136 port results agree, 12 unread, 8 beyond the model's reach (LIMIT)
   MODEL CHECK FAILED: 1 of 284 port results disagree, 2 beyond the model's reach    (view without an arc)
   MODEL CHECK FAILED: 35 of 284 port results disagree, 2 beyond the model's reach   (changed input delay)
   SPARE CHECK PASSED              (base and 145 MHz databases, reach 183.57 um of 230)
   SPARE CHECK FAILED              (pool spare_pool00 removed, and one spare input cut, on each revision)

``make tree-reports`` then reported both revisions' trees, with the figures
in the specification, sections "Clock tree" and "Reset and test-control
trees".

A CI run (``.ci/run``) on another fresh clone of commit c2a58f4, with an
empty ``HOME``, passed in 4 minutes 26 seconds.

Not run here: ``make model``, which stays outside sign-off, and the kit's
density rules, since the block carries no metal or Active fill. Under the
release bars sign-off leaves out the kit's extra DRC rules for a block of
over 10,000 cells; the ``--record`` runs of commit b04a814 ran them (DRC
took 1,511 s there) and found nothing. No dynamic IR drop was simulated for
the decap cells.

Release 1.0
===========

Release 1.0 is commit daa481a. ``make release`` ran on a fresh clone of that
commit with an empty build folder: synthesis, the base layout, the ECO round
and both revisions' views, the whole sign-off of both revisions under the
release bars (``signoff run ... --release``, with which nothing may stay
open), then the project's own checks. It took 1,131 s (19 minutes) on 15
cores, shared for the first five minutes with a CI run, and ended with exit
status 0.

The same run had passed on commit 719a13c (1,294 s), which was first
declared the release. The commits between the two only share code that the
own checks, the tree reports, the final stage and the ECO round had repeated,
and the rebuilt DEF of the base is the same file in both runs. Every figure
below is the same in both.

The verdicts, and the checks that took longest::

   PASS  gatesim      18 of 18 items passed, 262 s
   PASS  lvs          11 of 11 items passed, 365 s
   PASS  mutants      2 of 2 items passed, 377 s
   PASS  drc          3 of 3 items passed, 413 s
   PASS  faults       3 of 3 items passed, 137 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  frozen       10 of 10 items passed, 117 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release, with no check left unrun. The faults
that sign-off plants are judged on the base only. ``signoff/pending`` is
empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
   * - Setup slack, func, slow (ns)
     - +0.834
     - +0.588
   * - Hold slack, fast (ns)
     - +0.087
     - +0.087
   * - Setup slack, shift, slow (ns)
     - +3.879
     - +3.879
   * - ``clk`` skew and mean insertion delay, slow (ns)
     - 0.261, 2.141
     - the same tree
   * - Power on the workload (mW)
     - 15.2
     - 15.4
   * - Static IR drop (%)
     - 0.064
     - 0.064
   * - Placed cells, fill aside
     - 23,056
     - 23,056
   * - ECO cells added, resized, moved
     - not applicable
     - 0, 0, 0 (limit 922)
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.2%
     - 99.7%, 98.6%

Own checks on the same build::

   FLOORPLAN CHECK PASSED          (floorplan and placed database)
   8 passed, 0 failed              (scan shift, base and 145 MHz netlists)
   FAIL chain 7 (axi_clk, 159 flops): 38 wrong bits   (broken copy)
   RESET X PASS                    (RTL and both routed netlists)
   RESET X FAIL: 1204 checks saw an unknown control output   (broken copy)
   FROZEN CHECK PASSED             (145 MHz database against the base)
   FROZEN CHECK FAILED             (moved SRAM, and cut Metal5 stripe)
   MODEL CHECK PASSED: 1116 of 1136 port results agree, 12 unread, 8 beyond the model's reach (LIMIT)
   MODEL CHECK FAILED: 1 of 284 port results disagree, 2 beyond the model's reach    (view without an arc)
   MODEL CHECK FAILED: 35 of 284 port results disagree, 2 beyond the model's reach   (changed input delay)

``make tree-reports`` then reported both revisions' trees, with the figures
of the run records "Reset and test-control trees" and "Clock tree skew".
The sign-off figures equal those of the ``--record`` runs of commit f7ea85e,
since the layout repeats exactly at a fixed thread count and only the bench,
documents, checks and shared script code changed in between.

A CI run (``.ci/run``) on another fresh clone of commit daa481a, with an
empty ``HOME``, passed in 4 minutes 46 seconds (5 minutes 23 seconds on
719a13c).

Not run here: ``make model``, which stays outside sign-off, and the kit's
density rules, since the block carries no fill. At a release of over 10,000
cells sign-off leaves out the kit's extra DRC rules; the ``--record`` runs of
commit f7ea85e ran them and found nothing.
