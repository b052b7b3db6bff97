Matelasse-MMU design review
===========================

The plan was reviewed against the requirements before any design work began.
Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case, and the plan in Matelasse-MMU specification has
been fixed for it. Any later change to the architecture gets the same review.

A row stays open until the bench run, sign-off check or run record that covers
it exists and passes. Bench runs are named by their ``+test`` argument, as in
``design.json``. The status column gives the run that closed each row.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``m_axi_arready`` taken into a flop and held high, the AR register
       cannot drop ``arvalid`` in the handshake cycle. Every descriptor read
       goes out twice, and each later walk on that ID takes the previous
       walk's data.
     - high
     - ``m_axi_arready`` is the one unregistered input. The AR register
       reloads or clears in the handshake cycle.
     - Bench runs ``axi`` (seed 8 holds arready high, seed 9 drives it at
       random), which fail any read issued twice or not expected. The sign-off
       fault ``registered_arready`` plants the hazard and the bench fails it.
     - closed, final sign-off of the base
   * - R2
     - FIFO pointers cleared asynchronously by the other domain's reset while
       the running side samples them. ``rst_n`` falling just before an
       ``axi_clk`` edge can issue an AR with a mixed address that no region
       check saw, and ``axi_rst_n`` can hand a walk a stale PTE that it fills.
     - high
     - A reset reaches the other domain only through a two-flop synchronizer.
       Pointers clear synchronously from it, FIFO storage has no reset, and
       asynchronous assertion stays within each domain's own logic.
     - Bench runs ``reset_core`` and ``reset_axi``, asserting that every AR
       address came from a region-checked walk of an outstanding request and
       that no fill follows an interconnect reset. Sign-off check
       ``crossings``. The handshake that replaced the plain synchronous clear
       was model-checked (Matelasse-MMU protocol models, findings L1 to L3).
     - closed, final sign-off of the base
   * - R3
     - A walk that starts while the interconnect side is in reset pushes into
       a FIFO with held pointers. The read is lost, the walk never ends, and
       its port and every later configuration packet hang until ``rst_n``.
     - medium
     - While the interconnect side is in reset the request FIFO reads full,
       and every walk waiting on it or reaching it ends with an access fault.
     - Bench run ``reset_axi``, holding ``axi_rst_n`` low for over 1,100
       cycles twice with both ports missing. Every request is answered, and a
       walk after release succeeds.
     - closed, final sign-off of the base
   * - R4
     - A fill write replayed every lookup of the filled set past its SRAM
       read. A hit then answered after 7 cycles, behind a younger request of
       its own port.
     - high
     - Only lookups of that set that missed are replayed. The walker
       announces a fill two cycles ahead so that the ready holds the slot
       back.
     - Bench run ``workload`` with fills during hit streams, per-port order
       checked on every response, and the goal
       ``bench_hit_latency_cycles`` of at most 5 (measured 5).
     - closed, final sign-off of the base
   * - R5
     - Configuration packets had no privilege rule. A user-mode packet could
       set region 0 to the whole address space or flood the block with
       invalidates.
     - medium
     - Region writes only at machine privilege, ``ROOT`` (with the ASID since
       R13), ``FAULT`` and invalidate at supervisor or machine. Any other packet, or one on the fetch port, gets
       an immediate access fault with no effect, drain or sweep.
     - Bench run ``config``, every register index at every privilege on both
       ports, checking the response and that the state is unchanged.
     - closed, final sign-off of the base
   * - R6
     - The size adds up to about 13,900 logic and 18,300 placed cells at 16
       regions, and ``NUM_REGIONS`` moves that by only -1,200 to +2,400. So
       31,000 is out of its reach, and a core sized from 31,000 would not be
       at 53%.
     - high
     - ``NUM_REGIONS`` is set within 12 to 24 nearest 31,000 after the first
       synthesis. If still off, the planned size is corrected to the measured
       one and the outline follows it at 53%. No padding, and no function is
       cut.
     - Run records of the first synthesis and first placement counts, with
       the choice of ``NUM_REGIONS`` and the corrected size entered in the
       specification. Sign-off check ``size``. At the allowed maximum of 24
       regions the design places about 23,000 to 24,000 cells (23,056 at the
       release 1.0 sign-off, where the reset and scan trees replaced repair
       chains, and 23,179 logic cells in release 5.0), and the planned size
       was corrected to that.
     - closed, with the size below 31,000 as explained
   * - R7
     - The gap column held the ports, arbiter, response stage, walker, FIFOs
       and the region unit, about 100% of its area after the clock tree and
       repair. The region unit could not stay within 400 um there, so its
       one-cycle check fails.
     - medium
     - Macros in a row stand apart by their halos only, and the spare width
       goes to the gaps. The region unit gets its own placement region in the
       way-2 slice beside the south gap.
     - Run record of the first placement at the chosen ``NUM_REGIONS``, with
       its density picture and the region check's slack at the slow corner.
       At 24 regions the unit's placement region starts in the way-2 slice
       and runs into the way-3 slice, and the check meets both speed grades
       after routing.
     - closed, run record "Region count trial" and final sign-off
   * - R8
     - The SRAM read budget assumed 0.15 ns setup and 5.3 ns clock to DOUT.
       The scan flop needs 0.31 ns and the 256x48 walk cache gives 5.36 ns,
       which leaves 0.76 ns at 145 MHz for wire and skew, and the ECO cannot
       win it back with a frozen tree.
     - medium
     - Budget per macro type. An SRAM's clock pin is never later than its
       capture flops, measured after the base clock tree.
     - Report of every SRAM clock-pin arrival against its capture flops after
       the base tree, and the SRAM read paths' slack at 140 and 145 MHz, in a
       run record. Sign-off check ``slack`` at both revisions. After the base
       tree of release 5.0 every SRAM is clocked 51 to 191 ps before its first
       capture flop.
     - closed, final sign-off of both revisions
   * - R9
     - A page split by a small region. Two stores on either side of the split
       give the same comparator vectors, so the walk answers both alike and
       either writes read-only memory or faults the legal store every time.
     - high
     - When the page cannot be filled, a third comparator pass with the
       access address decides from its own lowest-numbered match.
     - Bench run ``regions``, a 2 KiB read-write region inside a read-only
       one, loads and stores on both sides at every privilege.
     - closed, final sign-off of the base
   * - R10
     - A request accepted in the cycle after a configuration packet was held
       until the packet took effect, 7 cycles or more for a hit, and a fetch
       request in the packet's own cycle had no defined order.
     - medium
     - A fetch request in the packet's cycle is ordered before it. Both readies
       fall in the second cycle after a packet, the first in which it can be
       decoded from a registered input, and the one request per port taken in
       between waits behind it. The latency bound covers hits that are not
       behind an older miss, a packet or a sweep.
     - Bench run ``interleave``, with order and latency asserted as the
       interface defines them.
     - closed, final sign-off of the base
   * - R11
     - Later change, reviewed the same way. At 24 regions the region unit is
       0.200 mm², and its placement region no longer fits in the way-2 slice
       (417 um wide) at any density that legalizes. Squeezed into it, the
       unit would spill into the gap column and stretch the region check.
     - medium
     - The placement region is sized at 72% density and runs from the way-2
       slice into the way-3 slice, which holds only TLB datapath, with 30 um
       strips kept clear for the capture flops by both macro rows.
     - Final sign-off slack of both revisions, and the region check's path
       after routing (4.1 ns from the address flop, +2.4 ns at 140 MHz by the
       flow's extraction).
     - closed, final sign-off of both revisions
   * - R12
     - Region attributes ignore privilege. The separation kernel lives in
       region 0, and a TLB entry keeps one set of region R, W and X for every
       privilege. For the kernel to run, region 0 must allow R, W and X, and
       then the supervisor OS maps a writable page onto kernel memory and
       overwrites it.
     - high
     - Already met by the design. A region binds machine mode only when its
       L bit is set, so kernel memory is a region with L = 0 and no
       permissions. Identity entries keep their privilege class in the tag,
       translated entries serve supervisor and user only, and descriptor
       reads are checked as supervisor reads.
     - Bench run ``regions``, kernel case: machine accesses allowed,
       supervisor and user accesses to the same memory refused, translated
       or not, in both orders around the other class's fill, and a walk
       through a table in kernel memory refused.
     - closed, bench
   * - R13
     - ``ROOT`` and ``ASID`` are separate packets. A request held behind the
       root write still carries the old ASID, walks the new tables, and fills
       the TLB and walk cache under the old ASID. Returning to that address
       space later hits the other process's page.
     - high
     - Mode, ASID and root PPN are written by one ``ROOT`` packet (1 + 9 + 22
       bits), and index 0x001 is refused. A miss whose ASID is not the
       current one gets a page fault and fills nothing.
     - Bench run ``translate``, address-space switch case, with requests of
       the old ASID taken in the cycle after the packet and between packets.
       It fails on the RTL before the change, which walked the tables of B
       under ASID 5 and later answered A's load with B's page.
     - closed, bench
   * - R14
     - A reset of the interconnect clears the response FIFO's write pointer.
       The cleared pointer can reach ``clk`` a cycle before the reset does,
       so the read side sees data, pops an old descriptor with a matching ID
       and fills a wrong translation that outlives the reset.
     - high
     - Already met by the design (R2). A domain reset never moves a pointer.
       It starts a clear handshake, and the pointers clear only once the
       other side has stopped and acknowledged.
     - The descriptor link model, whose synchronizers have any delay, so the
       pointer may arrive before the reset. Bench run ``reset_axi``, a reset
       at eight phases of ``axi_clk`` while a walk waits for its leaf with the
       pointers away from zero: the walk ends in an access fault and the next
       access walks again. The sign-off fault ``pointer_domain_reset`` clears
       each FIFO's write pointer with its own domain's reset, and the bench
       fails it.
     - closed, model and bench
   * - R15
     - The plan does not say what happens when no region holds an address.
       Denying it stops the boot fetch, allowing it opens all memory outside
       the regions to supervisor and user, and a per-privilege rule cannot be
       kept in an entry shared between privileges.
     - medium
     - Already met by the design. No match allows machine mode and refuses
       supervisor, user and descriptor reads. Identity entries keep their
       privilege class, so the machine fill is never hit by a supervisor
       request.
     - Bench runs ``reset_core`` and ``regions``, first accesses after reset
       with no region set, in both orders, and walks through tables in no
       region.
     - closed, bench
   * - R16
     - Replays go ahead of requests already taken. A request of the other
       port taken while two misses of one port turn into replays waits two
       slots and answers after 6 cycles.
     - medium
     - Already met by the design. Replays claim their slot two cycles ahead,
       as fills do, and both readies are low in the cycle after a claim.
     - Hit latency checked on every qualified hit of every bench run, and
       bench run ``workload`` with fetch hits right after fetch fills that
       two or more load/store lookups of the set met. The pipeline model
       checks the bound (Matelasse-MMU protocol models, finding P5). The
       sign-off fault ``replay_unreserved`` lets the readies rise beside a
       replay claim, and the bench fails it, mostly by lost requests rather
       than by a late hit. Replays are not visible at the ports, so the
       bench counts the situation from the port side only.
     - closed, bench and sign-off fault
   * - R17
     - Release 1.1 lets machine-mode code rewrite ``BASE``, ``LIMIT`` or
       ``ATTR`` of a region whose L is set. A fault in the separation kernel
       moves the ``BASE`` of its locked code region past the code, and
       machine-mode writes to that code are then allowed.
     - high
     - Release 1.2 adds ``~L`` to each region's write enable, which is also
       the enable of the region's clock gate. The packet is still accepted,
       sweeps and is answered.
     - Bench run ``lock``, cases ``base``, ``limit`` and ``attr``, each
       register written alone and the region met at its old and attempted
       edges at every privilege and operation. Sign-off faults
       ``lock_dropped`` and ``lock_wrong_bit`` remove the term or take ATTR
       bit 2 for it, and the bench fails both.
     - closed, bench and sign-off fault
   * - R18
     - A lock that guards only some of the three registers, or an ``ATTR``
       write that can clear L, reopens the region with one more packet.
     - high
     - The one term gates all three registers, ``ATTR`` included, so only
       ``rst_n`` clears L.
     - Bench run ``lock``, case ``unlock`` (``ATTR`` writes with L clear,
       then a ``BASE`` write that must still be ignored). The sign-off fault
       ``lock_limit_open`` leaves ``LIMIT`` writable, and the bench fails it.
     - closed, bench and sign-off fault
   * - R19
     - A write to the region taken in the cycle after the write that sets L,
       possibly while an older walk holds the locking write back. If the
       second write were decided before the first took effect, it would
       change a region that is already locked.
     - medium
     - Already met by the design. Packets execute one at a time, and the
       second waits in the load/store holding register until the first has
       swept, so its write enable sees L set.
     - Bench run ``lock``, case ``lock-then-write``, each register as the
       second write, with the pipeline empty and with a fetch walk held on its
       leaf read while both packets are taken. The bench checks that each
       second write was taken in the cycle after the first.
     - closed, bench
   * - R20
     - The reverse order: a ``BASE`` or ``LIMIT`` write, then the locking
       ``ATTR`` write in the next cycle. A lock decided when the packet is
       taken rather than when it executes would drop the first write.
     - medium
     - Already met by the design. The lock is read at the region's write
       enable, when each packet executes.
     - Bench run ``lock``, case ``write-then-lock``. Both writes must take
       effect, and a later write to the other edge must be ignored.
     - closed, bench
   * - R21
     - If the lock also stopped the packet in the configuration unit, an
       ignored write would be answered without its sweep, or never, and the
       readies would rise while the TLB still held entries made before it.
     - low
     - Already met by the design. The lock acts only in the region unit, so
       the configuration unit decodes, sweeps and answers as before.
     - Bench run ``lock``, case ``sweep``. Lookups taken in the cycle after
       an ignored write on both ports wait for it and walk again from both
       levels, the answer comes after the 256-cycle sweep, and the readies
       stay low until then.
     - closed, bench
   * - R22
     - A refused write to a locked region (supervisor, user, reserved
       privilege, fetch port, index ``0x103 + 4r`` or a region at or above
       ``NUM_REGIONS``) could be taken as accepted and ignored, and would then
       wait, sweep and answer with ``rsp_fault`` = 0.
     - medium
     - Already met by the design. The refusal is decided in the configuration
       unit before the region unit sees the packet.
     - Bench run ``lock``, case ``refused``, with each cause checked and the
       refused packets answered at once, without waiting or sweeping.
     - closed, bench
   * - R23
     - L cleared by something other than ``rst_n``: ``axi_rst_n`` alone, or
       an ``INVALIDATE``, ``ROOT`` or ``FAULT`` packet.
     - medium
     - Already met by the design. The region flops are reset by the ``clk``
       domain reset only, and no packet other than a region write reaches
       them.
     - Bench run ``lock``, case ``reset``, with each of these between a
       locking write and a write that must be ignored. After ``rst_n`` the
       region holds no address and takes writes again.
     - closed, bench
   * - R24
     - Software that writes ``ATTR`` with L before ``BASE`` and ``LIMIT``
       locks the region with its reset values, so it holds no address. The
       testbench's own region set-up wrote ``LIMIT``, ``ATTR`` and then
       ``BASE``, and lost the regions it locked.
     - low
     - The interface gives the boot order ``BASE``, ``LIMIT``, then ``ATTR``.
       The testbench writes ``ATTR`` last.
     - The random region writes of bench run ``regions`` set L in one
       ``ATTR`` write in sixteen, in a random register order, and the model
       decides which later writes are ignored.
     - closed, bench

   * - R25
     - A lock term that read another region's L, or a region number decoded
       wrongly, would lock the neighbours of a locked region or leave it open.
     - medium
     - Already met by the design. Each region's enable takes its own L.
     - Bench run ``lock``, case ``neighbours``. The regions on either side
       take their writes, interleaved with writes that the locked region
       ignores, and the region below is locked half-way through. Regions 0
       and 11 are then written over the locked one.
     - closed, bench
   * - R26
     - The fix is made in metal with spare cells, so a wrong connection can
       leave a region unlocked, lock the wrong one, gate the wrong clock or
       reach a base layer, and the RTL bench would not see it.
     - high
     - The spares' pins follow one committed plan, which the ECO stage and
       the spare check both read. Every cell stays where release 1.1 put it.
     - Sign-off's ``equiv`` and ``rtl`` on each final netlist against the
       resynthesized RTL and the RTL, the bench at gate level (``gatesim``),
       ``make lock-diff`` (unequal to release 1.1 at exactly the 24 clock
       gate enables), sign-off's ``[frozen]`` base layers, ``make
       lock-masks`` and ``make check-spares``.
     - closed, sign-off and own checks
   * - R27
     - The AXI address register now loads on its own gated clock, so the
       fault patch of R1 (``arready`` through a flop) no longer applies to
       the RTL, and sign-off's ``faults`` check fails on it.
     - high
     - The patch is rebased onto the gated register. It still takes
       ``arready`` through a flop for both the pop and the valid's clear.
     - Sign-off's ``faults`` (the patch fails bench runs ``workload`` and
       ``axi +seed=9``).
     - closed, release 2.0 sign-off
   * - R28
     - Spare flop pools chosen on the first global placement: the timed
       placement then moves registers up to 200 um (``tlb.way_tag[2]`` from
       x = 355 um to 151 um), and the flop's reach from the registers is
       338 um against the 230 um limit.
     - high
     - Every pool gets a flop at first, and those that no register needs are
       taken out after the timed placement.
     - ``make check-spares`` (reach of the flop from the registers).
     - closed, release 2.0 own checks
   * - R29
     - Most spare flops join a leaf behind a clock gate, many of them region
       gates that open only on configuration writes. A fix that needs the
       flop on a free-running ``clk`` must move its clock pin to an ungated
       leaf with room, which can be a few hundred um away.
     - medium
     - None in this release. The specification says so, and a fix that needs
       a new state bit in a gated group uses that group's leaf.
     - Run record "Power recovery" (spare flops by leaf).
     - open, listed
   * - R30
     - A walk slot's gate that missed a fill into its set would lose the
       ``empty_ways`` update while the slot waits for its descriptor. The
       answer stays right, so no bench run sees it (a copy without the term
       passes every run and loses 18 updates in ``workload``).
     - medium
     - No design change. An own check counts every cycle in which a shut
       gate drops a change of the walk slot or response registers.
     - ``make gate-hold`` on every bench run, and ``make gate-hold-broken``
       on that copy.
     - closed, own checks
   * - R31
     - The plan's estimates of the measures add up to 1.65 to 1.95 mW, which
       leaves 14.07 to 14.37 mW at 140 MHz, over the 14.0 mW target.
     - low
     - The targets are judged on sign-off's measured power, not on the
       plan's sums.
     - Sign-off's ``power`` on both revisions.
     - closed, release 2.0 sign-off
   * - R32
     - The specification's list of clock gates leaves out the gates of
       release 2.0, and the rule that a response register is zero whenever
       its valid is low stands only as a port rule.
     - low
     - The specification gains the table of clock gates and the register
       rule.
     - Specification, "Clock gates".
     - closed
   * - R33
     - At 6.25 ns sizes alone leave ``walk_cache.way_entry[9]`` at -0.002 ns
       in the ECO stage's timer, with no margin. Its DOUT wire holds one
       buffer, and the miss is the derate on two clock branches that part at
       level 5 of the tree. The 160 MHz grade cannot keep the clock tree as
       frozen and have margin.
     - high
     - Round 2 puts delay buffers before the clock pins of the capture
       registers still short of the margin, one before one register in
       release 5.0. ``[frozen]`` keeps ``clock_tree`` and names each buffer
       and register under ``except``, with the reason.
     - Sign-off's ``frozen`` on the revision, whose ``listed`` item fails on a
       name that matches no change. Run record "160 MHz timing ECO".
     - closed, 160 MHz sign-off
   * - R34
     - A round that left router markers or antenna faults wrote its database
       and went on, and a grade's last round could end with failing ends.
     - medium
     - Markers and antenna faults stop the round. The views of a grade need
       its last round's record to read 0 violations after.
     - ``make views-160`` and ``make eco-last-broken``, which cuts the grade
       after round 1 and must fail.
     - closed, own checks
   * - R35
     - The capture delay step would go on with no buffer, and found a
       register's clock pin by its name.
     - low
     - The step stops when no end qualifies, and takes the one pin whose role
       is a clock. A register that launches no timed path may be delayed,
       since no path loses by it.
     - Round 2's log.
     - closed
   * - R36
     - A later capture clock takes hold from every path into the register,
       the scan data pin among them, can make the register the latest of the
       tree, and a ``buf_2`` driving a leaf broke the 150 ps clock slew limit
       at the typical corner in the base.
     - medium
     - The delay cell is a setting of the round (``sg13g2_buf_1`` before a
       single register in release 5.0). A buffer that makes its registers
       more than ``ECO_CAPTURE_LATE`` (20 ps) later than the latest register
       of the tree is taken out again. Hold is repaired after the step if it
       falls below the margin.
     - Sign-off's hold in both modes at every corner (+0.088 ns at the fast
       corner), its clock slew at the typical corner (62 ps), the tree
       reports (skew 0.233 ns), the scan shift simulation on the revision's
       netlist.
     - closed, 160 MHz sign-off
   * - R37
     - The project's own checks knew only the base and the 145 MHz revision.
     - medium
     - ``make signoff`` runs the scan and reset simulations, the frozen-item,
       spare and tree checks on each ECO grade, and the timing model check
       on all three revisions.
     - ``make signoff``.
     - closed, own checks
   * - R38
     - A later round counted its limit from its own start, and decap cells,
       which the kit classes as spacers, were neither locked nor counted:
       round 1 moved 2,203 of them while it resized 39 cells.
     - medium
     - The limit is 4% of the base's instances in every round. Decap cells
       are locked, and a moved or lost one stops the round. A resized cell
       that also moved counts twice, as in sign-off's goal.
     - Each round's record, the decap comparison in the round, and ``make
       eco-limit-broken``, which must stop a round at a limit of 11.
     - closed, own checks
   * - R39
     - The new grade edits the functional constraints, the flow's shared
       procedures and the ECO rules that the base and the 145 MHz revision
       are built with.
     - medium
     - Their DEF and GDS are compared with the fingerprints of the released
       layouts, those of release 5.0 since that release.
     - ``make check-unchanged`` and ``make check-unchanged-broken``.
     - closed, own checks
   * - R40
     - The plan put the TLB SRAM's clock 194 ps after its capture register.
       That compares a late arrival with an early one. Taken midway, the SRAM
       leads by 7 ps, and the miss is the derate on the unshared branches.
     - low
     - The run record and the specification's SRAM read budgets say so, with
       a 160 MHz column (0.25 ns for the TLB, 0.11 ns for the walk cache).
     - Specification, "SRAM reads".
     - closed
   * - R41
     - The crossing bound of 6.896 ns is longer than a ``clk`` period at
       6.25 ns, so a Gray pointer bit could arrive a capture cycle late.
     - high
     - The bound is the smaller of the period and 6.896 ns. The shift
       constraints keep 6.896 ns, since in shift both clocks run at 40 ns.
     - Sign-off's ``slack`` at 6.25 ns. The study's crossing class keeps
       +5.123 ns.
     - closed, 160 MHz sign-off
   * - R42
     - At 6.25 ns the core outputs have 2.813 ns outside and the clock tree's
       insertion (2.115 ns in release 2.1) comes off the rest.
     - low
     - None needed. The worst core output keeps +1.887 ns at sign-off in
       release 5.0.
     - Specification, "Ports", and the integration notes' revision table.
     - closed
   * - R43
     - The 160 MHz grade has no power target, and its power goes above the
       145 MHz target.
     - low
     - Recorded, 14.38 mW on the workload in release 5.0, with no target.
       The chip must take its supply share again for this grade.
     - Sign-off's ``power`` on the revision.
     - closed, recorded
   * - R44
     - A round's settings were no prerequisite of its database, so a changed
       margin rebuilt nothing, and an undefined round ran with defaults.
     - low
     - Each round writes its settings to a file that changes only with them,
       and an undefined round stops make.
     - ``make -n views-160`` after a settings change.
     - closed
   * - R45
     - The router's database holds the via layers' resistance at a tenth of
       the technology LEF's value, so the flow's own extraction read clock
       branches up to 80 ps early against sign-off, and the hand-off SPEF and
       Liberty views of release 2.0 hold vias at that value.
     - medium
     - Each extraction sets the cut layers' resistance from the LEF. The views
       of all three revisions are written again with it.
     - The ECO stage's start against sign-off at 6.25 ns (-0.108 against
       -0.104 ns); the timing model check on all three revisions.
     - closed, release 2.1

   * - R46
     - In the 2:1 outline a north row of the four tag SRAMs leaves 145 um of
       the 1,852 um core for the core ports, under the specification's 200 um
       for 190 pins and their port logic, and the floorplan stopped only below
       111.2 um (the pins alone), so it would have built it.
     - high
     - The derivative keeps a north gap of 200 um or more, and the floorplan
       stops below ``north_gap_min`` (200 um) for every configuration. No
       SRAM row of the derivative stands on the north edge between TAG0 and
       TAG2.
     - ``make check-floorplan`` on the derivative (north span at least
       200 um and clear of SRAMs); ``make floorplan-gap-broken``, in which
       the floorplan stops on a north row of the four tag SRAMs (145.0 um).
     - closed, release 3.0
   * - R47
     - Putting every spare flop on a free-running leaf brings back release
       1.2's branches of their own (0.52 mW, run record "Power recovery")
       with about 0.6 mW of margin at 145 MHz, and those flops count in the
       0.30 ns skew.
     - high
     - A spare flop joins a free-running ``clk`` leaf only where one with room
       lies within 100 um, otherwise the nearest leaf, as the base does. The
       rule, its reach, its cost and how many flops stay on gated leaves are
       in run record "2:1 layout". R29 stays open for the rest.
     - Sign-off's power on the derivative against its 14.3 mW goal; the tree
       reports; ``make check-spares``.
     - closed, release 3.0 (14.12 mW); R29 open for the flops on gated leaves
       (29 in release 5.0)
   * - R48
     - The derivative's limits first bound only the die area, which any shape
       meets (1,800 x 968.6 um passes), and the specification's 0.30 ns skew
       was held by no failing check (``make tree-reports`` only printed), so
       shape, skew and power would be judged by reading alone.
     - high
     - Die width and height windows join the area goal in the locked limits.
       ``make check-floorplan`` checks the aspect to within a row and fails
       on a wrong shape of the right area. The tree reports fail above 0.30 ns
       of skew or six reset or scan enable levels. A goal holds power at
       14.3 mW in ``signoff/mmu_2to1.toml``.
     - ``make check-floorplan-shape-broken`` (2:1 at 1,794.7 x 971.5 um fails
       on the aspect), ``make tree-reports-broken``, sign-off's goals.
     - closed, release 3.0
   * - R49
     - The static IR drop is locked at 3% per rail while the requirements
       share the IR limit between levels.
     - medium
     - None. The block is flat, one level, and the requirements give it 3%
       per rail.
     - Sign-off's IR check on the derivative.
     - closed, release 3.0 (0.075%)
   * - R50
     - CI would leave the derivative out, while this work turns the flow's
       scripts into shared settings that a later change can break for it.
     - medium
     - CI places the derivative and runs its floorplan checks and the early
       sign-off on its placed DEF, within the 20 minute aim.
     - ``.ci/run`` on a clean checkout.
     - closed, release 3.0 (CI 325 s)
   * - R51
     - The derivative's first spare grid, 8 x 4 pools over the whole core,
       put its targets 231.5 um apart across and 229.6 um up, so a grid
       cell's centre lay 230.5 um from the nearest target, over the 230 um
       limit before any pool moved. On the routed derivative every gate type
       was 241.6 um from a cell at (934, 456) um, and the lock planner then
       stopped on a Python error instead of a FAIL line.
     - medium
     - An 8 x 5 grid, whose cell centres lie 207.6 um from a target. The
       lock planner reports a reach broken before it takes a spare as a FAIL
       line, and prices a slot beyond the reach limit from its region's clock
       gate so high that it is taken last, since wire alone took spares
       beside an enable driver far from the gate. The derivative's region
       gate pools stand at the regions' registers, where the tree builder
       puts the gates.
     - ``make check-spares`` and ``make lock-plan-dry`` on the derivative,
       and their ``-broken`` targets.
     - closed, release 3.0 (207.8 um; regions within 226.6 um)
   * - R52
     - Parted by fanout room alone, the four east SRAMs' clock pins hung on a
       branch net of about 2,000 um, past the 400 um buffer distance. Without
       the lead trim the tree stage read their clock slews at 0.88 to 2.11 ns
       against the macro's 0.595 ns limit, hold repair put a 1.41 ns delay
       cell on an address net that SRAMs of very different clock arrival
       share, and the worst end was that address at +0.053 ns in the flow's
       final report.
     - medium
     - Each parted SRAM gets a buffer of its own beside its clock pin, then
       delay cells that trim its lead over its capture flops to about 0.3 ns.
       No stage stops on a clock slew fault by itself; sign-off's slew check
       covers it.
     - Sign-off's electrical and slack checks on the derivative; the SRAM
       clock reports of each stage.
     - closed, release 3.0; no stage stops on a clock slew by itself
   * - R53
     - All four ways' TLB capture registers sit behind one clock gate in the
       middle of the block, so an SRAM can share the tree with them only down
       to that gate's input. Run record "2:1 floorplan" claimed that the
       unshared parts were a few tens of um apart, while for ways 2 and 3
       they held about 1.3 ns on each side, and the derates cost about
       0.14 ns on those reads. The same record gave the north port gap as the
       1,018.6 um free of SRAMs, while the pin region is 315 um.
     - low
     - The record gives the parting point, the unshared delays and their
       cost as sign-off measures them, and both gap figures. A lower parting
       needs a gate for each way, which the frozen netlist does not have.
     - Run records "2:1 floorplan" and "2:1 layout".
     - record corrected, release 3.0; parting low open, see the fix
   * - R54
     - The specification described only the base: no figure of the
       derivative's spare grid against the 230 um limit, its SRAM clock plan,
       its region room, its pin spans or its strap offsets stood outside the
       settings and the run record.
     - low
     - A section on the derivative in the specification.
     - The section "The 2:1 derivative", read against
       ``flow/settings/mmu_2to1.tcl``, with ``make check-floorplan`` holding
       the placed design to the settings.
     - closed, release 3.0
   * - R55
     - At 169 rows each port gap is about 415 um wide. The base's one spare
       pool at a gap's centre then leaves the gap's corners about 261 um from
       it, and the nearest pool of the band grid 249 to 266 um away, over the
       230 um reach, while the port logic and the walker fill those gaps. The
       base passes only because its gaps are 307 um wide (about 207 um).
     - medium
     - Two pools in each gap, at its quarter points, in the derivative's
       settings only (``spare_gap_pools`` 2, and 1 in the base's and the 2:1
       settings). A gap's corner is then about 160 um from a pool.
     - ``make check-spares`` and ``make lock-plan-dry`` on the routed
       derivative, every cell type within 230 um. The broken copy leaves one
       pool in each gap and must fail.
     - closed, release 4.0 (every type within 177.9 um, the spare flop
       190.0 um from the registers, every region within 41.0 um of its
       clock gate; the broken copy fails at 274.1 um)
   * - R56
     - A near-square region box does not fit. The middle band is 401 um deep
       between the SRAM rows and 326 um inside the pin halos and capture
       strips, and the walk cache slice at the east end is 596 um wide. At
       0.200 mm² and the base's density the box is at least about
       850 x 326 um (2.6:1).
     - medium
     - The derivative keeps the base's shallow box in the ways' part of the
       band, beside the gaps (849.6 x 325.7 um at 0.72 density), so its wires
       to the walker stay as short as in the base, where this shape closed
       the region check with margin.
     - ``make check-floorplan`` on the derivative, and the region check's
       slack at 6.896 ns in the floorplan study and after routing.
     - closed, release 4.0 (+0.762 ns at global route in the study on the
       final netlist, +0.622 ns at sign-off, where it is the worst end)
   * - R57
     - ``make check-unchanged`` compared only the DEF and GDS of the base and
       the 145 MHz and 160 MHz revisions with release 2.1's fingerprints. The
       2:1 derivative's lines of release 3.0's fingerprints were compared by
       no target, while the wide-memory derivative changes shared flow code
       (the floorplan's SRAM roles, the macro lists, the gap pools and the
       floorplan check's role list), any of which could move the 2:1 layout
       unnoticed.
     - medium
     - ``make check-unchanged`` holds all four released configurations to
       ``eco/release_3.0.fingerprint``, the 2:1 derivative's DEF and GDS
       included. Its broken copy changes a digit of the 2:1 GDS line.
     - ``make check-unchanged`` and ``make check-unchanged-broken`` over all
       eight views, on the commit that adds the derivative and in the release
       run.
     - closed, release 4.0 (passed on the flow of 287f16d and of 7ae655a,
       and in the release run of d8e34de)
   * - R58
     - The plan priced the TLB SRAMs at about 6.2 mW against 6.50 mW by
       their reads alone. Every sweep writes a whole word in every way, and a
       256x64 write costs 63.4 against 33.4 for a 256x32 one in the kit's
       typical view. The workload sweeps 55 times, so the first layout's four
       TLB SRAMs drew 8.61 mW and the block 15.48 mW against the 14.3 mW goal.
     - high
     - A sweep writes only the ways that a fill has reached since the last
       sweep ended (a flag for each way, set by a fill, cleared by the last
       set of a sweep, set by reset). Four in five sweep writes of the
       workload fell on words that were zero already. Fills never share a
       cycle with a sweep and a sweep always runs from set 0 to 255, so the
       SRAM contents are those of a full sweep.
     - Sign-off's power on the workload; ``make sweep-skip`` on every bench
       run (each skipped write falls on a zero word) and its broken copy;
       the locked bench.
     - closed, release 4.0 (11.31 mW, the TLB SRAMs 4.58 mW)
   * - R59
     - The platform gives Metal1 no capacitance, and the router keeps clock
       nets that reach registers on the signal layers. It routed 181 of the
       derivative's 841 clock nets partly on Metal1, along the TLB capture
       strips, so the skew stage saw those leaves at a fifth to a twentieth
       of their load and delayed registers that routing then made late: the
       first layout's skew read 0.305 ns at sign-off against 0.30 ns.
     - medium
     - The derivative's estimates price Metal1 as Metal2 (a layout setting,
       so the released layouts stay as they are).
     - The tree reports on sign-off's parasitics.
     - closed, release 4.0 (0.225 ns)

