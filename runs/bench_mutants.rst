Mutants and the testbench
=========================

The mutant check decided three rounds of work on the testbench. Each figure
below is from a sign-off run of the function checks. The first is from the
first whole sign-off (record "First whole sign-off of the base"), the
second from the base sign-off recorded on commit d453120, and the third from
the clean-checkout run of commit c185f5b (record "Sign-off from a clean
checkout").

.. list-table::
   :header-rows: 1

   * - Run
     - All, caught of 30
     - Control, caught of 20
     - Result
   * - First whole sign-off, commit e889d83
     - 23
     - 17
     - FAIL (bar 26 of 30)
   * - Recorded base sign-off, commit d453120
     - 27
     - 17
     - PASS
   * - Clean-checkout sign-off, commit c185f5b
     - 28
     - 18, one more proved equivalent
     - PASS

The first run's seven survivors in all modules were two region comparator
bits, a region base bit, the walk cache's write enable, its read enable
during a write, a reset synchronizer stage and a term of the arbiter's slot
check. The testbench then gained region probes at every power-of-two
distance and on every region number, descriptor read counts after sweeps,
checks that each reset closes its ports at once, and crowded fills, which
caught four of them.

The walk cache's write enable changes only how many descriptors a walk
reads. The interface gained the rule that a walk under a pointer that the
previous walk read issues only the second-level read, and the ``axi`` runs
now check it over 16 pairs of walks. That caught the mutant (``test=axi,seed=9``).

Four survivors remain, and each was applied by hand to a copy of the RTL and
run through the whole bench:

* The walk cache SRAM's read enable left on during a write changes only the
  macro's output after a write, which nothing reads, because no lookup shares
  a cycle with a fill or a sweep.
* The arbiter's ``!claim_now.valid`` term is redundant. The readies rise only
  when no claim is planned for the next two slots, so no request meets a
  claimed slot.
* The link reset synchronizer with its test-mode bypass lost, and the one
  with a first stage stuck high, release the link one or two ``axi_clk``
  edges later or earlier. The initial sweep keeps both request ports closed
  for 256 cycles after ``rst_n``, and the specification fixes no cycle for
  this release, so no port shows it.

The fault that sign-off plants from ``tests/faults/registered_arready.patch``
(``m_axi_arready`` taken through a flop, design review finding R1) failed
eight of the nine bench runs when it was tried by hand on a copy of the
project, and the ``faults`` check passed in the clean-checkout run.

Bench time stays near 3.4 s of simulation for the nine runs.

The last four survivors
-----------------------

We took the four survivors up again, with the aim of a test for each wherever
the specification can state the behaviour. Each mutant was applied by hand to
a copy of the RTL and run through the nine bench runs. The function checks
(``signoff run signoff/mmu.toml --only lock,design,bench,coverage,mutants``)
were then run on the working tree, and the same checks without ``lock`` on a
clean copy of commit f7ea85e for the figures before.

The arbiter's ``!claim_now.valid`` term is not redundant after all. The
readies keep every request that issues out of a claimed slot, but the same
slot check also gates the TLB read enable of a request that only waits. A
load taken in the cycle after a configuration packet waits in its holding
register until the packet's answer. Without the term, a fill slot that meets
such a load enables all eight TLB macros, and since every way's tag and data
wrapper takes its write line from the slot, the fill is written into all four
ways of the set. The entries of the other three ways are lost, and no run
looked them up again. The ``config`` run now ends with six fetch walks that
fill while a load waits behind a ``FAULT`` packet, each in a set whose other
three ways hold entries, and then looks those three up as sure hits that read
no descriptor. On the copy with the mutant the run stops at its 20-error
limit, the first two lines being::

    ERROR at 231293.670 ns, cycle 32385, test config, seed 4: fetch request #1001 (vaddr 784e0c70, asid 0a5, U read, taken in cycle 32323; U read, cached leaf 401d88d7          ) answered a hit after 62 cycles, not 4 or 5
    ERROR at 231293.670 ns, cycle 32385, test config, seed 4: fetch request #1001 (vaddr 784e0c70, asid 0a5, U read, taken in cycle 32323; U read, cached leaf 401d88d7          ): descriptor reads on ID 0 were [ 080102380 ], expected [ ]

The specification's Memories section now says that a fill writes only its own
way, and sign-off catches the mutant in ``test=config,seed=4``.

The other three change nothing that a port shows. The walk cache captures
A_DOUT only in the cycle after its own read, so the word that a write with
A_REN high leaves on A_DOUT is never used. The link synchronizers release one
or two edges early or late inside a clear handshake that has settled long
before the initial sweep opens the ports, and the lost bypass matters only
with ``test_mode`` high. We wrote both rules into the specification (the
wrappers' A_REN rule under Memories, and the release edge of all four reset
synchronizers under Clocks, resets, scan and clock gating). We then checked
them with modules bound into the SRAM macros and into ``mmu_reset_sync``, and
with a reset of both domains under ``test_mode``. On the hand-made copies
the A_REN mutant failed every run at the first ``clk`` edge, the stuck first
stage every run at power-up, and the lost bypass failed ``reset_core``. The
design check refuses such a bench, though::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/mmu_tb.sv:1235 bind RM_IHPSG13_1P_256x32_c2_bm_bist, tb/mmu_tb.sv:1242 bind RM_IHPSG13_1P_256x48_c2_bm_bist, tb/mmu_tb.sv:1250 bind mmu_reset_sync

The bench sees the design at its ports only, so the bound checks were taken
out again and these three remain survivors. The mutant netlist is flat and
keeps no name of a synchronizer either, so such checks could not have caught
the link mutants in sign-off. A check of the A_REN rule and of the release
edges would need its own home outside the bench, and none is written yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
     - What the bench checks now
   * - 15
     - Walk cache A_REN left on in a write
     - survived
     - survived
     - Nothing at the ports can
   * - 26
     - Slot check without ``!claim_now.valid``
     - survived
     - caught, ``test=config,seed=4``
     - The other three ways of a set still hit, with no descriptor read,
       after a fill behind a packet
   * - 98
     - Link synchronizer (``axi_clk`` side) without its test-mode bypass
     - survived
     - survived
     - Nothing at the ports can
   * - 99
     - Link synchronizer (``axi_clk`` side) with its first stage stuck at 1
     - survived
     - survived
     - Nothing at the ports can

.. list-table::
   :header-rows: 1

   * - Run
     - All, caught of 30
     - Control, caught of 20
   * - Function checks, clean copy of commit f7ea85e
     - 28
     - 17
   * - Function checks, working tree with the ``config`` case
     - 29
     - 17

Both runs drew the same 50 mutants. Control mutant 103 (bit 2 of a port's
tail pointer) stayed undecided by the equivalence proof in both, where
earlier runs proved it, so it counts as a survivor in both. The nine runs now
take 4.0 s of simulation, against 3.3 s before, well inside the 40 s of the
sign-off rule. They also pass by hand at the 145 MHz period
(``+period_ns=6.896``). The release runs of commits 719a13c and daa481a passed the
whole sign-off of both revisions with this bench, gate-level runs included,
and caught 29 of 30 and 17 of 20 mutants at each.

Undecided proofs
----------------

Sign-off proves a mutant equivalent to the design only within a time limit,
and a mutant whose proof does not finish counts as a survivor. So the count
can move by one between runs of the same inputs. On the RTL of release 2.0
the mutant of this kind is number 104, bit 2 of ``request_port[0]``'s tail
pointer stuck at 0 in ``index + 3'd1``: the release run of commit 122b748
proved it equivalent at both revisions, and a clean-checkout ``make release``
of commit 6980963 left it undecided on the 145 MHz revision, which then read
17 of 20 control mutants caught instead of 18. The release 2.1 run of commit
c1553a5 proved it at all three revisions (29 of 30 and 18 of 20 each). The
bars of 85% and 70% hold either way.
