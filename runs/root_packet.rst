Single ROOT packet, and the later review cases
==============================================

A later reading of the plan found five cases (design review findings R12 to
R16). Four were already met by the design and got bench cases. R13 was not:
``ROOT`` and ``ASID`` were separate packets, so a request taken behind a root
write could walk the new tables under the old ASID and fill entries that
outlived the switch. Commit 6cb0702 writes mode, ASID and root PPN with one
``ROOT`` packet and refuses index 0x001. The bench then gained a case for
each finding (commit c0fa133), and the design was rebuilt and signed off
again from a clean checkout.

The address-space switch case fails on the RTL before 6cb0702 when the bench
sends the old pair of packets. A request of ASID 5 walked the tables of
root B, and after the switch back to A a load was answered with B's frame::

   load/store request #1344 (vaddr 58a445d5, asid 005) seen paddr 300e165d5,
   expected paddr 1004625d5

Two planted faults joined sign-off's ``faults`` check, and the bench fails
both. ``replay_unreserved`` lets the readies rise beside a replay claim (R16).
It breaks more than the latency, because a request taken beside the claim can
lose its holding register, so the bench reports a wrong translation first.
``pointer_domain_reset`` clears each FIFO's write pointer with its own
domain's reset (R2, R14)::

   PASS  faults       3 of 3 items passed, 105 s

The replay section added to the workload run waits on held descriptor reads,
and averaged over the whole run it moved the power figure from 15.1 to
11.6 mW, which failed the ``record`` check of the first clean-checkout run
(commit 34347af). The power window now ends at ``mix_end_ns``, before that
section, and gives 15.2 mW.

Results
-------

Both columns are whole sign-off runs of the 140 MHz base. The new column is
the ``--record`` run of commit c31fece on the build that ``make signoff``
made from a clean checkout of commit 34347af, whose layout inputs are the
same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit c185f5b
     - Commit c31fece
   * - Synthesized cells, macros aside
     - 18,224
     - 18,228
   * - Placed cells
     - 23,835
     - 23,770
   * - Die
     - 2,646.0 x 661.5 um
     - unchanged
   * - Setup slack, func, slow (ns)
     - +0.793
     - +0.880
   * - Hold slack, fast (ns)
     - +0.047
     - +0.081
   * - Setup slack, shift, slow (ns)
     - +2.595
     - +1.463
   * - Recovery slack, slow (ns)
     - about +2.5
     - +1.856
   * - Power on the workload (mW)
     - 15.1
     - 15.2
   * - Static IR drop, VDD (%)
     - 0.073
     - 0.076
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench simulation, nine runs (s)
     - 2.85
     - 2.98

The 145 MHz revision, one ECO round on this base, again found nothing to
mend and touched none of the 23,780 instances (limit 951). Its ``--record``
run gave SIGNOFF PASS with +0.634 ns of setup slack at 6.896 ns, +0.081 ns
of hold, 15.5 mW and 0.076% of IR drop, and ``frozen`` found no change to
ports, logic, clock tree, pins, outline or the top supply layers.

The synchronized ``rst_n`` reaches its flops through 7 to 21 cells in series
(the test-mode multiplexer and the buffers that repair inserted along the
2.6 mm die), counted on the routed database. Recovery is met with 1.86 ns to
spare.

The control mutant on the port's tail increment (``tail[2]`` stuck at 0 in
``index + 3'd1``) was proved equivalent in this run. In the CI-style run of
the same commit, made while the sign-off above ran beside it, and in the
base's run of the later clean checkout of commit 1e3c2d2 (whose 145 MHz run
proved it), the proof ran out of time and the mutant counted as a survivor (17 of 20, still above the bar of 14).
It is equivalent: ``tail[2]`` is 1 only when the tail is 4, and there the
increment is not used.

Not checked here: the cases' counts of replays beside hits come from the
ports only, since replays are not visible there. Some older reset cases hold
a reset for less than the 40 ns that the interface asks for, which is more
than the interface promises, and they pass.
