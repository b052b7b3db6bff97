Reset and test-control trees
============================

On the signed-off base of commit 1e3c2d2 the resets and test controls had no
tree. Electrical repair had buffered them where their loads broke a limit, and
the result was a set of chains along the 2.6 mm die. The synchronized
``rst_n`` went through 33 buffers in series behind its test-mode selector, so
its arrival at the 2,058 loads spread over 3.5 ns at the slow corner.
``scan_en`` took 938 buffers, 22 deep, and ``test_mode`` had 14 buffers, 13
deep, for its four loads.

Each control net now gets a tree right after the first global placement
(commit 3fc335c, and f7ea85e for ``test_mode``). The loads are halved by
location along the longer side until each group holds at most eight, the
kit's fanout limit. Each group gets a buffer at its centre, the buffers are
grouped the same way, and so on up to one buffer at the centre of all loads,
with a root buffer beside the driver. The cells are sized as they are built
and marked dont_touch. We wrote our own clustering because the clock tree
builder only takes register clock pins as loads, and a reset or scan enable
pin is not one.

A first trial built the trees after the timed placement and kept the control
nets out of its repair. That failed in two ways. The timed placement then saw
the unbuffered 2,058-load and 3,786-load nets and steered by a worst slack of
-62 ns:

   [INFO GPL-0106] Timing-driven: worst slack -6.224272e-08

and its repair resized the tree buffers down to ``sg13g2_buf_1``, so that
electrical repair strung fanout buffers behind them again (14 levels on the
core reset at placement). The trees are therefore built before the timed
placement, which moves their buffers with the rest but leaves them as built.

The placement log of the final base::

   control tree core_reset: 2058 loads, 0 repair buffers replaced by 298 in 5 levels
   control tree axi_reset: 46 loads, 0 repair buffers replaced by 8 in 3 levels
   control tree scan_en: 3786 loads, 0 repair buffers replaced by 544 in 5 levels
   control tree test_mode: 4 loads, 0 repair buffers replaced by 2 in 2 levels

The figures below come from ``make tree-reports``, one session per mode and
corner on the routed database with sign-off's parasitics. Before is commit
1e3c2d2, after is the final base (commit f7ea85e, identical to the scratch
run that decided it). Depth counts buffers from the root to a load, slew is
the worst transition anywhere on the tree, spread is the latest less the
earliest arrival of a rising edge at the loads.

.. list-table::
   :header-rows: 1

   * - Net, slow corner, ``func``
     - Depth
     - Buffers
     - Slew (ns)
     - Spread (ns)
     - Recovery (ns)
     - Removal (ns)
   * - ``core_reset`` before
     - 33
     - 478
     - 0.441
     - 3.545
     - +1.662
     - +1.433
   * - ``core_reset`` after
     - 5
     - 298
     - 0.193
     - 0.126
     - +4.954
     - +1.135
   * - ``axi_reset`` before
     - 5
     - 11
     - 0.348
     - 0.474
     - +7.684
     - +1.205
   * - ``axi_reset`` after
     - 3
     - 8
     - 0.129
     - 0.030
     - +8.041
     - +1.309
   * - ``scan_en`` before
     - 22
     - 938
     - 0.869
     - 5.517
     - untimed
     - untimed
   * - ``scan_en`` after
     - 5
     - 544
     - 0.345
     - 0.470
     - untimed
     - untimed
   * - ``test_mode`` before
     - 13
     - 14
     - 0.075
     - 0.413
     - untimed
     - untimed
   * - ``test_mode`` after
     - 2
     - 2
     - 0.083
     - 0.003
     - untimed
     - untimed

The fast corner, in the same order:

.. list-table::
   :header-rows: 1

   * - Net, fast corner, ``func``
     - Depth
     - Slew (ns)
     - Spread (ns)
     - Recovery (ns)
     - Removal (ns)
   * - ``core_reset`` before, after
     - 33, 5
     - 0.171, 0.152
     - 1.449, 0.087
     - +4.815, +6.097
     - +0.487, +0.464
   * - ``axi_reset`` before, after
     - 5, 3
     - 0.148, 0.061
     - 0.197, 0.010
     - +8.896, +9.035
     - +0.444, +0.497
   * - ``scan_en`` before, after
     - 22, 5
     - 0.297, 0.257
     - 2.043, 0.285
     - untimed
     - untimed
   * - ``test_mode`` before, after
     - 13, 2
     - 0.028, 0.054
     - 0.168, 0.003
     - untimed
     - untimed

The core reset's removal slack at the fast corner fell by 23 ps, because its
arrival no longer trails the clock by a long chain. It is the removal check
that the tree has to keep, and +0.464 ns covers it. In ``shift`` the resets come from the pins through the selectors,
recovery is the pins' one-period bound (+4.879 ns for ``rst_n`` and +5.255 ns
for ``axi_rst_n`` at the slow corner, +1.228 and +4.553 before; +6.015 and
+6.232 ns at the fast corner, +4.590 and +5.967 before) and removal is not
timed, because the constraints cut hold from the reset pins. Depth, slew and
spread in ``shift`` are those of ``func``. ``scan_en``
and ``test_mode`` are constants in both modes, so their figures are taken with
them released, as the flow's repair sees them.

The base moved with the trees. Sign-off's count of placed cells fell from
24,245 to 23,056, mostly repair buffers that the chains no longer need. Sign-off's
setup slack went from +0.700 to +0.834 ns and hold from +0.058 to +0.087 ns,
partly from the new clock tree (run record "Clock tree skew").

The ``scan_en`` tree's slew rose from 0.082 ns at placement to 0.345 ns once
routed, because its two top nets cross the die on long wires. That is far
inside the kit's 2.5 ns limit and the net is not timed in either mode. It was
not looked into further.
