Matelasse-MMU protocol models
=============================

Two parts of the MMU carry protocols whose ordering and reset rules are easy
to get wrong and hard to reach in simulation: the descriptor link between the
walker and the AXI side, which crosses between ``clk`` and ``axi_clk`` and
must survive a reset of either domain, and the lookup pipeline, which reads
the TLB in one cycle and writes it in another while two ports, two walks and
configuration packets compete for its slot. We check both with small Murphi
models before relying on the RTL. They sit in ``models/`` and run with
``make model``, outside CI.

``make model`` translates each model with rumur (Debian package ``rumur``),
compiles the result with ``gcc -O2 -mcx16`` and runs it on two threads in
``build/model/``. The target fails if rumur is missing, if a model finds an
error or a deadlock, or if a model runs for more than five minutes. A failing
run prints the broken property and the rules of its trace, and the full trace
stays in ``build/model/<model>.log.part``.

Descriptor link
---------------

``models/mmu_link.m`` holds the two walk slots (IDs 0 and 1), the request and
response FIFOs with 2-bit Gray pointers (two entries, wrap bit included), the
AXI side with its AR register and the reads it owes, and an AXI responder that
answers the two IDs in any order after any delay. A walk pushes a descriptor
read, waits for it and then either ends or pushes its next-level read. The
resets are asserted at any point, ``rst_n`` alone, ``axi_rst_n`` alone, both
at once or overlapping, up to three times in a run, after a power-up with both
asserted.

Every line that crosses the clock boundary goes through a synchronizer whose
delay has no bound. The only ordering we rely on is that a change made in one
cycle is never seen after a change made in a later cycle by the same side.
Lines changed in the same cycle may arrive in either order, so a pointer that
jumps from 2 to 0 can be sampled as 1 or 3 on the way. The one place where the
protocol depends on that order is the fall of ``clear`` after the ``clk`` side
has zeroed its pointers. The RTL drops ``clear`` no earlier than the cycle
after the zeroing, and only once it sees the AXI side's pointers at zero.
Every crossing is bounded to one ``clk`` period, so the AXI side always sees
the zero pointers first.

The model treats every message that its receiver does not expect as an error.
It checks that each FIFO read takes an entry that was written and not yet read
(so every AR is a read the walker asked for, issued once), that an ID never has
two reads outstanding, that a response reaches only the walk waiting for it,
that a waiting walk always has its read somewhere in flight, and that every
walk ends and the link returns to running from every reachable state.

The protocol that passes is a clear handshake between the two sides:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Side
     - Sequence
   * - ``clk`` side
     - RUN, then CLEAR REQUEST on the first cycle of ``rst_n`` or when it sees
       ``reset_request``. Every walk waiting on the bridge ends in that cycle
       (with an access fault, unless ``rst_n`` dropped it). On seeing ``ack``
       it zeroes its two pointers. From the next cycle on it drops ``clear``
       once it sees the AXI side's pointers at zero, and it returns to RUN
       when ``ack`` has fallen and ``rst_n`` is released.
   * - AXI side
     - RUN, then RESET REQUEST on the first cycle of ``axi_rst_n``. On seeing
       ``clear`` (from RUN or RESET REQUEST) it zeroes its two pointers and
       raises ``ack`` in the same cycle, and it returns to RUN once ``clear``
       has fallen and ``axi_rst_n`` is released. Entering ``ack`` from RUN
       starts a drain.

The two state machines, the four pointers and all handshake and pointer
synchronizers are reset only while both resets are asserted. During the drain
the AXI side pops no request, keeps ``rready`` high and drops every response,
keeps a valid AR until ``arready``, and stops draining when no AR is pending
and no read is owed. The drain may outlast the handshake, and requests pushed
meanwhile wait. ``request_ready`` is low while ``rst_n`` is asserted, while
the ``clk`` side is not in RUN, or while the request FIFO holds two entries.
``axi_side_in_reset`` is high whenever the ``clk`` side is not in RUN.

Lookup pipeline
---------------

``models/mmu_pipeline.m`` runs the lookup pipeline of Matelasse-MMU
specification, section "Lookup pipeline", one clock cycle per step, at two
ports, two sets, two ways, two walk slots and one region. Three pages are
used, two of them in set 0, so that a fill can evict. Each port has a holding
register with a registered ready and an in-flight buffer, three entries
together. Each cycle's slot goes to the sweep, then a fill write, then a
replay, then the holding registers with the fetch port first. Lookups read
the set in the arbitration cycle, carry the result through the SRAM cycle and
compare in the third. Fills and replays claim their slot two cycles ahead,
fills first. A miss starts its port's walk or, when the other port is walking
the same page, waits for that walk and replays. A fill turns the lookups of
its set that read before it and missed into replays.

