Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit c185f5b with an empty build
folder: synthesis, the base layout, the ECO round and the 145 MHz views, the
whole sign-off of both revisions, then the own checks with the scan and
reset simulations on each revision's routed netlist. It took 47 minutes on
15 cores, most of it in the two DRC runs (1,254 s and 1,358 s), and ended
with exit status 0.

The verdicts, and the checks that took longest::

   PASS  drc          3 of 3 items passed, 1358 s
   PASS  lvs          11 of 11 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 304 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmu: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  frozen       10 of 10 items passed, 130 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mmu_145: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 145 MHz revision
   * - Setup slack, func, slow (ns)
     - +0.793
     - +0.547
   * - Hold slack, fast (ns)
     - +0.047
     - +0.047
   * - Setup slack, shift, slow (ns)
     - +2.595
     - +2.595
   * - Power on the workload (mW)
     - 15.1
     - 15.9
   * - Static IR drop (%)
     - 0.073
     - 0.076
   * - Placed cells, fill aside
     - 23,835
     - 23,835
   * - ECO cells added, resized, moved
     - not applicable
     - 0, 0, 0 (limit 953)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - the same bench

Own checks on the same build::

   FLOORPLAN CHECK PASSED          (floorplan and placed database)
   6                               (failures found in the broken copy)
   8 passed, 0 failed              (scan shift, base and 145 MHz netlists)
   FAIL chain 7 (axi_clk, 159 flops): 38 wrong bits   (broken copy)
   RESET X PASS                    (RTL and both routed netlists)
   RESET X FAIL: 1204 checks saw an unknown control output   (broken copy)

Every figure equals that of the recorded runs of commit d453120, since the
flow repeats exactly at a fixed thread count and no input of the layout
changed in between. Not run here: ``make model``, which stays outside
sign-off, and the kit's density rules, since the block carries no fill.