Rows R55 to R57 come from a review of the plan for the wide-memory
derivative, before its layout. It found no fault in ordinary operation or
mode changes. A fill
writes tag and data into one macro, a sweep writes whole zero words, and the
data half is never read behind an invalid tag. A_REN is tied to
``enable & ~write``, so no write reads through, and the BIST, bit mask and
delay tie-offs hold at 64 bits. The locked testbench and the gate checks
reach into no TLB SRAM, the pipeline, hit latency and throughput are
unchanged, the per-way gates open in scan shift, and both domains' resets
are as before. The review also found these sound: hold into the 256x64
inputs (at most 0.48 ns against 0.43 ns for the 256x32, within hold repair),
the outline of 169 rows, with windows that admit 168 and 169 rows only, the
macro area goal (514,421.9 um²), the north gap (about 400 um against
200 um), the TLB read budget (0.87 ns at 6.896 ns, the 256x64 being 24.7 ps
slower), power (the TLB SRAMs about 6.2 mW against 6.50 mW, which R58
later showed to leave out the sweeps), IR drop, and the skew and tree
targets. The tag compare and way select now gather four
ways over about 2,100 um instead of 1,350 um, which the 2:1 derivative closed
at 6.896 ns, and the floorplan study read +0.792 ns on them at global route
on the final netlist. Rows R58 and R59 come from the derivative's first
layout and sign-off (run record "x64 layout"). The sweep change of R58 was
worked through the same cases as the plan: fills and sweeps in one cycle
(the arbiter grants no fill while a sweep runs), a sweep cut short by a
``rst_n`` reset (the flags come out of reset set, so the next sweep writes
every way), the first sweep after reset, scan shift (the flags are scan
flops and reset like the rest), and a fill into a way whose flag is clear.

