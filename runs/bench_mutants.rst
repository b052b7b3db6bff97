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
