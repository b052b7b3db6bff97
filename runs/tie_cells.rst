Tie cells without buffers
=========================

Synthesis gives the 2,849 constant pins (``RESET_B`` of the flops without a
reset, SRAM controls and a few data inputs) ten tie cells. The timed global
placement's own repair then merged them into two and buffered their nets,
and electrical repair split them again into 1,254 tie cells but left buffer
and inverter chains behind many of them. Counted on the routed database of
commit 5151778, 323 buffers and inverters drove nothing but constants, some
of them eight deep.

Counted after each step of the placement script (a scratch copy with a
report after each command)::

   start                    ties   10, buffers behind    0
   after timed placement    ties    2, buffers behind  605
   after electrical repair  ties 1254, buffers behind  326
   after setup repair       ties 1254, buffers behind  323

A clean-checkout ``make signoff`` of commit 5151778 was running when this
was found. It was stopped during the base's DRC, with 27 checks of the base
passed and drc, goals, faults and record not finished, so it decided
nothing and has no row of its own.

Since commit c3c4f49 each constant pin gets its own tie cell before the timed
placement, and the tie nets are kept from its repair. Electrical repair then
merges near tie cells again, to 1,507, and no buffer or inverter sits behind
any of them at any later stage.

The layout moved with it. By cell type, buffers rose by 387, inverters fell
by 223, hold delay cells rose by 48 and tie-high cells by 251, so repair now
spends more buffers on real nets, and the worst setup path changed.

.. list-table::
   :header-rows: 1

   * - Figure, 140 MHz base
     - Commit 5151778
     - Commit c3c4f49
   * - Tie cells, buffers behind them
     - 1,254, 323
     - 1,507, 0
   * - Instances, fill aside (ECO count)
     - 23,780
     - 24,255
   * - Cell area (um²)
     - 418,163
     - 424,325
   * - Setup slack, func, slow (ns)
     - +0.880
     - +0.700
   * - Hold slack, fast (ns)
     - +0.081
     - +0.058
   * - Recovery slack, slow (ns)
     - +1.856
     - +1.664
   * - Cells in series on the synchronized ``rst_n``
     - 7 to 21
     - 8 to 34

The figures of commit c3c4f49 come from its ``--record`` sign-off runs,
which gave SIGNOFF PASS at both revisions. They ran side by side in two
clean checkouts, each of which built both revisions, and
``runs/signoff.csv`` takes each revision's rows from its own run. The
145 MHz revision found nothing to mend, touched none of the 24,255
instances (limit 970) and gave +0.454 ns of setup slack at 6.896 ns. The
figures of commit 5151778's layout are those of the run record "Single ROOT
packet, and the later review cases". ``make signoff`` then ran on a clean checkout of commit 1e3c2d2, which holds
these records, in 48 minutes on 15 cores. It rebuilt both revisions and
repeated every figure above, record check included, and the own checks
passed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmu: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmu_145: 31 passed; not applicable: rebuilt, levels, faults
   FLOORPLAN CHECK PASSED          (floorplan and placed database)
   8 passed, 0 failed              (scan shift, base and 145 MHz netlists)
   RESET X PASS                    (RTL and both routed netlists)

The reset chains grew deeper, since repair buffers
the synchronized ``rst_n`` along the 2.6 mm die with small cells, and a
built reset tree would be shorter. Recovery is still met with 1.66 ns to
spare at the slow corner.
