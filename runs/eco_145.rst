145 MHz timing ECO
==================

The 145 MHz revision is the routed 140 MHz database raised to 6.896 ns by
timing ECO rounds. We ran ``make eco`` on a complete base layout built by
``make synth`` and ``make layout`` from the RTL, constraints and layout
scripts of commit 6a0f041. That layout holds 24,108 instances, fill aside
(24,098 standard cells and the ten SRAMs), so a round may touch at most 964
of them.

A round (``flow/eco.tcl``) times the functional constraints at 6.896 ns with
propagated clocks and the test controls left free, so that the shift paths
into the scan data pins are timed for hold as well. It extracts the routed
wires with the kit's nominal rules and scales the capacitance by 1.12 for the
slow corner and 0.88 for the fast one, as sign-off does. Repairs are limited
to sizes and buffers, with clock nets, their drivers, registers and SRAMs held.

Violations before the ECO
-------------------------

Nothing violated. Round 1 read a worst setup slack of +0.295 ns at the slow
corner and a worst hold slack of +0.053 ns at the fast corner, with no slew,
capacitance or fanout limit broken. From ``build/mmu_145/round1/reports/start.rpt``::

   start at 6.896 ns
     slow  setup WNS   0.295 ns, hold WNS   0.203 ns
     fast  setup WNS   3.047 ns, hold WNS   0.053 ns
     setup TNS 0.000 ns, 0 setup ends and 0 hold ends failing
     limits broken: 0 slew, 0 capacitance, 0 fanout

Sign-off of the unchanged base layout at 6.896 ns (``--only timing``, out
folder ``build/eco-signoff-base``) agreed: setup +0.328 ns, hold +0.056 ns,
every timing check passing. The round reads setup 33 ps worse than sign-off
and hold 3 ps worse, so it errs on the safe side. The worst setup path runs
from ``respond.miss_request[12]`` through the walk slot's descriptor logic to
``walker.walk_slot[0].slot_register[88]``.

The margin comes from the base flow. Synthesis already aimed at 6.896 ns, and
placement and the clock tree repaired setup with a margin of 0.25 ns, the
difference between the two periods, so that the 145 MHz revision would need
few changes. Hold does not depend on the period, and the base's hold repair
left 56 ps at the fast corner.

Rounds
------

Round 1 found nothing to repair and changed nothing, so no further round was
run (``ECO_ROUNDS = 1``). Its record is ``build/mmu_145/round1/touched.txt``.

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Resized
     - Moved
     - Touched
     - Limit (4%)
     - Equivalence with the base netlist
   * - 1
     - 0
     - 0
     - 0
     - 0 of 24,108
     - 964
     - equivalent, registers paired by name

The round's DEF and netlist equal the base's byte for byte. So do the hand-off
views that ``make views-145`` writes from it (DEF, netlist, LEF, SPEF), apart
from the GDS header's date. The Liberty views at the three corners also equal
the base's, because the models hold only arcs and checks, which do not depend
on the clock period. The written SDC differs: its period is 6.896 ns and its
core port delays are 40% and 45% of that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1 start
     - Sign-off, base at 6.896 ns
     - Sign-off, 145 MHz revision
   * - Setup WNS, func, slow (ns)
     - +0.295
     - +0.328
     - +0.328
   * - Setup WNS, func, typical (ns)
     - not timed
     - +2.751
     - +2.751
   * - Hold WNS, func, fast (ns)
     - +0.053
     - +0.056
     - +0.056
   * - Setup WNS, shift, slow (ns)
     - not timed
     - +1.366
     - +1.366
   * - Hold WNS, shift, fast (ns)
     - not timed
     - +0.056
     - +0.056
   * - Failing ends, setup and hold
     - 0
     - 0
     - 0
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - not judged
     - 0, 0, 0, 0

The two sign-off columns are runs of ``signoff run signoff/mmu_145.toml``
with the base layout and the ECO's views as inputs, out folders
``build/eco-signoff-base`` (``--only timing``) and ``build/eco-signoff``
(``--only logic,timing,layout``, 21 checks passed in 3 minutes, frozen
included). Run times: round 1 took 4 s, its equivalence proof under a
second, the views 20 s.

Frozen start
------------

