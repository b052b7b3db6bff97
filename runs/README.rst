Runs
====

Each run that decided something, with its record. Slacks are at the slow
corner for setup and the fast corner for hold, from sign-off where the stage
reached it and from the flow's own timing otherwise. Overflow is that of
global routing. DRC counts the kit's deck markers in the GDS. ``runs/signoff.csv``
holds the figures of the last recorded sign-off of each revision, written by
the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis, 16 regions, aim 6.896 ns
     - cb97f23
     - synthesis
     - -0.011 at 6.896 ns, ideal clocks
     - not recorded
     - not run
     - not run
     - not run
     - 247,089 um² cells
     - synthesis
   * - Region count trial, 24 regions
     - 7afa347
     - placement
     - +0.644 at 7.142 ns, flow
     - 0
     - +0.028, flow
     - not run
     - not run
     - 926,728 um² cells and macros
     - region_count
   * - First whole sign-off of the base
     - e889d83
     - sign-off, FAIL on structure, crossings, mutants, record
     - +0.574
     - 0
     - +0.056
     - 0
     - 0
     - 423,664 um² cells
     - base_140
   * - ECO round 1 at 6.896 ns, on the run above
     - 6a0f041
     - sign-off, FAIL on record only
     - +0.328
     - 0
     - +0.056
     - 0
     - 0
     - unchanged, 0 cells touched
     - eco_145
   * - Base with the written pin order, sign-off recorded
     - d453120
     - sign-off, PASS
     - +0.793
     - 0
     - +0.047
     - 0
     - 0
     - 418,192 um² cells
     - base_140
   * - 145 MHz revision of the run above, sign-off recorded
     - d453120
     - sign-off, PASS
     - +0.547
     - 0
     - +0.047
     - 0
     - 0
     - unchanged, 0 cells touched
     - eco_145
   * - ``make signoff`` from a clean checkout, both revisions
     - c185f5b
     - sign-off, PASS at both
     - +0.793 and +0.547
     - 0
     - +0.047
     - 0
     - 0
     - 418,192 um² cells
     - release
   * - ``make signoff`` from a clean checkout, after the single ``ROOT``
       packet
     - 34347af
     - sign-off of the base, FAIL on record only (power)
     - +0.880
     - 0
     - +0.081
     - 0
     - 0
     - 418,163 um² cells
     - root_packet
   * - Base on that build, sign-off recorded
     - c31fece
     - sign-off, PASS
     - +0.880
     - 0
     - +0.081
     - 0
     - 0
     - 418,163 um² cells
     - root_packet
   * - 145 MHz revision of the run above, sign-off recorded
     - c31fece
     - sign-off, PASS
     - +0.634
     - 0
     - +0.081
     - 0
     - 0
     - unchanged, 0 cells touched
     - root_packet
   * - Tie cells split before the timed placement, base, sign-off recorded
     - c3c4f49
     - sign-off, PASS
     - +0.700
     - 0
     - +0.058
     - 0
     - 0
     - 424,325 um² cells
     - tie_cells
   * - 145 MHz revision of the run above, sign-off recorded
     - c3c4f49
     - sign-off, PASS
     - +0.454
     - 0
     - +0.058
     - 0
     - 0
     - unchanged, 0 cells touched
     - tie_cells
   * - ``make signoff`` from a clean checkout, both revisions
     - 1e3c2d2
     - sign-off, PASS at both
     - +0.700 and +0.454
     - 0
     - +0.058
     - 0
     - 0
     - 424,325 um² cells
     - tie_cells
   * - Reset and scan trees, ``make signoff`` from a clean checkout, run A
     - 3fc335c
     - sign-off of the base, FAIL on record only (setup, wire length)
     - +0.856
     - 0
     - +0.087
     - 0
     - 0
     - 422,810 um² cells
     - control_trees, clock_tree
   * - SRAM clock pins up one level, scratch copies of the clock tree script
     - on 3fc335c
     - routed, timing checks of sign-off only
     - +0.794 to +0.865
     - 0
     - +0.075 to +0.087
     - 0
     - not run
     - not recorded
     - clock_tree
   * - Final trees, base, sign-off recorded
     - f7ea85e
     - sign-off, PASS
     - +0.834
     - 0
     - +0.087
     - 0
     - 0
     - 421,647 um² cells
     - control_trees, clock_tree, fixed_outline
   * - 145 MHz revision of the run above, sign-off recorded
     - f7ea85e
     - sign-off, PASS
     - +0.588
     - 0
     - +0.087
     - 0
     - 0
     - unchanged, 0 cells touched
     - control_trees, frozen_check
   * - Timing model check on the views of the run above, both revisions
     - f7ea85e
     - own check, FAIL at 145 MHz slow (5 outputs 3 ps over 2%)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - timing_models
   * - The same check with the block's reconvergence credit taken off
     - 4196faa
     - own check, PASS (every timed port within 7 ps)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - timing_models
   * - Release bars on the builds of the recorded runs, both revisions
     - f7ea85e
     - sign-off with ``--release``, PASS at both
     - +0.834 and +0.588
     - 0
     - +0.087
     - 0
     - 0
     - 421,647 um² cells
     - release
   * - Testbench against the last four survivors
     - bc34994
     - function checks
     - not timed
     - not timed
     - not timed
     - not applicable
     - not applicable
     - not applicable
     - bench_mutants
   * - ``make release`` from a clean checkout, both revisions
     - 719a13c
     - sign-off under the release bars, PASS at both
     - +0.834 and +0.588
     - 0
     - +0.087
     - 0
     - 0
     - 421,647 um² cells
     - release
   * - Release 1.0, ``make release`` from a clean checkout, both revisions
     - daa481a
     - sign-off under the release bars, PASS at both
     - +0.834 and +0.588
     - 0
     - +0.087
     - 0
     - 0
     - 421,647 um² cells
     - release
   * - Spare pools, first builds with release 1.0's wire values (5 trials)
     - cc81a52 with the pool script before its commit
     - sign-off timing only
     - +0.480 to +0.862
     - 0
     - +0.072 to +0.087
     - not run
     - not run
     - not recorded
     - spare_cells
   * - Corner-scaled wire values, with and without pools (4 trials)
     - 2de3a42 with the pool script before its commit
     - sign-off timing only
     - +0.912 to +0.949
     - 0
     - +0.055 to +0.071
     - not run
     - not run
     - not recorded
     - spare_cells
   * - Decap cells over the routed release 1.0 base, and before routing
     - daa481a with trial scripts
     - sign-off DRC and LVS
     - +0.681, flow
     - 0
     - +0.079, flow
     - not run
     - 375 M1.b over routing, 0 before it
     - not recorded
     - spare_cells
   * - ``--record`` runs of both revisions with spare pools and decaps
     - b04a814
     - sign-off, PASS at both
     - +0.929 and +0.683
     - 0
     - +0.071
     - 0
     - 0
     - 436,472 um² cells
     - spare_cells
   * - The same flow without pools (``SPARES=0``), both revisions
     - b04a814
     - sign-off, PASS at both
     - +0.880 and +0.634
     - 0
     - +0.075
     - 0
     - 0
     - 423,563 um² cells
     - spare_cells
   * - Release 1.1, ``make release`` from a clean checkout, both revisions
     - c2a58f4
     - sign-off under the release bars, PASS at both
     - +0.929 and +0.683
     - 0
     - +0.071
     - 0
     - 0
     - 436,472 um² cells
     - release
   * - Three trials against the clock skew miss, after release 1.1
     - 7c7e79f and ecb348b, with trial scripts not kept
     - sign-off timing only
     - +0.863 to +0.920
     - 0
     - +0.059 to +0.079
     - not run
     - not run
     - not recorded
     - spare_cells (skew 0.309 to 0.962 ns, none kept)
   * - Testbench rounds against surviving mutants
     - e889d83 to c185f5b
     - function checks
     - not timed
     - not timed
     - not timed
     - not applicable
     - not applicable
     - not applicable
     - bench_mutants
   * - Lock ECO trials on the 140 MHz base, first plan: the router alone,
       new routes limited to Metal1 to Metal3, other nets held
     - working copy before 7c15a83
     - ECO stage, net and mask comparison with release 1.1
     - +0.912 in the stage's own timing, unchanged
     - 0
     - +0.056 in the stage's own timing, unchanged
     - not recorded
     - 0 router violations
     - unchanged
     - region_lock_eco
   * - Region lock ECO, first plan for regions 0 to 15, both revisions
     - 7c15a83
     - sign-off under the release bars, FAIL: ``equiv`` and ``rtl`` (regions 16
       to 23 unlocked) and the bench of release 1.1
     - +0.929 and +0.683
     - 0
     - +0.071
     - 0
     - 0
     - 436,472 um² cells
     - region_lock_eco
   * - Region lock ECO for 24 regions, before the bench had the rule
     - 9215f66
     - sign-off under the release bars, FAIL at the bench, its gate runs and
       what reads their workload; timing, frozen, equivalence, DRC and LVS
       PASS
     - +0.929 and +0.683
     - 0
     - +0.071
     - 0
     - 0
     - 436,472 um² cells
     - region_lock_eco
   * - Function checks of the region lock: the ``lock`` run and faults on
       the RTL, and each new case on a copy with the release 1.1 RTL
     - 03d6fa8 and 7aed13a
     - function checks, PASS at both revisions; every new case FAIL on
       release 1.1
     - not timed
     - not timed
     - not timed
     - not applicable
     - not applicable
     - not applicable
     - region_lock_eco
   * - Bench with the ``lock`` run on both final netlists
     - 7aed13a, layout of 9215f66
     - ``bench`` and ``gatesim`` only, PASS at both
     - not timed
     - not timed
     - not timed
     - not applicable
     - not applicable
     - not applicable
     - region_lock_eco
   * - Release 1.2 ``--record`` runs from a clean checkout, both revisions
     - e389f22
     - sign-off with the extra DRC rules, PASS at both, and every own check
     - +0.929 and +0.683
     - 0
     - +0.071
     - 0
     - 0
     - 436,472 um² cells
     - region_lock_eco
   * - Release 1.2, ``make release`` from a clean checkout, both revisions
     - fc692b1
     - sign-off under the release bars, PASS at both
     - +0.929 and +0.683
     - 0
     - +0.071
     - 0
     - 0
     - 436,472 um² cells
     - release
   * - Release 1.2 rebuilt from its commit, for the study and the frozen
       check, both revisions
     - fc692b1
     - sign-off, PASS at both, record within 2% of release 1.2's
     - +0.929 and +0.683
     - 0
     - +0.071
     - 0
     - 0
     - 436,472 um² cells
     - power_recovery
   * - First base of release 2.0: RTL gates and spare flops off the tree
     - f237ac1
     - sign-off's power, clocks and slack; a later whole sign-off failed
       ``[frozen]`` on 288 moved pins
     - +0.872 and +0.626
     - 0
     - +0.061
     - 0
     - not run
     - not recorded
     - power_recovery
   * - Measures one at a time: RTL gates only, spares only (scratch)
     - 6839c5f with parts of 207043a
     - sign-off's power: 13.65 and 15.50 mW
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - power_recovery
   * - Skew trials, pins of release 1.2 (scratch)
     - between 6839c5f and e709e75
     - sign-off's power, clocks and slack: skew 0.338, 0.310 and 0.215 ns
     - +0.814 to +0.908
     - 0
     - +0.067 to +0.076
     - 0
     - not run
     - not recorded
     - power_recovery
   * - Release 2.0 ``--record`` runs, both revisions
     - eae743f
     - sign-off with the extra DRC rules, PASS at both, and every own check;
       13.49 and 13.70 mW, skew 0.258 ns
     - +0.788 and +0.542
     - 0
     - +0.075
     - 0
     - 0
     - 438,760 um² cells
     - power_recovery
   * - Release 2.0, ``make release`` from a clean checkout, both revisions
     - 122b748
     - sign-off under the release bars, PASS at both, and every own check
     - +0.788 and +0.542
     - 0
     - +0.075
     - 0
     - 0
     - 438,760 um² cells
     - release
   * - 160 MHz study: the release 2.0 base timed at 6.25 ns
     - e0eab8f
     - sign-off's timing only, FAIL on slack as expected
     - -0.104
     - -0.721
     - +0.075
     - 0
     - not run
     - unchanged
     - eco_160
   * - 160 MHz rounds 1 and 2, first whole sign-off
     - e0eab8f, before the ``[frozen]`` list
     - sign-off, FAIL on ``frozen`` (the clock tree's 32 changes, not yet
       listed) and record
     - +0.048
     - 0
     - +0.075
     - 0
     - 0
     - 439,255 um² cells
     - eco_160
   * - Release 2.1 ``--record`` runs, three revisions
     - 870d6d9
     - sign-off with the extra DRC rules, PASS at all three, and every own
       check; 13.49, 13.70 and 14.69 mW
     - +0.788, +0.542 and +0.048
     - 0
     - +0.075
     - 0
     - 0
     - 438,760 and 439,255 um² cells
     - eco_160
   * - Release 2.1, ``make release`` from a clean checkout, three revisions
     - c1553a5
     - sign-off under the release bars, PASS at all three, and every own
       check
     - +0.788, +0.542 and +0.048
     - 0
     - +0.075
     - 0
     - 0
     - 438,760 and 439,255 um² cells
     - release
   * - Release 2.1 flow after the release commit, ``make release`` from a
       clean checkout, three revisions
     - 4bb5091
     - sign-off under the release bars, PASS at all three, and every own
       check; DEF and GDS equal to the release 2.1 fingerprints
     - +0.788, +0.542 and +0.048
     - 0
     - +0.075
     - 0
     - 0
     - 438,760 and 439,255 um² cells
     - release
   * - Release 2.1 flow with the shared ECO lookups, ``make release`` from
       a clean checkout, three revisions
     - ccc2be2
     - sign-off under the release bars, PASS at all three, and every own
       check; DEF and GDS equal to the release 2.1 fingerprints
     - +0.788, +0.542 and +0.048
     - 0
     - +0.075
     - 0
     - 0
     - 438,760 and 439,255 um² cells
     - release
   * - 2:1 floorplan study, two way columns
     - 98919de
     - global route
     - +0.790, flow
     - 0
     - not run
     - 127
     - not run
     - region box 666 x 461 um
     - 2:1 floorplan
   * - 2:1 floorplan study, three SRAM rows
     - 98919de
     - global route
     - +0.718, flow
     - 0
     - not run
     - 1,857
     - not run
     - region box 1,646 x 187 um
     - 2:1 floorplan
   * - 2:1 derivative, first full layout
     - not committed, before 72095e2
     - sign-off, stopped after the electrical check
     - +0.670, flow
     - 0
     - +0.076, flow
     - 0
     - not run
     - not recorded
     - 2:1 layout
   * - 2:1 derivative with the SRAM lead trim
     - 72095e2
     - sign-off, FAIL on electrical (port buffer) and record
     - +0.839
     - 0
     - +0.098
     - 0
     - 0
     - 437,130 um² cells
     - 2:1 layout
   * - 2:1 derivative with the 8 x 5 spare grid and SRAM clock buffers
     - b835674
     - sign-off, stopped after the electrical check (slew on 3 pins)
     - +0.325, flow
     - 0
     - +0.049, flow
     - 0
     - not run
     - not recorded
     - 2:1 layout
   * - 2:1 derivative with its ECO round, ``--record``
     - the commit of run record "2:1 layout"
     - sign-off, PASS
     - +0.384
     - 0
     - +0.042
     - 0
     - 0
     - 438,927 um² cells
     - 2:1 layout
   * - Release 3.0, ``make release`` from a clean checkout, four
       configurations
     - 510ca36
     - sign-off under the release bars, PASS at all four, and every own
       check; the three revisions' DEF and GDS equal to the release 2.1
       fingerprints
     - +0.788, +0.542, +0.048 and +0.384
     - 0
     - +0.075, and +0.042 on the derivative
     - 0
     - 0
     - 438,760 (base and 145 MHz), 439,255 (160 MHz) and 438,927 um² (2:1) cells
     - release
   * - Release 3.0 flow after the release commit, ``make release`` from a
       clean checkout, four configurations
     - a0ac881
     - sign-off under the release bars, PASS at all four, and every own
       check; DEF and GDS equal to the release 3.0 fingerprints
     - +0.788, +0.542, +0.048 and +0.384
     - 0
     - +0.075, and +0.042 on the derivative
     - 0
     - 0
     - 438,760 (base and 145 MHz), 439,255 (160 MHz) and 438,927 um² (2:1) cells
     - release
   * - x64 floorplan study, ways parted by the port gaps (chosen)
     - 25e59ee
     - global route
     - +0.935, study (+0.729 in the flow's report)
     - 0
     - not run
     - 0
     - not run
     - region box 849.6 x 325.7 um
     - x64 floorplan
   * - x64 floorplan study, walk caches beside the port gaps
     - 25e59ee
     - global route
     - +0.647, study (+0.752 in the flow's report)
     - 0
     - not run
     - 0
     - not run
     - region box 849.6 x 325.7 um
     - x64 floorplan
   * - x64 floorplan study on the frozen netlist, ways parted by the port gaps (chosen)
     - 7ae655a
     - global route
     - +0.678, study
     - 0
     - not run
     - 1, study route
     - not run
     - region box 855.3 x 325.7 um
     - x64 floorplan
   * - x64 floorplan study on the frozen netlist, walk caches beside the port gaps
     - 7ae655a
     - global route
     - +0.591, study
     - 0
     - not run
     - 7, study route
     - not run
     - region box 855.3 x 325.7 um
     - x64 floorplan
   * - x64 first full layout, tree buffers 400 um apart
     - 9680bdc
     - sign-off: FAIL on power (15.48 mW), skew 0.305 ns in the tree reports
     - +0.991
     - 0
     - +0.082
     - not read
     - 0
     - 435,080 um² cells
     - x64 layout
   * - x64 tree trials: Metal1 priced, buffers 400 to 700 um apart, two netlists
     - 8685075 and 85e2d05, trial settings
     - sign-off's parasitics, slack and tree checks
     - +0.622 to +0.985
     - 0
     - +0.053 to +0.090
     - not read
     - not run
     - not recorded
     - x64 layout
   * - x64 final settings
     - 7ae655a
     - sign-off: 29 checks passed, ``faults`` broken by a concurrent run
     - +0.622
     - 0
     - +0.081
     - 0 on the picture's route
     - 0
     - 440,120 um² cells
     - x64 layout
   * - x64 final settings, recorded
     - 7ae655a
     - sign-off with ``--record``: PASS, 30 checks, the derivative's rows of
       ``runs/signoff.csv``
     - +0.622
     - 0
     - +0.081
     - 0 on the picture's route
     - 0
     - 440,121 um² cells
     - x64 layout
   * - Release 4.0, ``make release`` from a clean checkout, five
       configurations, first attempt
     - d8e34de
     - cut off by a machine stop after the first three sign-offs had passed;
       not resumed, and replaced by the run below
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release
   * - Release 4.0, ``make release`` from a clean checkout, five
       configurations
     - d8e34de
     - sign-off under the release bars, PASS at all five, and every own
       check; the four earlier configurations' DEF and GDS equal to the
       release 3.0 fingerprints
     - +0.788, +0.542, +0.048, +0.384 and +0.622
     - 0
     - +0.075, +0.042 on the 2:1 and +0.081 on the wide-memory derivative
     - wide-memory: 3 edges one track over at the first route, no marker
       after repair; the others not read
     - 0
     - 438,760 (base and 145 MHz), 439,255 (160 MHz), 438,927 (2:1) and
       440,121 um² (wide-memory) cells
     - release
   * - Bench with pointers that carry D, A or U, on the release 4.0 walker
     - 9625a3c with the testbench of 0cc8d16
     - sign-off's design and bench checks: FAIL, ``translate`` seed 2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - walker_pointer
   * - Release 5.0 layouts, recorded sign-offs
     - RTL of b50f53e, flow of 61a2312
     - sign-off with ``--record``: PASS at the base, 145 and 160 MHz and the
       wide-memory derivative at 700 um; the 2:1 derivative FAIL only on a
       stale pending row
     - +0.879, +0.633, +0.066, +0.589 and +0.910
     - 0
     - +0.088 on the base and revisions, +0.059 and +0.054
     - 0 on the pictures' routes
     - 0
     - 435,855 (base and 145 MHz), 435,928 (160 MHz), 441,108 (2:1) and
       436,338 um² (wide-memory) cells
     - walker_pointer
   * - 160 MHz round 2 on the new base: ``sg13g2_buf_4``, ``_1`` and ``_2``
       capture delays, then ``sg13g2_buf_1`` with 20 ps past the latest
     - 61a2312 and trial settings
     - ECO round: the first three stopped, the last closed
     - -0.017 (round 1) to +0.065, the round's own timing
     - 0 after the last
     - +0.086
     - not read
     - not run
     - 1 cell added
     - walker_pointer
   * - Own checks on the release 5.0 layouts, fresh clone
     - 0ae8dff
     - every own check passed but the wide-memory tree reports (skew
       0.384 ns)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - walker_pointer
   * - Wide-memory tree buffers 400 um apart, trial
     - 0ae8dff, trial settings
     - sign-off's parasitics, slack, power, IR, size, placement and routing
       checks, and tree reports: PASS, skew 0.252 ns
     - +0.913
     - 0
     - +0.053
     - 0 on the picture's route
     - not run
     - 435,680 um² cells
     - walker_pointer
   * - Wide-memory tree buffers 400 um apart, recorded
     - 64f2dfd
     - sign-off with ``--record``: PASS, 30 checks, the derivative's rows of
       ``runs/signoff.csv``
     - +0.913
     - 0
     - +0.053
     - 0 on the picture's route
     - 0
     - 435,679 um² cells
     - walker_pointer
   * - Release 5.0 from a clean checkout: ``make release`` stopped after
       three sign-offs, then the derivatives' sign-offs under the release
       bars in the same build
     - d7cfb4c
     - sign-off under the release bars, PASS at all five; the ten DEF and GDS
       views equal to the release 5.0 fingerprints; own checks not run in
       this build
     - +0.879, +0.633, +0.066, +0.589 and +0.913
     - 0
     - +0.088 on the base and revisions, +0.059 and +0.053
     - not read
     - 0
     - 435,855 (base and 145 MHz), 435,928 (160 MHz), 441,108 (2:1) and
       435,679 um² (wide-memory) cells
     - release
   * - ``axi_rst_n`` release bound, directed testbench outside the
       repository
     - RTL of b50f53e
     - simulation only: no walk faulted later than 7 cycles after the rise
       with legal pulses
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - axi_reset_bound