The readies are set as in the RTL. A cycle raises a port's ready for the
next cycle only when the port is not stopped and has room for the request in
flight and one more, and never when the cycle claims a slot, has both readies
high, has a packet in the load/store holding register or finds the
configuration unit busy. No slot is claimed in a cycle with both readies
high. When both ports qualify, the ports that offered in the previous cycle
get the ready, and both do if neither offered. The environment chooses each
cycle which ports offered, so the load/store port alone can take a request
every cycle.

A packet moves from the load/store holding register into the packet register
in the cycle after its transfer. The configuration unit then waits until both
in-flight buffers are empty, no walk runs, no slot is claimed and the
pipeline is empty. The packet then takes effect, and the environment chooses
whether it sweeps both sets and answers in the last sweep cycle or writes a
register and answers at once. Until the answer neither holding register
issues or hands its request to the in-flight buffer, and a second packet
waits in the holding register. The initial sweep runs before the readies
first rise. Each cycle the environment also chooses what each ready port
receives and when each running walk answers, with or without a fill, and a
full set evicts its ways in turn.

The model checks per-port response order, exactly one response per request
(a response always pops the head of its port's requests, one per port and
cycle, and every request is answered from every reachable state), no second
TLB copy of a page and no holding register overwritten. While a packet is
open, no lookup taken after it may read the TLB and no fetch request taken
after it may be answered. The packet may take effect only once every request
taken before it on either port has answered, with no walk in flight and both
readies low. Every hit that is not behind an older miss of its own port, a
packet or a sweep must have ``rsp_valid`` within 5 cycles of its transfer.
The bound is tight, since a load/store request taken in the same cycle as a
fetch request answers in exactly 5.

Results
-------

Both models pass in the run of ``make model`` on commit c1b622f (rumur
2025.02.02, gcc 12.4, two threads).

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 16 28

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``mmu_link``
     - 609,294
     - 3,983,479
     - 32 s
     - no error, liveness proved
   * - ``mmu_pipeline``
     - 605,874
     - 2,233,352
     - 156 s
     - no error, liveness proved

The whole target, compilation included, takes 3 min 19 s. Most of the
pipeline model's time goes to the liveness proof, which runs on one thread,
and the model took between 138 s and 156 s over our runs, depending on the
load of the machine.

Findings
--------

Each finding is a counterexample that an earlier version of a model produced,
with the rule we adopted. The same list heads each model file, and each one
is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - ID
     - Failing case
     - Decision
   * - L1
     - Pointers cleared straight from the local and the synchronized foreign
       reset. After one push and one pop, ``rst_n`` takes the request write
       pointer from 1 to 0. The AXI side samples the pointer before the
       reset, counts three entries and issues a read from stale storage.
     - A reset of one domain alone never moves a pointer. Both sides zero
       their pointers inside the clear handshake, each while the other side
       is known to ignore them.
   * - L2
     - The ``clk`` side saw an AXI reset come and go before the walker
       reacted, and the walk waited for a read that the reset had dropped.
     - Every walk waiting on the bridge ends in the cycle the ``clk`` side
       leaves RUN, and a walk that reaches the FIFO outside RUN ends the same
       way.
   * - L3
     - With the handshake flops on ``axi_rst_n``, an AXI reset in the middle
       of a clear made the AXI side acknowledge a clear that the ``clk`` side
       had already dropped, run, and zero its pointers again while the
       ``clk`` side pushed. In a variant the reset drops ``ack`` and raises
       ``reset_request`` in one cycle, and the ``clk`` side sees ``ack`` fall
       first and resumes.
     - The handshake state, the pointers and their synchronizers are reset
       only while both resets are asserted. A reset of one domain reaches the
       handshake as a request, never as a loss of its state.
   * - P1
     - A fetch lookup of page 0 misses in set 0 and turns into a replay
       because a fill of page 2 into set 0 follows its read. The next fetch
       lookup, of page 2, hits and answers first.
     - A lookup turned into a replay stops its port like a miss. Its port's
       younger lookups in the pipeline are squashed and replay after it.
   * - P2
     - A port resumed when its walk answered, took a new lookup of the same
       page, read the set before the fill was written and missed while its
       own walk slot was still busy.
     - A port stays held from its miss until its walk has written the fill,
       or has answered without one.
   * - P3
     - With the load/store ready high in two cycles running, a load/store
       request taken together with a fetch request still sat in the holding
       register when the next one arrived. A packet can also not be decoded
       in time to drop a registered ready in the next cycle.
     - At first every cycle with the load/store ready high was followed by a
       cycle with both readies low. The design now lets the load/store port
       take a request every cycle. A cycle with both readies high claims no
       slot and is followed by one with both low. An accepted packet moves
       into a packet register of its own, both readies are low from the
       second cycle after it until it has answered, and the one request per
       port taken in between waits in its holding register and issues after
       the answer, fetch first. A fetch request taken in the packet's cycle
       is ahead of it.
   * - P4
     - A request taken in the cycle its port stopped found the holding
       register still occupied.
     - A holding register whose port is stopped hands its request to the
       in-flight buffer as a replay.
   * - P5
     - A ready given while a fill or replay claimed the slot two cycles ahead
       left a request in the holding register past its slot.
     - No ready rises in a cycle that makes a claim.

