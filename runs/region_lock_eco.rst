Region lock ECO
===============

Function
--------

Release 1.2 adds one term to each region's write enable in ``mmu_region``, so
that a region whose ATTR.L is set keeps ``BASE``, ``LIMIT`` and ``ATTR`` until
``rst_n`` (Matelasse-MMU interface, section "Locked regions"). The packet is
still accepted, sweeps and is answered. We brought the reference model to the
rule and gave the bench a tenth run, ``+test=lock +seed=10``, in both
revisions' bench lists. Its ten cases each start from ``rst_n``, which alone
clears a lock, so a case that fails leaves the model and the design in step
for the next one. Every failure line names its case, each case ends with a
line of its own, and ``+lock_case=NAME`` runs one case alone.

The existing runs failed on the new RTL before the model change, and also
after it for a reason in the bench. Its region set-up wrote ``LIMIT``,
``ATTR`` and then ``BASE``, so a region that it locked never got its base
(design review finding R24). The set-up now writes ``ATTR`` last. The
``regions`` run clears its directed locks with ``rst_n`` before the random
regions and again before the comparator sweep. The random regions set L in one
``ATTR`` write in sixteen and are probed both where the model keeps them and
where the ignored writes aimed (13 writes ignored in seed 3). The
``interleave`` run sometimes locks region 1 and writes random data to the
locked region 5 (4 writes ignored in seed 5).

To see each case fail, we built the bench of commit b6193d5 on a scratch copy
whose ``rtl/`` came from tag ``release-1.1`` (checked against
``eco/release_1.1_rtl.sha256``), and ran every case alone with
``+error_limit=100000``. Every case fails there, and every case passes on the
release 1.2 RTL. The table gives the first failing line of each case on
release 1.1, with the time stamp left off. The cases ``neighbours``,
``write-then-lock`` and ``refused`` also check rules that release 1.1 met
already (the neighbours take their writes, both writes of the reverse pair take
effect, refused writes keep their causes). On release 1.1 they fail at the
write that the locked region must then ignore, as the line shows.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Case
     - First failing line on release 1.1
     - Release 1.2
   * - ``base``
     - cycle 2125, case base: load/store request #106 (vaddr 0a000000, S
       execute): seen fault 1 cause 1, expected paddr 00a000000 attr 10010101.
       Then: 28 checks failed against the rule that a locked region ignores a
       BASE write
     - pass
   * - ``limit``
     - cycle 2156, case limit: fetch request #117 (vaddr 0a0ffffe, U read):
       seen fault 1 cause 5, expected paddr 00a0ffffe attr 10010101. Then: 49
       checks failed
     - pass
   * - ``attr``
     - cycle 2120, case attr: load/store request #104 (vaddr 0a000003, U
       write): seen fault 0 attr 10001111, expected fault 1 cause 7. Then: 48
       checks failed
     - pass
   * - ``unlock``
     - cycle 1994, case unlock: load/store request #63 (vaddr 0a000000, M
       read): seen attr 10010111, expected attr 10010101, because the ``ATTR``
       write cleared L. Then: 51 checks failed
     - pass
   * - ``reset``
     - cycle 2530, case reset: fetch request #68 (vaddr 0a000003, U read),
       after ``INVALIDATE``, ``ROOT`` and ``FAULT`` packets and a ``BASE``
       write: seen fault 1 cause 5, expected paddr 00a000003. Then: 63 checks
       failed
     - pass
   * - ``neighbours``
     - cycle 5903, case neighbours: load/store request #175 (vaddr 09effffc,
       U execute): seen fault 0 attr 10010100, expected fault 1 cause 1, at
       the ``BASE`` that the locked region took. Then: 163 checks failed
     - pass
   * - ``lock-then-write``
     - cycle 2262, case lock-then-write: fetch request #60 (vaddr 0a000002, M
       execute): seen attr 10000111, expected attr 10010101, after the
       ``BASE`` write taken in the cycle after the locking write. Then: 154
       checks failed
     - pass
   * - ``write-then-lock``
     - cycle 2772, case write-then-lock: fetch request #161 (vaddr 0a100003,
       S read): seen fault 0, expected fault 1 cause 5, after the ``LIMIT``
       write that follows the pair. Then: 56 checks failed
     - pass
   * - ``refused``
     - cycle 5150, case refused: load/store request #90 (vaddr 0a000003, U
       execute): seen fault 1 cause 1, expected paddr 00a000003, after the
       machine-mode write. Then: 14 checks failed
     - pass
   * - ``sweep``
     - cycle 3150, case sweep: fetch request #66 (vaddr 6c001bfb, U read,
       taken in the cycle after the write): seen fault 1 cause 5, expected
       paddr 00a001bfb. Then: 125 checks failed
     - pass

