Timing models against the routed block
======================================

The Liberty views are the chip's only view of the block's timing. ``make
check-model`` puts each revision's view alone in a wrapper, reads the block's
functional constraints onto it, 5% OCV included, and compares each port's
worst setup and hold slack with the routed block's at the slow and fast
corners. A port passes when the two agree within 2% of the period (0.143 ns
at 140 MHz, 0.138 ns at 145 MHz).

The first run, on the views of commit f7ea85e, failed at 145 MHz::

   145/slow  if_req_ready   setup  2.326  2.185 -0.141  hold  0.880  0.749 -0.131  FAIL setup differs by -0.141 ns, over 0.138
   MODEL CHECK FAILED: 5 of 1136 port results disagree, 8 beyond the model's reach

Every output read worse in the model by about the same amount, and every
input agreed within 4 ps. The block times its outputs from a reference
register near the mean clock arrival, so an output path's slack in the block
holds the credit for the tree path that its launch register shares with that
register. For ``if_req_ready`` the timer gave 0.136 ns of reconvergence
credit at the slow corner. The model has no such path, and on the old tree
the same credit (0.06 to 0.11 ns) had stayed just inside the tolerance.

The check now records the credit of each block path and takes it off the
block's slack before comparing (commit 4196faa). Run on the same views::

   140/slow: 284 ports, 2 held constant, worst agreeing difference 0.007 ns setup and 0.004 ns hold, tolerance 0.143 ns, largest reconvergence credit taken off 0.136 ns setup and 0.136 ns hold
   140/fast: 284 ports, 2 held constant, worst agreeing difference 0.004 ns setup and 0.004 ns hold, tolerance 0.143 ns, largest reconvergence credit taken off 0.043 ns setup and 0.043 ns hold
   MODEL CHECK PASSED: 1116 of 1136 port results agree, 12 unread, 8 beyond the model's reach (LIMIT)

The 145 MHz lines are the same as the 140 MHz ones but for the tolerance.
The eight results beyond the model's reach are the two reset pins at each
corner and revision. The block bounds them from the pin with
``-ignore_clock_latency``, while the model's arc holds the clock insertion,
so the model reads 1.89 ns (``rst_n``) and 1.00 ns (``axi_rst_n``) better at
slow. The twelve unread results are ``m_axi_rdata[9:8]`` and ``m_axi_rlast``,
which the block does not read.

``make check-model-broken`` must still fail, and did, on a slow view without
the setup arc of ``if_req_valid`` and on constraints that give the AXI inputs
0.5 ns more input delay on the model side only::

   MODEL CHECK FAILED: 1 of 284 port results disagree, 2 beyond the model's reach
   MODEL CHECK FAILED: 35 of 284 port results disagree, 2 beyond the model's reach

So the model is pessimistic on outputs by up to 0.136 ns at slow and 0.043 ns
at fast, and the integration notes say so. Scan shift is not modelled, and
the check compares ports only, not the exceptions that the model writer
leaves out.