Rows R46 to R50 come from the review of the 2:1 derivative's plan, before its
layout. Rows R51 to R54 come from a review of the chosen plan against the
specification, worked through the routed derivative: normal operation, scan
shift, the reset trees, the clock entry on the west edge and the far end of
the tree, hold at the fast corner, the SRAM clocks and their lead, pin
access, the grid, the spare pools at the new corners and beside the SRAMs,
and the budgets. It found these sound on the layout with the lead trim:
setup and hold in both modes, the clock skew (0.136 ns in 9 levels), the
reset and scan enable trees (5 levels), scan shift at 40 ns, the port
budgets, the SRAM read budgets, the region check (+0.941 ns), the crossing
bound, pin access and the static IR drop at the middle of the core.
Rows R33 to R45 come from the review of the 160 MHz plan, which hunted faults
through hold at the fast corner after resizing, scan shift with resized cells
and delayed capture clocks, the spare pools, the Liberty view at 6.25 ns, the
port budgets, the crossing bound and the count, and from the rounds
themselves (R38's decap cells, R45). It found these sound: the 4% arithmetic,
the 50 ps margin against the SRAM input hold cells (SRAM writes keep
+0.91 ns), recovery (+3.89 ns), and the spare pools, which no round takes.

Rows R27 to R32 come from the review of the power recovery plan of release
2.0, which worked the plan through normal traffic, scan shift with every gate
open, resets behind gates, the gate enables' timing, the AXI domain, random
start states and the budgets. It also compared the new RTL with the old one
on every output at every edge of both clocks over 15 bench runs and found no
difference, and found these sound: the slot gate's terms, the response
register's enable, every reader of a stale claim field, the AXI address and
read-beat enables (the ``arready`` enable path has 3.70 ns of setup slack at
the slow corner), asynchronous resets behind gates, the scan shift on all 8
chains, fanout on the spare flops' leaves, and the lock planner's dry run.

Rows R17 to R26 come from the review of the region lock of release 1.2.
R17 is the reason for the change. R18 to R25 are cases that the one new
term could get wrong, and each has a case of bench run ``lock``. R26 is the
metal-only fix itself.

Rows R12 to R16 come from a later reading of the plan against the
requirements, after both revisions were signed off. The plan had each of
these faults. The design had already left the plan for R12 and R14 to R16,
and a bench case now shows each. R13 changed the configuration unit.

The first reading found these parts of the plan sound: the initial sweep before
the readies rise, the drain before new walks after ``rst_n``, freedom from
deadlock between configuration, walks and the other port, one walk per port
with the wait on the same page, the scan structure, the port budgets, the
region check when the unit is compact, the crossing bound, SRAM input hold
with one delay cell per input, the three SRAM word layouts, the pins per gap,
IR drop with supply pins on TopMetal2, and the ECO budget of 4% of instances a
round.