The first sign-off of the revision took the base's filled DEF as
``frozen.start`` and stopped with ``error run: frozen.start is the final
layout itself``, since a round that changes nothing writes that DEF again
byte for byte. The start is now the routed base before fill
(``8_antenna.def``). Fill is no frozen item, so the comparison is the same
one. The frozen items are the ports, the logic, the clock tree, the pins,
their order, the outline and the TopMetal1 and TopMetal2 supply layers with
their vias. Placement is left out, because a round may move cells. That
leaves the SRAMs' places, which the round script holds locked, and the
Metal1 rails and the Metal5 SRAM stripes, which share their layers with
signal wires, unjudged by sign-off.

Repair path
-----------

Since round 1 had nothing to do, its repair branch was run once more, on the
same start at 6.5 ns, to see it work. One end failed by 0.101 ns. The script
resized one inverter and, with the hold margin raised to 0.06 ns in a scratch
copy, added 22 hold buffers, routed the 45 touched nets again and ended at
+0.014 ns setup and +0.100 ns hold, with no failing end. Its netlist was
equivalent to the base's, and sign-off's frozen check passed it with 22 cells
added, 1 resized and none moved, the same counts as the round's record. That
run is not part of the revision.

Whole sign-off
--------------

A whole run of ``signoff run signoff/mmu_145.toml`` on the same inputs (out
folder ``build/eco-signoff-full``, 21 minutes, most of them in DRC) passed 30
checks, DRC and LVS among them, and all six goals, with
``eco_cells_touched = 0``. It ended in SIGNOFF FAIL on one check::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mmu_145: run once with --record, and commit it

That table holds no row yet for either revision, and a row has to come from a
whole run with ``--record``, so the revision is not yet signed off. The bench,
coverage and mutant checks of that run read the testbench as it stood in the
checkout, which held edits not yet committed.

Not checked
-----------

The hold figures at the typical corner and in shift come from sign-off alone,
because a round times only the slow and fast corners of the functional
constraints. Density was not checked by DRC, and the SRAMs are black boxes to
DRC and LVS.

Recorded run
------------

After the pins were put in their written order, the base was rebuilt and
``make eco views-145`` ran again on it (commit d453120). Round 1 again found
nothing to repair and touched no cell. ``signoff run signoff/mmu_145.toml
--record --out build/signoff/mmu_145`` then ended::

   SIGNOFF PASS mmu_145: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Recorded run
   * - Setup WNS, func, slow (ns)
     - +0.328
     - +0.547
   * - Hold WNS, func, fast (ns)
     - +0.056
     - +0.047
   * - Setup WNS, shift, slow (ns)
     - +1.366
     - +2.595
   * - Power at 145 MHz (mW)
     - not recorded
     - 15.9
   * - ECO cells touched
     - 0
     - 0

The record row for ``mmu_145`` in ``runs/signoff.csv`` comes from this run.
The rebuilt base holds 23,845 instances, fill aside, so a round may touch at
most 953 of them (``build/mmu_145/round1/touched.txt``), and the goal on
touched cells in ``signoff/mmu_145.toml`` was tightened from 964 to that.

On the base with the planned trees
----------------------------------

The reset, scan-enable and clock tree changes of commits 3fc335c and f7ea85e
rebuilt the base, so the revision was made again from it with the same ECO
script (``make views-145`` on a clean clone of commit f7ea85e). The new base
holds 23,066 instances, fill aside, so a round may touch at most 922, and
the goal in ``signoff/mmu_145.toml`` was tightened to that. From
``build/mmu_145/round1/reports/start.rpt``::

   start at 6.896 ns
     slow  setup WNS   0.510 ns, hold WNS   0.239 ns
     fast  setup WNS   3.074 ns, hold WNS   0.084 ns
     setup TNS 0.000 ns, 0 setup ends and 0 hold ends failing
     limits broken: 0 slew, 0 capacitance, 0 fanout

The round's worst setup path is now a recovery check, from the core reset's
synchronizer through its tree and the link reset's selector to a pointer
synchronizer of the request FIFO. Round 1 again touched no instance, and the
``--record`` sign-off of the revision passed with setup +0.588 ns and hold
+0.087 ns. The run record "Frozen items of the 145 MHz revision" holds the
comparison of macros, rails and stripes with the base.