To show that the rules are needed and the checks are not vacuous, we removed
one rule at a time and ran the model again. Each removal below fails.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule removed
     - Check that fails
   * - AXI side zeroes its pointers on ``ack``
     - FIFO read of an entry never written
   * - ``clk`` side zeroes its pointers on ``ack``
     - late response delivered to a new walk
   * - pointer zeroing and the fall of ``clear`` in different cycles
     - FIFO read of an entry never written
   * - AXI side leaves ``ack`` only when ``clear`` has fallen
     - FIFO read of an entry never written
   * - ``clk`` side returns to RUN only when ``ack`` has fallen
     - late response delivered to a new walk
   * - drain after a clear entered from RUN
     - late response delivered to a new walk
   * - no request pop while draining
     - a waiting walk with no read in flight
   * - drain waits for every owed read
     - late response delivered to a new walk
   * - AXI side requests a clear on ``axi_rst_n``
     - a waiting walk with no read in flight
   * - fill-induced replay of a missed lookup
     - second TLB copy of a page
   * - wait on the other port's walk of the same page
     - second TLB copy of a page
   * - fill write in its claimed slot
     - deadlock
   * - no ready in the cycle after one with both readies high
     - holding register overwritten
   * - no ready while a packet sits in the holding register
     - holding register overwritten
   * - no ready in a cycle that claims a slot
     - holding register overwritten
   * - no ready while the configuration unit is busy
     - ready while a packet takes effect
   * - fetch holding register waits while the configuration unit is busy
     - lookup passed a configuration packet
   * - load/store holding register waits while the configuration unit is
       busy
     - lookup passed a configuration packet
   * - fetch holding register issues while the packet is still in the
       load/store one
     - packet took effect before an older fetch request answered
   * - packet waits for walks to finish
     - packet took effect during a walk

The pipeline needs no claim block in a cycle with both readies high. A port
that claims a slot then is stopped, so its own request joins the replays and
the other port's request takes the next slot, which no claim can hold. The
RTL keeps the block, and the model passes with it and without it.

What the models leave out
-------------------------

Neither model carries data. Addresses, PTE contents, region values and
``rresp`` are left out, so a walk is one or more reads that end with or
without a fill, and an AXI error is an ordinary response. The link model has
no region check, no walk cache and no clock ratio, and bounds resets to
three. The pipeline model has one address space, one region, no identity or
megapage entries, no refused packets (a refused packet answers like a hit)
and no reset after the start. Its sweep covers the two modelled sets in two
cycles instead of 256, a port's holding register and in-flight buffer hold
three entries together where the RTL holds five, and a full set evicts its
ways in turn rather than by the RTL's choice. The walk's own timing, the
shared region unit and the walk cache are a walk of any length. A modelled
walk answers before it claims its fill slot and holds its port until the
fill is written. The RTL walk claims the slot first, answers in the next
cycle and releases its port with the answer, a cycle before the write. The
port's first replay or new request still reads the TLB only after the write,
but the model does not check the RTL's own window of recent fills against
the lookups that missed before them. Scan and ``test_mode`` are outside both
models.