Of the older runs on release 1.1, ``regions`` (seed 3) and ``interleave``
(seed 5) fail on their random lock writes, for example::

   cycle 9630, test interleave, seed 5: fetch request #265 (vaddr 300a1837, asid 15a, S read, ...)
   answered in cycle 9630: seen fault 1 cause 5 paddr 000000000 attr 00000000,
   expected fault 0 cause 0 paddr 100be0837 attr 00001101

The other seven pass there, since none of them rewrites a locked region.

Three planted faults of the new term joined sign-off's ``faults`` check in
both configurations. Each is caught by the bench. The runs that fail are those
of the function run below.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Failing runs
   * - ``lock_dropped``
     - term removed, the release 1.1 RTL
     - ``regions``, ``interleave``, ``lock``
   * - ``lock_wrong_bit``
     - ATTR bit 2 (X) taken for L
     - ``regions``, ``interleave``, ``lock`` (first at case ``neighbours``)
   * - ``lock_limit_open``
     - ``LIMIT`` left writable in a locked region
     - ``regions``, ``lock`` (first at case ``limit``)

The function checks were run on commit 03d6fa8 with
``signoff run signoff/mmu.toml --only lock,design,bench,coverage,mutants,faults``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 343 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  faults       6 of 6 items passed, 456 s
   SIGNOFF PARTIAL mmu (not signed off): 6 passed

Coverage is 726 of 728 lines (99.7%) and 280 of 285 branches (98.2%). The
write enable on line 108 of ``mmu_region.sv`` is a continuous assignment
without a branch, so sign-off's coverage holds no item for it. The register
block that it clocks (lines 120 to 136) is covered in full, and the one
uncovered item in ``mmu_region`` is the operation-3 arm of ``operation_mask``
on line 98, which no lookup reaches. The term's two values are seen by the
bench instead. The ``lock`` run has 32 writes that the term stops, beside
the set-up writes and the neighbours' writes that it lets through, and the
three faults above show that a wrong term fails the bench. The
mutants caught 28 of 30 in all modules and 17 of 20 in control logic. The RTL
change moved the draw, and one survivor is new to it: ``root_ppn`` without a
reset (``mmu_config.sv`` line 206). It cannot show at the ports, because
``ROOT.mode`` resets to 0 and the next ``ROOT`` packet writes the PPN with the
mode, so no test was added for it. The other survivors (15, 98, 99, 103) are
the ones in the record "Mutants and the testbench". No mutant of this draw lies
on the new term.

The bench alone was then run as CI runs it, on commit 7aed13a, which adds
only the design review rows::

   signoff run signoff/mmu.toml --only design,bench
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 379 s
   SIGNOFF PARTIAL mmu (not signed off): 2 passed

The ten runs take 4.1 s and 4.8 s of simulation in these two sign-off runs,
against 3.3 s to 4.0 s for the nine runs before, well inside the 40 s of the
sign-off rule. The ``lock`` run takes 0.3 s to 0.6 s of it.

The 145 MHz revision's configuration ran its bench at the 6.896 ns period and
the same three faults, on commit 7aed13a as well::

   signoff run signoff/mmu_145.toml --only design,bench,faults
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 399 s
   PASS  faults       3 of 3 items passed, 412 s
   SIGNOFF PARTIAL mmu_145 (not signed off): 3 passed

Not run here: the gate-level runs of the bench (``gatesim``), which need the
synthesized and routed netlists of the ECO, and everything after them.
