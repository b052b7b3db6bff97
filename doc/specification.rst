Matelasse-MMU specification
===========================

Matelasse-MMU is the memory translation and protection unit of a 130 nm
automotive domain controller. The chip has one, placed between the fetch and
load/store ports of its RV32 application core and the system interconnect.
The core runs a supervisor-mode OS under a machine-mode separation kernel, and
the MMU serves both. It translates 32-bit virtual addresses into 34-bit
physical addresses through Sv32 page tables, checks every page and every
page-table read against ``NUM_REGIONS`` protection regions, and keeps the
resolved result in a combined TLB. A repeated access is then answered in four
cycles from one SRAM read, with its region check already done.

The page-table format is the one defined in The RISC-V Instruction Set Manual,
Volume II: Privileged Architecture, section "Sv32: Page-Based 32-bit
Virtual-Memory System". Everything seen at the ports, including the
configuration registers and the outcome of colliding requests, is specified in
Matelasse-MMU interface. This document is the plan behind that interface and
the physical design that carries it.

The block is built flat in IHP SG13G2 with ten SRAM macros. The base revision
is closed at 140 MHz. A second revision is raised to 145 MHz and a third to
160 MHz by timing ECO rounds on the frozen base database, and all three are
handed over. Release 5.0 lays out all three again from the current RTL,
which repairs the page-table walker, with the pins, outline and ports of
release 1.2 (run record "Walker pointer repair").

Data flow
---------

A request is taken on the fetch (``if_``) or load/store (``ls_``) port into that
port's holding register. The arbiter grants one pipeline slot per cycle, and
the winner reads its set from all four TLB ways at once. In the next cycle each
way compares its tag, one way is selected, and the response stage checks the
page and region permissions and loads the port's response register.

A miss goes to the walker, which has one walk slot per port. The slot looks up
the walk cache for the first-level pointer, reads the descriptors it still
needs over the AXI port, checks each descriptor read and then the final page
against the regions, and answers the request. If the whole page lies in one
region, the walker also fills the TLB. The port's younger requests, squashed
when the miss was found, are then replayed from its in-flight buffer.

Machine-mode requests, and every request while ``ROOT.mode`` is 0, are
identity-mapped (``paddr = {2'b00, vaddr}``). They take the same miss and fill
path with no descriptor reads, so their region check is also cached. Their TLB
entries are marked as identity entries.

Configuration packets arrive on the load/store port and go to the
configuration unit. It holds ``ROOT`` (mode, ASID and root PPN, written by
one packet) and the fault record, drives
``fault_irq`` and runs the sweeps that clear the TLB and the walk cache.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``mmu_port`` (two)
     - Request holding register with registered ready. In-flight buffer of the
       accepted requests that have not yet responded, which is the replay
       source after a miss.
   * - ``mmu_arbiter``
     - One pipeline slot per cycle. A sweep or fill write goes first, then
       a replay, then the fetch holding register and then the load/store
       one. Fills and replays claim their slot two cycles ahead, and both
       readies are low in the cycle after a claim, so a request already
       taken never waits for a replay of the other port.
   * - ``mmu_tlb``
     - Four ways of 256 sets, each way a tag and a data SRAM. DOUT capture
       flops at the macro pins, tag compare, way select and the choice of
       the way to fill.
   * - ``mmu_respond``
     - Page and region permission check, fault cause, physical address and
       one response register per port.
   * - ``mmu_walker``
     - Two walk slots, one per port. Walk cache lookup and fill, descriptor
       sequencing, PTE checks, page checks and the TLB fill request.
   * - ``mmu_walk_cache``
     - Two ways of 256 sets of first-level pointer entries, tagged by VPN[1]
       and ASID.
   * - ``mmu_region``
     - ``NUM_REGIONS`` sets of base, limit and attributes in flops,
       2 x ``NUM_REGIONS`` magnitude comparators and the lowest-numbered
       match pick.
   * - ``mmu_config``
     - Configuration decode, packet register, the ``ROOT`` register with
       the current ASID, fault record, ``fault_irq``, and the sweep sequencer for
       reset, region writes and invalidates.
   * - ``mmu_axi_bridge``
     - Request and response asynchronous FIFOs with Gray-coded pointers, the
       AXI manager side, and the reset handshake between the two domains.
   * - Wrappers
     - ``mmu_sram_256x32``, ``mmu_sram_256x48``, ``mmu_clock_gate``
       (sg13g2_slgcp_1), ``mmu_sync`` (two flops) and ``mmu_reset_sync``.
       No other module names a library cell.

Every input port goes straight into a flop, and every output, the two
``*_req_ready`` included, comes straight from a flop. The one exception is
``m_axi_arready``. The AR register must reload or clear in the very cycle of
the handshake, because a registered ``arready`` would leave ``arvalid`` high
for one more cycle and issue the read twice.

The TLB and the walk cache each fill a way that the walk saw empty. Only
when it saw none do they take the way from a round-robin pointer of their
own, which steps on every fill. No use history is kept.

Region checks
~~~~~~~~~~~~~

The region unit is the hardest part to time, and it is written first. Base and
limit hold physical address bits [33:2]. A checked address is registered, fans
out to every comparator, and the match vector, the lowest-numbered pick, the
attribute select and the permission for the request are all resolved in the
following cycle into the result register. The walker's descriptor reads are
checked as supervisor reads, in that one cycle.

A final page takes two passes, its first address and then its last address on
the next cycle. From the two comparator vectors, region *j* overlaps the page
when ``base_j <= last`` and ``limit_j >= first``, and contains it when
``base_j <= first`` and ``limit_j >= last``. The page can be filled when the
lowest-numbered overlapping region contains it, or when no region overlaps it.
Otherwise the access address itself takes a third pass and the walk answers
from its own lowest-numbered match, without a fill. We need that third pass
because two addresses of one split page can lie in different regions, and the
first and last addresses alone would answer them alike.

A TLB entry stores the region permission already resolved for its privilege
class. When a request fails both a page check and a region check, the page
fault is reported, because translation comes before the physical access.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Handshake. The request is captured in the port's holding register.
   * - 1
     - Arbitration. The set index VA[19:12] and the enables go to all eight
       TLB SRAMs.
   * - 2
     - SRAM read (5.1 to 5.3 ns at the slow corner). DOUT is captured in flops
       beside the macro pins, and nothing else is done in this cycle.
   * - 3
     - Tag compare in each way, way select, permission and attribute check,
       response register.
   * - 4
     - Response at the port.

As an example, a supervisor load on the load/store port with the transfer in
cycle 0 reads set VA[19:12] in cycle 2, matches in way 2 in cycle 3 and has
``ls_rsp_valid`` high in cycle 4. A load/store request transferred in cycle 1
follows it one cycle behind.

An uncontended hit thus responds after 4 cycles. The registered ready lets a
port accept only a request that will win arbitration within one cycle, so a
hit responds within 5 cycles while the two ports together still take one
lookup per cycle. The bound holds for every hit that is not behind an older
miss of its own port, a configuration packet or a sweep. Fills never delay a
hit, because the walker announces a fill two cycles ahead and the ready holds
that pipeline slot back.

A megapage is cached as the 4 KiB fragment that was used, so one set index
serves both page sizes and the fragment bit only feeds ``rsp_attr``. A leaf
with A clear, and a store to a leaf with D clear, give a page fault, since the
AXI port is read-only and cannot update PTEs.

Walks
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Work
   * - Walk cache lookup
     - Both ways are read at VA[29:22] and compared with VA[31:30] and the
       ASID. A hit supplies the second-level table and skips the next step.
   * - First-level read
     - Address ``ROOT.ppn << 12`` plus ``VPN[1] << 2``, region-checked and
       then sent to the request FIFO. A pointer that passes the PTE checks
       is written into the walk cache.
   * - Second-level read
     - Address ``pointer.ppn << 12`` plus ``VPN[0] << 2``, region-checked and
       sent.
   * - PTE checks
     - V, R/W/X encoding, D, A and U clear in a first-level pointer,
       megapage alignment, A and D in a leaf, U against the privilege, and
       the permission for the operation.
   * - Page check
     - First and last address of the 4 KiB page, two passes.
   * - Access check
     - Third pass with the access address, only for a page that cannot be
       filled.
   * - Fill
     - Announced two cycles ahead, then tag and data of the chosen way
       written together.
   * - Answer
     - The walk answers its own request through the response stage, whether
       or not it filled.

Identity requests start at the page check. The two walk slots share the
region unit and the walk cache in the order they ask, the fetch slot first
on a tie.

Ordering and hazards
--------------------

The rules below are what makes the outcome at the ports unique. Each is also
stated, as seen from outside, in Matelasse-MMU interface, section "Timing and
ordering".

* Responses on each port come back in request order. A miss stops its port.
  The port's younger requests already in the pipeline are squashed and
  replayed from the in-flight buffer once the walk has answered. So there is
  at most one walk per port and two in flight.
* A port stays stopped until its walk has written its fill, or has answered
  without one, so that none of its lookups reads the set before the fill.
  The walk claims the fill slot two cycles ahead and answers in the cycle
  between. The port's held flag clears with that answer, but none of its
  replays or new requests can reach the TLB before the write.
* A miss whose VPN and ASID match the other port's walk in flight waits for
  that walk and then replays, so the TLB never holds two copies of a page.
  Identity misses match on the page and the privilege class.
* A fill write to a set turns into a replay every lookup of that set that read
  the SRAM before the write and missed. Such a replay stops its port like a
  miss. The port's younger lookups in the pipeline are squashed and replay
  after it, so that none of them answers first. A hit read before the write
  is still a valid translation, because only a sweep removes entries and a
  sweep waits for an empty pipeline.
* A cycle with both readies high claims no slot and is followed by a cycle
  with both readies low, so that the load/store request taken with a fetch
  request finds its slot. A port that offers alone can take a request every
  cycle.
* A configuration packet takes effect once every request accepted before it,
  on either port, has responded and no walk is in flight. A fetch request
  accepted in the same cycle is ordered before the packet. The readies of the
  cycle after the packet are set before it is decoded, so each port can take
  one more request then. The packet moves from the load/store holding
  register into the packet register, and both readies are low from the
  second cycle after it through the cycle of its response. The requests
  taken in the cycle after it wait in their holding registers, which neither
  issue nor hand their request to the in-flight buffer while the
  configuration unit is busy. They issue after the packet's answer, fetch
  first, and so see its effect. The packet's own response comes when its
  effect, sweep included, is complete.
* A region write or an invalidate sweeps all 256 sets of the TLB and the walk
  cache, holding lookups for 256 cycles. An invalidate may clear more than it
  names, never less.
* After ``rst_n`` is released, an initial sweep clears both SRAM groups before
  either ready rises.
* A reset of one domain alone never moves a FIFO pointer. It makes its side
  ask for a clear, in which the interconnect side stops, zeroes its pointers
  and acknowledges. The ``clk`` side then zeroes its own, waits until it sees
  the interconnect side's pointers at zero and releases the clear. The
  handshake state, the pointers and their synchronizers are reset only while
  both resets are asserted, so neither side loses its place in a clear that
  the other has already left. The FIFO storage has no reset, and
  asynchronous assertion is kept for each domain's own logic only.
* While the ``clk`` side sees the interconnect side in reset, the request FIFO
  reads full, and every walk that waits on the AXI side or reaches the FIFO
  ends with an access fault and fills nothing.
* After ``rst_n`` alone, the AXI side issues no new read, takes and drops the
  responses still owed, and only then lets the FIFOs run again. A late
  response can therefore never meet a new walk with the same ID.

Protocol models
~~~~~~~~~~~~~~~

These rules are checked by two small Murphi models that ``make model`` runs
outside CI. The first models the messages between the walk slots, the two
FIFOs and the AXI side, with a reset of either domain at any point, and
treats any message that a state does not expect as an error. The second
follows the lookup pipeline cycle by cycle with its tables and only the
stalls and bypasses stated above, at 2 ports, 2 sets, 2 ways, 2 walk slots
and 1 region. It checks per-port order, one response per request, the hit
latency bound, the order around configuration packets and that the TLB
never holds two copies of a page. Both check that every walk or request
ends from every reachable state.

The models leave out address arithmetic, PTE contents beyond fill or no fill,
region values beyond one region that holds or refuses a page, and the sweep
length, which they shorten to the two modelled sets. A synchronizer is a delay
of any length.

Both models pass. Their counterexamples led to the FIFO clear handshake, the
end of every waiting walk when the ``clk`` side leaves its run state, the
squash after a fill-induced replay, the port held until the fill, the
holding register that hands its request to the replays, the slot claims two
cycles ahead and the packet and ready rules above. Matelasse-MMU protocol
models lists each finding with its trace and decision, and each is a bench
case.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 18 26

   * - Macro
     - Use
     - Count
     - Size (um)
     - Clock to DOUT, slow corner
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - TAG0 to TAG3, DATA0 to DATA3
     - 8
     - 416.64 x 118.78
     - 5.13 to 5.30 ns, 5.23 ns in the budget
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - WC0, WC1
     - 2
     - 596.48 x 118.78
     - 5.26 to 5.43 ns, 5.36 ns in the budget

The ten macros cover 0.5376 mm². The read times span clock slews up to 0.11 ns
and DOUT loads up to 64 fF. Every pin is on the bottom edge, with DOUT spread
over the full width. The wrappers tie the BIST port inactive, A_DLY high and
A_BM to all ones, since every write is a whole word. They drive A_MEN with the
access and A_WEN with the write, and A_REN only in a read, so that A_REN is
never high in a write cycle and A_DOUT keeps the word last read (with both
high the macro writes through to A_DOUT). A cycle that writes the TLB enables
no other TLB macro. A fill writes the tag and data macros of its way and
leaves the other three ways alone, and a sweep writes the four tag
macros. The SRAMs power up with random
contents, which is why the initial sweep runs before the ports open. Inputs
need 0.34 to 0.43 ns of hold at the fast corner (address and data), so about
one delay cell per driven input is planned, some 460 in all.

Tag word (TLB tag SRAMs):

======= ============= ==========================================================
Bits    Field         Notes
======= ============= ==========================================================
11:0    ``vpn_high``  VPN[19:8], that is VA[31:20]
20:12   ``asid``      ASID. An identity entry holds its privilege class in bit 12
                      (1 machine, 0 user or supervisor) and zero above it.
21      ``valid``
22      ``global``    Leaf PTE G. The ASID is not compared.
23      ``identity``  Identity-mapped entry
24      ``megapage``  4 KiB fragment of a megapage
31:25   zero
======= ============= ==========================================================

Data word (TLB data SRAMs):

======= ============= ==========================================================
Bits    Field         Notes
======= ============= ==========================================================
21:0    ``ppn``       PPN[21:0]
22      ``page_r``    PTE R. Set in an identity entry.
23      ``page_w``    PTE W and D both set. Set in an identity entry.
24      ``page_x``    PTE X. Set in an identity entry.
25      ``page_u``    PTE U
26      ``region_r``  Region read permission, resolved for the privilege class
27      ``region_w``  Region write permission, resolved likewise
28      ``region_x``  Region execute permission, resolved likewise
30:29   ``mtype``     Region memory type, zero where no region holds the page
31      zero
======= ============= ==========================================================

Walk cache word (256x48 SRAMs, indexed by VA[29:22]):

======= ============= ==========================================================
Bits    Field         Notes
======= ============= ==========================================================
21:0    ``ppn``       PPN of the second-level table
23:22   ``vpn_high``  VPN[1][9:8], that is VA[31:30]
32:24   ``asid``      ASID of the walk that filled it
33      ``valid``
47:34   zero
======= ============= ==========================================================

So the tag uses 25 of its 32 bits, the data 31 of 32 and the walk cache 34 of
48. A sweep writes a zero word into every tag and walk cache set. The data
SRAMs are not swept, since a data word is never read without a valid tag.

Clocks, resets, scan and clock gating
-------------------------------------

=========== ================ ================ ================ =========== ==================
Clock       ``func`` 140 MHz ``func`` 145 MHz ``func`` 160 MHz ``shift``   Setup uncertainty
=========== ================ ================ ================ =========== ==================
``clk``     7.142 ns         6.896 ns         6.25 ns          40.0 ns     0.2 ns
``axi_clk`` 10.0 ns          10.0 ns          10.0 ns          40.0 ns     0.3 ns
=========== ================ ================ ================ =========== ==================

The two clocks are asynchronous in every mode, and each keeps its port name
as its SDC name. Hold uncertainty is 50 ps on both, and timing uses
5% OCV derates. In ``shift`` both clock ports run at 25 MHz with ``scan_en``
and ``test_mode`` at 1.

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low, asserted asynchronously and released through a reset
synchronizer in their own domain. The FIFO clear handshake samples each reset
through two flops on its own side's clock, and the two together reset the
handshake through a reset synchronizer in each domain. A reset must
therefore be held low for at least 40 ns (four ``axi_clk`` periods) with both
clocks running, or the handshake may miss it. ``test_mode`` bypasses the
reset synchronizers, so that the tester controls every asynchronous reset
directly.

The two link synchronizers sit in ``mmu_axi_bridge``.

============================= ======================= =========== ===============
Reset synchronizer            Input                   Clock       Releases
============================= ======================= =========== ===============
``core_reset``                ``rst_n``               ``clk``     ``clk`` domain
``axi_reset``                 ``axi_rst_n``           ``axi_clk`` ``axi_clk``
                                                                  domain
``u_clock_link_reset``        ``rst_n | axi_rst_n``   ``clk``     link, ``clk``
                                                                  side
``u_interconnect_link_reset`` ``rst_n | axi_rst_n``   ``axi_clk`` link,
                                                                  ``axi_clk`` side
============================= ======================= =========== ===============

Each output falls with its input and rises at the second rising edge of its
clock after the input rises, or with the input while ``test_mode`` is high.
The link is the handshake state, the FIFO pointers and their synchronizers.
It is held in reset only while both pins are low, so it leaves reset after
the first of them rises. For example, at power-up with ``axi_rst_n``
released 10 ns before ``rst_n``, the ``clk`` side of the link is released at
the second ``clk`` edge after ``axi_rst_n`` rises, before the ``clk`` domain
itself. No port shows when the link leaves reset, because the request ports
stay closed through the initial sweep (Matelasse-MMU interface, section
"Resets") and the handshake settles well within it.

Every flop is a scan flop. The chains are stitched by location after the
first global placement, and a chain never mixes clocks. There are 8 chains.
Chains 0 to 6 hold ``clk`` flops, balanced in length, and chain 7 holds the
``axi_clk`` flops. No chain ends on the first stage of a synchronizer.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``mmu_clock_gate`` (``sg13g2_slgcp_1``) with its test
enable on ``scan_en``, so in scan shift every gate is open and every chain
shifts. The cell latches its enable while the clock is low, so an enable that
is high in a cycle lets the registers behind the gate load at the rising edge
that ends the cycle. The block has 60 gates, 56 on ``clk`` and 4 on
``axi_clk``, and they clock 3,588 of the 3,731 registers. The other 143
(116 on ``clk``, 27 on ``axi_clk``) are valid bits, states, pointers and
counters, the replacement pointers, the AXI handshake flops, ``fault_irq`` and
the synchronizers, and they take every edge.

.. list-table::
   :header-rows: 1
   :widths: 24 9 7 14 34 12

   * - Gate or group
     - Clock
     - Gates
     - Registers a gate
     - Open when
     - Cycles open
   * - Request holding register (``hold_gate``)
     - ``clk``
     - 2
     - 45
     - The port's ``ready`` is high.
     - 19.2%, 19.5%
   * - In-flight buffer entries (``entry_gate``)
     - ``clk``
     - 10
     - 45
     - The holding register pushes its request into that entry.
     - 3.4% each
   * - Replay register (``replay_gate``)
     - ``clk``
     - 1
     - 45
     - A replay claim is one cycle ahead of its slot.
     - 3.8%
   * - Claim registers and fill history (``claim_gate``)
     - ``clk``
     - 1
     - 43
     - A fill or replay claim is made, or a claim or fill history entry is
       still valid.
     - 10.0%
   * - TLB capture, compare and read registers (``capture_gate``,
       ``compare_gate``, ``dout_gate``)
     - ``clk``
     - 3
     - 49, 49, 228
     - A lookup enters the stage. The read registers open only for a lookup
       that read the SRAMs.
     - 35.6% each
   * - Response registers (``response_gate``)
     - ``clk``
     - 2
     - 47
     - A lookup of the port is in the compare stage, the walker or the
       configuration unit answers the port, or the register held a response.
     - 31.6%, 31.8%
   * - Miss register (``miss_gate``)
     - ``clk``
     - 1
     - 47
     - A lookup is in the compare stage.
     - 35.1%
   * - Walk slot record (``slot_gate``)
     - ``clk``
     - 2
     - 144
     - A walk starts in the slot, or the slot walks and is not in a quiet
       descriptor wait.
     - 13.8%, 14.0%
   * - Walk cache tag and compare registers (``tag_gate``,
       ``compare_gate``)
     - ``clk``
     - 2
     - 12, 80
     - The walker reads the walk cache (the compare registers one cycle
       later).
     - 0.4% each
   * - Region registers (``g_region[n].u_gate``)
     - ``clk``
     - 24
     - 70
     - A region packet writes region n, and its L bit is clear.
     - 0.00% to 0.01%
   * - Region check address and result (``u_address_gate``,
       ``u_result_gate``)
     - ``clk``
     - 2
     - 36, 54
     - The walker is granted a check (the result registers one cycle
       later).
     - 5.8% each
   * - Packet register, ``ROOT``, fault record (``packet_gate``,
       ``root_gate``, ``record_gate``)
     - ``clk``
     - 3
     - 40, 32, 37
     - The configuration unit takes a packet, executes a ``ROOT`` packet or
       records a fault.
     - 0.08%, 0.01%, 0.01%
   * - Request FIFO words (``u_request_fifo``)
     - ``clk``
     - 2
     - 35
     - A descriptor request is written into the word.
     - 1.2% each
   * - Response word register (``u_response_gate``)
     - ``clk``
     - 1
     - 32
     - A response is taken from the response FIFO.
     - 2.4%
   * - AR address and ID (``u_address_gate``)
     - ``axi_clk``
     - 1
     - 35
     - A request leaves the request FIFO.
     - 3.4%
   * - Read-beat registers (``u_read_gate``)
     - ``axi_clk``
     - 1
     - 33
     - ``m_axi_rvalid`` is high.
     - 3.4%
   * - Response FIFO words (``u_response_fifo``)
     - ``axi_clk``
     - 2
     - 32
     - A read beat is written into the word.
     - 1.7% each

The register counts are from the synthesized netlist, and the last column is
the share of its clock's cycles (rising edges) in which the enable was high in
the RTL run of the workload bench (``+test=workload +seed=1``) up to its mix
end at 210,189 ns, which holds 29,430 ``clk`` and 21,019 ``axi_clk`` edges.
Both come from ``flow/gate_table.py`` (``make gate-table``). Release 2.0 adds
the claim, response, AR address and read-beat gates and the walk slot gate's
quiet wait. Before them, the walk slot gates were open at 44% of the edges in
the same bench run, and the registers behind the new gates took every edge.

A few enables rest on rules of the registers behind them:

* A response register is zero whenever its valid is low. Reset clears it,
  and every load without a response loads zero, so its gate needs to open
  only where a response may load and in the cycle after a response, which
  clears the register. The interface's rule that the response outputs are
  zero outside a response cycle relies on this. The hit comes too late for
  the gate, so the compare stage's valid stands in for it, and the gate also
  opens for a miss.
* A walk slot waits quietly for its descriptor in ``WALK_FETCH_WAIT`` in a
  cycle with no descriptor response for the slot, no stop of the
  interconnect side, no TLB fill into the slot's set and no region check
  result for it. Only those events can change the slot's record in that
  state. A fill into the set clears one of the slot's empty-way bits, and
  the answer stays right without it, so no bench run would see it dropped.
  The slot gate stays shut in ``WALK_IDLE``, because the TLB fill reads the
  record in the cycle after the answer.
* The claim registers and the fill history hold stale fields while their
  valid bits are low, and every reader qualifies them with those bits.
* The read-beat gate takes its enable straight from ``m_axi_rvalid``, so the
  AXI input delay and the cell's enable setup must fit in the ``axi_clk``
  period together.

``make gate-hold`` runs every bench run on the RTL with a checker that counts
the cycles in which a walk slot's or a response register's gate is shut while
the register's next value differs from the one it holds, and needs none.

Clock tree
~~~~~~~~~~

Both clock pins are on the west edge, and the ``clk`` registers spread over
the whole 2.6 mm of the die. The tree builder runs a trunk from the pin along
the long axis to the middle of the die, about four buffers, and builds a tree
balanced by location from there, with at most eight loads on a cell (the
kit's fanout limit, which binds clock nets too) and buffers at most 400 um
apart. That is 11 to 13 buffers from the pin to a register. The spare flops
are not among the builder's sinks. They leave ``clk`` while the tree is built
and then join the nearest leaf net with room (see Spare cells), so no branch
runs out to a pool for them.

Each SRAM clock pin first gets a leaf buffer of its own. That buffer is then
taken out, so the SRAM is clocked one stage ahead of its capture flops. Where
an SRAM still leads its first capture flop by less than 50 ps, its capture
flops get one more buffer on their leaf nets, and the buffer is kept only if
it leaves them no later than the latest register. Otherwise the SRAM keeps
the smaller lead, because its capture flops would set the top of the spread.
The 50 ps covers what later repair moves. This capture delay is added at the
tree stage only. Added again at the routing stage, in a session with both
corners loaded, it had pushed capture flops past the latest register. On the
release 5.0 base all ten SRAMs moved up one level, one capture buffer was
kept and one SRAM was left with a smaller lead (tree stage log of the build
that was signed off).

The skew target is 0.30 ns between any two ``clk`` registers at the slow
corner, routed and extracted. It is the setup margin with which the base is
repaired for the 145 MHz step (0.25 ns) plus the hold uncertainty (50 ps). A
larger skew between a launch and a capture register at the two ends of the
tree would use up more than that margin, and hold repair would have to pad
beyond the uncertainty that the constraints carry. The builder aims at
0.15 ns of its own spread, and routing adds about 50 ps. The SRAM lead is
skew on purpose and helps the read path, whose budget follows below.

The builder's spread moved between 0.26 and 0.36 ns with small changes of
the netlist, and at the tree stage the placement estimate misread it by 60
to 90 ps. So a skew stage (``flow/skew.tcl``) follows the tree and its timing
repair. It times the tree alone at the slow corner on a trial global route,
with arrivals midway between early and late as sign-off takes them, which
came within 15 ps of sign-off's spread. It aims at 0.23 ns, 70 ps under the
target, for what detailed routing and extraction move:

1. Each highest net of the tree whose registers all arrive more than 0.23 ns
   ahead of the latest register gets one ``sg13g2_buf_4`` after its driver,
   so one buffer delays a whole early branch. Behind a clock gate the buffer
   switches only while the gate is open.
2. Early registers left on leaf nets that they share with others get a
   buffer before their own pins.
3. Any buffer that makes its registers later than the latest register is
   taken out again.

The buffers are ``buf_4``, because a ``buf_2`` driving a full leaf left clock
pins over the 150 ps slew limit at the typical corner. The routing stage then
routes the block again. On the release 5.0 base the stage put a buffer on
one branch and on no leaf net, took none out, and brought the spread on its
trial route from 0.243 to 0.212 ns (skew stage log of the same build).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, earliest
     - Insertion, mean
     - Insertion, latest
     - Skew
   * - ``clk``
     - slow
     - 1.837 ns
     - 1.942 ns
     - 2.056 ns
     - 0.220 ns
   * - ``clk``
     - typical
     - 1.169 ns
     - 1.237 ns
     - 1.299 ns
     - 0.131 ns
   * - ``clk``
     - fast
     - 0.784 ns
     - 0.835 ns
     - 0.879 ns
     - 0.095 ns
   * - ``axi_clk``
     - slow
     - 1.074 ns
     - 1.097 ns
     - 1.105 ns
     - 0.031 ns
   * - ``axi_clk``
     - typical
     - 0.673 ns
     - 0.697 ns
     - 0.703 ns
     - 0.031 ns
   * - ``axi_clk``
     - fast
     - 0.451 ns
     - 0.469 ns
     - 0.475 ns
     - 0.024 ns

The figures are the arrivals at the registers' clock pins, midway between
early and late, from the clock pin of the block, by ``make tree-reports`` on
the release 5.0 base with the parasitics of its sign-off in the release 5.0
run, and they hold for the 145 MHz revision, which shares the tree. The
160 MHz revision's delay buffer moves one capture register later (section
"The 160 MHz revision"). Sign-off itself read 0.219 ns of skew on the base,
and release 1.2's tree had 0.308 ns at a mean of 2.044 ns. The 43 spare
flops are registers on ``clk`` and count here, but each one shares a leaf
with registers and arrives with them. A spare flop takes part in a timed
path only once a fix uses it, and the fix is then timed with that flop's own
arrival.

The skew stage can only delay, so the latest branch sets the top of the
spread and the stage's aim sets the bottom. On the release 2.0 base, a
listing of every register's arrival with the parasitics of its sign-off
showed, at the slow corner, the load/store port's in-flight pointers
(``head`` and ``replay_index`` of ``request_port[1]``) at the early end, on
an ungated leaf near x = 760 um, and the registers of region 15 behind their
clock gate near x = 1,190 um at the late end. The spare flops of pools 04
and 43 sat on these two leaves.

SRAM clock pins are not registers and are left out. On the release 5.0 base
every SRAM leads its first capture flop by 93 to 209 ps at the slow corner,
in the flow's final report (``reports/sram_clocks_final.rpt``).

Reset and test-control trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets and the two test controls reach thousands of pins across the die.
Repair on its own strings such nets into chains along the long axis, whose
delay moves with every placement. They are built instead as trees after the
first global placement. The loads are split by location into groups of at
most eight, each group gets a buffer at its centre, and the buffers are
grouped again in the same way until one buffer at the centre of all loads
drives them, with a root buffer beside the driver ahead of it. With at most
eight loads a buffer, that keeps even ``scan_en``'s 3,791 loads within six
levels. The tree is
sized as it is built (``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` one
level up, ``sg13g2_buf_16`` above) and kept from later repair. The tree
builder for clocks cannot serve here, because it only takes register clock
pins as loads.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Levels
     - Buffers
     - Worst slew, slow
     - Recovery and removal, slow
   * - Core reset (``rst_n``)
     - 2,101
     - 5
     - 304
     - 0.223 ns
     - +4.888 ns, +1.219 ns
   * - AXI reset (``axi_rst_n``)
     - 46
     - 3
     - 8
     - 0.110 ns
     - +8.304 ns, +1.096 ns
   * - ``scan_en``
     - 3,791
     - 5
     - 544
     - 0.436 ns
     - not timed, constant in each mode
   * - ``test_mode``
     - 4
     - 2
     - 2
     - 0.083 ns
     - not timed, constant in each mode

The root of each reset is the output of its test-mode selector behind the
synchronizer. The core reset's loads include the 43 spare flops, and
``scan_en`` reaches every flop and clock gate. Figures are from ``make
tree-reports`` on the release 5.0 base with the parasitics of its sign-off in
the release 5.0 run, at 140 MHz. Release 1.0's are in
the run record "Reset and test-control trees". Every slew stays within
sign-off's slew limits.

Timing budgets
--------------

SRAM reads
~~~~~~~~~~

The SRAM read is the tightest path in the block, because cycle 2 holds
nothing else. From the period we take the setup uncertainty, the derated
clock-to-DOUT time and the scan flop's setup (0.31 ns through its scan mux).
What is left covers the DOUT wire and any clock skew between the macro and its
capture flop.

=============== ================================================ ========= ========= =========
Macro           Budget                                           140 MHz   145 MHz   160 MHz
=============== ================================================ ========= ========= =========
256x32 (TLB)    period - 0.2 - 5.23 x 1.05 - 0.31                1.14 ns   0.89 ns   0.25 ns
256x48 (walk)   period - 0.2 - 5.36 x 1.05 - 0.31                1.00 ns   0.76 ns   0.11 ns
=============== ================================================ ========= ========= =========

The ECO keeps the clock tree, so the 145 MHz figures must already hold in the
base tree. An SRAM's clock pin must therefore never be clocked later than its
capture flops, taken midway between early and late, and this is measured
after the base clock tree is built. The capture flops sit beside the DOUT
pins to keep the wire short.

At 160 MHz the budget no longer covers the derates on the clock. An SRAM's
branch and its capture flops' branch part near the root, and 5% on the
unshared 1.5 ns of each costs about 0.12 ns after the reconvergence credit.
That is more than the walk cache's whole budget, so the 160 MHz revision
delays the clocks of the worst capture flops (section "The 160 MHz
revision").

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. The
inside share is what remains for the flop's clock-to-output or setup, the
port buffer and the wire.

============================== ============ ============ ============
Path                           140 MHz      145 MHz      160 MHz
============================== ============ ============ ============
Core input delay (40%)         2.857 ns     2.758 ns     2.500 ns
Core input, inside share       4.085 ns     3.938 ns     3.550 ns
Core output delay (45%)        3.214 ns     3.103 ns     2.813 ns
Core output, inside share      3.728 ns     3.593 ns     3.238 ns
AXI input delay                4.5 ns       4.5 ns       4.5 ns
AXI input, inside share        5.2 ns       5.2 ns       5.2 ns
AXI output delay               4.0 ns       4.0 ns       4.0 ns
AXI output, inside share       5.7 ns       5.7 ns       5.7 ns
============================== ============ ============ ============

The inside share is the period less the outside delay and the setup
uncertainty. ``fault_irq`` is timed as a core output. Most inputs go straight to
a flop. ``m_axi_arready`` feeds the AR register's load enable, and each
request valid also passes a gate or two into its port's control, and these
paths fit easily in their shares.

Crossings and the region check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between ``clk`` and ``axi_clk`` (Gray pointers, FIFO storage to
the reading side, and the reset handshake) is bounded with
``set_max_delay -ignore_clock_latency`` and released from hold with
``set_false_path -hold``. The bound is the ``clk`` period, and never more
than 6.896 ns, one period at 145 MHz: 6.896 ns for the base and the 145 MHz
revision, 6.25 ns for the 160 MHz one. It is no longer than the shorter
period on either side, so a Gray pointer settles before the next sampling
edge. The reset inputs get the same bound. In ``shift`` both clocks run at
40 ns and the bound stays 6.896 ns. No clock groups are declared.

The region check is estimated at about 4.5 ns with the region unit inside
400 um, against 6.63 ns available at 140 MHz, 6.39 ns at 145 MHz and
5.74 ns at 160 MHz (period less 0.2 ns uncertainty and 0.31 ns setup). Every address bit fans out to all
2 x ``NUM_REGIONS`` comparators, so the check does not close if the unit is
stretched along the block. The floorplan gives it a placement region of its
own for that reason.

The base build repairs setup with a margin of about 0.25 ns, the difference of
the two periods, so that the 145 MHz rounds have few paths to mend.

Floorplan
---------

The outline is a 4:1 rectangle with its long axis east-west, squeezed between
the core to the north and the interconnect to the south. The core area is the
synthesized standard-cell area, with every flop counted at its scan size, plus
the macros, divided by the 53% utilization. It is fixed at RTL freeze from the
measured netlist, and the layout settings (``flow/settings/mmu.tcl``) hold
the result as fixed numbers.

The derivation keeps margins of 7.68 um east and west and 7.56 um north and
south between die and core. The die height h solves
(4h - 2 x 7.68)(h - 2 x 7.56) = core area, and the core is then rounded to
whole 3.78 um rows. The frozen netlist gave 363,838 um² of cells at scan size
and 537,608 um² of macros, so 1,700,393 um² of core at 53.0%, which is 171
rows. The floorplan stops when a netlist's area falls outside 50% to 56% of
the fixed core, because the outline would then have to be derived again.

The RTL is frozen at commit 6cb0702. The outline was first derived from the
netlist of commit 2d366c2, and the one RTL change after that, the single
``ROOT`` packet of design review finding R13, added 4 synthesized cells and
left the outline as it was: a die of 2,646.0 x 661.5 um (1,750,329 um²)
around a core of 2,630.4 x 646.4 um. Any later RTL change needs a reason from
a report, a review finding or a failing test.

Release 1.0 is commit daa481a, with both revisions signed off under the
release bars from a clean checkout (run record "Release 1.0"). Release 1.1
adds the spare pools and decap cells (run records "Spare cells" and
"Release 1.1"), and release 1.2 the region lock in metal only (run record
"Region lock ECO"). Release 2.0 changes the RTL for power, with more clock
gates and no added register (Matelasse-MMU design review, rows R27 to R32),
and lays out both revisions again inside the same outline (run record "Power
recovery"). Release 5.0 repairs the page-table walker and lays out every
configuration again inside its outline (run record "Walker pointer repair").

For planning we take about 16 um² per placed cell. A scan flop is 63.5 um², a
two-input gate 7.3 um², and roughly one placed cell in eight is a flop. The
cells added in layout are small, so the synthesized area comes close to the
placed area. The table shows the outline at the required size and at our own
estimate (see Size), with ``NUM_REGIONS`` at 16 and at 24.

.. list-table::
   :header-rows: 1

   * - Placed cells
     - Cell area
     - Core area
     - Outline
     - North and south gap
     - Middle band
   * - 31,000 (required)
     - 0.50 mm²
     - 1.96 mm²
     - 2,800 x 700 um
     - 478 um
     - 463 um
   * - 18,300 (estimate, 16 regions)
     - 0.30 mm²
     - 1.57 mm²
     - 2,510 x 627 um
     - 186 um
     - 390 um
   * - 20,700 (estimate, 24 regions)
     - 0.34 mm²
     - 1.65 mm²
     - 2,570 x 642 um
     - 244 um
     - 404 um

Macro rows
~~~~~~~~~~

The SRAMs stand in two rows along the long edges with their pins facing the
middle band.

.. code-block:: text

   west                                                                  east
   +--------+--------+-----------+--------+--------+------------+
   | TAG0   | TAG1   | north gap | TAG2   | TAG3   | WC0        |  R0
   +--------+--------+           +--------+--------+------------+
   | way 0  | way 1  | ports,    | region | way 3  | walk cache |
   | slice  | slice  | arbiter,  | unit,  | slice  | datapath   |
   |        |        | respond,  | way 2  |        |            |
   |        |        | walker,   | slice  |        |            |
   |        |        | FIFOs     |        |        |            |
   +--------+--------+           +--------+--------+------------+
   | DATA0  | DATA1  | south gap | DATA2  | DATA3  | WC1        |  MX
   +--------+--------+-----------+--------+--------+------------+

The north row (orientation R0) holds TAG0, TAG1, the north gap, TAG2, TAG3 and
WC0. The south row (MX) holds DATA0, DATA1, the south gap, DATA2, DATA3 and
WC1. Both rows sit flush with the core's east and west edges. Each way's tag
sits directly above its data SRAM, so a way is a vertical slice with its
capture flops, compare and select in the band between the two.

A row is 4 x 416.64 + 596.48 = 2,263 um of macros. No signal crosses a macro
row, so the macros in a row stand apart by 20 um channels only, three in a
row, and all the spare width goes to the gap. The gap is W - 2,323 um, and the
middle band is H - 2 x 118.78 um.

Pins
~~~~

Signals use Metal1 to Metal5, and over the SRAMs only Metal5 is free, so every
north and south pin must enter through a gap. The pin placer puts every pin on
those edges on Metal2, two tracks (0.96 um) apart. The plan allowed Metal4 as
well, at 0.48 um of edge a pin, but the gaps are wide enough for Metal2 alone.

===== ============================================= ====== ===========
Edge  Ports                                          Pins   Edge used
===== ============================================= ====== ===========
North ``if_*``, ``ls_*`` (95 each)                   190    181 um
South ``m_axi_*`` (75), ``fault_irq``                76     72 um
West  clocks, resets, ``scan_en``, ``test_mode``,    22     on Metal3
      ``scan_in[7:0]``, ``scan_out[7:0]``
East  none                                           0
===== ============================================= ====== ===========

We keep the north gap at 200 um or more, so that the port logic under it has
room for the wires of its pins. The final floorplan has 306.7 um, of which the
pins take 181 um. At 16 um² a cell, that
holds down to about 18,900 placed cells (an outline of 2,523 x 631 um). The
floorplan stops with an error rather than build a narrower gap.

The chip's floorplan is drawn to the pins of release 1.2, so they must not
move. The pin placer's result moves with the netlist, and on the first base
of release 2.0 it moved 288 pins by up to 57 um. The floorplan therefore
replays release 1.2's pin placement (``constraints/mmu_pins.tcl``, written by
``make frozen-pins`` from release 1.2 rebuilt from its own commit) and stops
if a port gets no pin from it.

Placement of the logic
~~~~~~~~~~~~~~~~~~~~~~

The port buffers, arbiter and response stage sit under the north gap, next to
the core pins. The walker, the ``clk`` side of the FIFOs and the AXI side sit
above the south gap, next to the AXI pins. The walk cache datapath sits between
WC0 and WC1 at the east end.

The region unit would overfill the gap column, so it gets a placement region
of its own in the way-2 slice beside the south gap. That slice otherwise holds
only about 500 cells of TLB datapath. The plan sized the region for 65% density from
the unit's synthesized area, as square as the band allows once the strips for
the capture flops along both macro rows are kept clear, and the plan had it fit
within TAG2's width of 417 um (see below for what the measured unit needed). A region costs about 300 cells, 70 of them flops, or
about 6,600 um².

================ =============== =========== ================ ============
Outline          ``NUM_REGIONS`` Region unit Height available Width needed
================ =============== =========== ================ ============
2,800 x 700 um   16              0.106 mm²   417 um           403 um
2,510 x 627 um   16              0.106 mm²   344 um           472 um
2,570 x 642 um   24              0.158 mm²   359 um           678 um
================ =============== =========== ================ ============

At the required size the region unit fits with about 14 um to spare, so a
unit about 7% larger than estimated would not. At our own estimate it fits at
neither setting of ``NUM_REGIONS``, and at 16 regions the gap is also under
200 um.

The measured design took the second case. At 24 regions the unit is 11,979
cells and 0.200 mm², twice the estimate, since the comparators are built as
balanced trees for speed. Its placement region is therefore sized at 72%
density to 832.7 x 333.2 um. It starts at the west edge of the way-2 slice and
runs 416 um into the way-3 slice, keeping 30 um strips clear by each macro
row for the capture flops. The north gap came out at 306.7 um. This change
was reviewed like the plan (Matelasse-MMU design review, R11). After routing
that layout's region check took 4.1 ns from the address flop, with 2.4 ns of
slack at 140 MHz by the flow's own extraction, and the check is neither
split nor stretched.

Power
-----

============== ==========================================================
Layer          Use
============== ==========================================================
Metal1         Standard-cell rails
Metal5         Stripes across the rows, also crossing the SRAMs' Metal4
               supply pins (VDD!, VDDARRAY!, VSS!)
TopMetal1      Straps
TopMetal2      Straps east-west, carrying the block's supply pins
============== ==========================================================

VDDARRAY! of each SRAM joins VDD. The static IR drop must stay within 3% on
each rail, measured from the block's own TopMetal2 pins at the workload's
power. In the chip the drop of the chip grid to those pins adds to the block's,
so the chip's budget is divided between the two levels. Matelasse-MMU
integration notes, section "Power", gives the share.

Workload power
~~~~~~~~~~~~~~

Sign-off measures the block's power at the typical corner on the workload
bench run (``+test=workload +seed=1``), from its start to the end of its
sustained mix, with that run's activity on the routed netlist. The block
must stay within 14.0 mW at 140 MHz and 14.3 mW at 145 MHz, which sign-off
holds as goals on its own figure. The 160 MHz revision has no target, and
its figure is recorded. The run record "Power recovery" gives the measures
that release 2.0 took and what each saved.

.. list-table::
   :header-rows: 1

   * - Revision
     - Target
     - Release 1.2
     - Release 5.0
   * - 140 MHz base
     - 14.0 mW
     - 16.02 mW
     - 13.25 mW
   * - 145 MHz revision
     - 14.3 mW
     - 16.32 mW
     - 13.44 mW
   * - 160 MHz revision
     - none
     - not made
     - 14.38 mW

Release 1.2's figures are from its release run (run record "Release 1.2"),
and release 5.0's from the sign-off of each revision in the release 5.0 run.

Size
----

The requirement is about 31,000 cells as placed. The plan's first estimate,
made before the first synthesis and kept here as it was made, is lower. The
measured figures follow it.

=========================================================== ==============
Part                                                        First estimate
=========================================================== ==============
Region unit, 16 regions                                     4,800
Port buffers                                                2,500
Walker and walk cache                                       2,600
TLB datapath                                                2,000
Configuration                                               1,000
FIFOs                                                       1,000
Logic                                                       13,900
Added in layout                                             4,400
Placed                                                      18,300
=========================================================== ==============

The cells added in layout are the SRAM tie-offs, the clock tree, the SRAM hold
delays, reset and scan-enable buffering, and timing repair. The scan mux is
inside the scan flop and adds no cells. Each region costs
about 300 cells, so ``NUM_REGIONS`` moves the count by -1,200 (12 regions) to
+2,400 (24 regions). It is set after the first synthesis to the value within
12 to 24 that comes nearest 31,000 placed cells. If the design is still far
from 31,000, the planned size is corrected to the measured one and the outline
follows it. The design is never padded, and no function is cut. The
specification's limits hold the planned 31,000 cells, and synthesis may reach
1.5 times that.

Measured figures
~~~~~~~~~~~~~~~~

The first synthesis and a trial placement (run record "Region count trial")
showed about 540 synthesized cells a region, not 300, and about 22,300
placed cells at 24 regions. So ``NUM_REGIONS`` is 24, the allowed value
nearest 31,000 placed cells, and the planned size is corrected to the
measured one. The figures below are release 5.0's, from the sign-off of the
base in the release 5.0 run and from the synthesis and layout reports of the
build that it signed off.

===================================================== =======================
Figure                                                Value
===================================================== =======================
Synthesized cells at 16 regions (trial)               13,797
``NUM_REGIONS`` chosen                                24
Synthesized cells at 24 regions, macros aside, and    18,138 (17,335)
with buffers and ties also aside in brackets
Flops                                                 3,731
Placed cells, fill and decap aside, and the           24,021 (23,179 logic and
corrected planned size                                842 in spare pools),
                                                      planned 24,000 for the
                                                      logic
Die and core                                          2,646.0 x 661.5 um,
                                                      2,630.4 x 646.4 um
Utilization at RTL freeze, and after routing          53.0%, 57.3% (decap
(sign-off's figure, which leaves decap cells out)     cells take 15.6% more)
Scan flops in chains 0 to 6 (``clk``) and 7           510 or 511 each, 159,
(``axi_clk``)                                         and the 43 spare flops
                                                      on none
Decap cells (estimated gate capacitance)              20,194 ``decap_8`` and
                                                      1,278 ``decap_4``,
                                                      265,755 um² (1.0 nF)
===================================================== =======================

Release 1.1 (the ``--record`` run of commit b04a814) had 18,228 synthesized
cells, 24,223 placed cells (23,467 logic and 756 in its 42 spare pools) and
57.3% utilization after routing.

Spare cells
-----------

Once the chip's base layers are committed, a logic fix in this block has to be
made in metal only. The block therefore carries pools of unused cells, spread
over the standard-cell area, that a fix can wire in. The pools are part of
the layout and not of the RTL, so the netlist's function and the equivalence
proofs are unchanged by them.

Pool content
~~~~~~~~~~~~

Every pool holds the same 13 spare gates, and most pools one spare flop as well
(see below). The mix follows the fixes this logic
is likely to need and the gates that synthesis built it from.

==================== ===== =====================================================
Cell                 Count Typical use
==================== ===== =====================================================
``sg13g2_nand2_2``   2     A missing term in a decode or a refuse condition.
                           With an inverter it makes any AND or OR, and the x2
                           drive takes a new branch across the pool's reach.
``sg13g2_nor2_2``    2     An added condition that must hold a valid or an
                           enable low.
``sg13g2_inv_2``     2     A term of the wrong polarity, or a local buffer.
``sg13g2_nand3_1``   1     A three-input term, such as a configuration index
                           decode.
``sg13g2_a21oi_1``   1     An AND-OR term, as the refuse and fault-cause logic
                           is built.
``sg13g2_o21ai_1``   1     An OR-AND term, the most common gate in the netlist.
``sg13g2_a22oi_1``   1     One more leg of an AND-OR select, which is how
                           synthesis built the region pick and the attribute
                           mux.
``sg13g2_mux2_1``    1     A leg of the attribute mux, or a hold-or-load select
                           in front of a state bit.
``sg13g2_xnor2_1``   1     An address or tag compare bit.
``sg13g2_buf_4``     1     A buffer for a long new net.
``sg13g2_sdfrbpq_1`` 1     A walker or fault-record state bit. It is the design's
                           own scan flop with reset.
==================== ===== =====================================================

Each input of a spare gate, and the flop's ``D``, ``SCD`` and ``SCE``, is tied
low by one of the pool's four ``sg13g2_tielo`` cells, eight pins to a tie cell
as the kit's fanout limit allows. Outputs have no net. A fix cuts a tied pin
from its tie net and routes the new signal to it, and routes the output to
its loads.

The spare flop's ``RESET_B`` is on the core reset before the reset tree is
built, so that tree takes it as a load. Its ``CLK`` leaves ``clk`` while the
clock tree is built and then joins the nearest leaf net of the ``clk`` tree
that drives fewer than eight loads, the kit's fanout limit. Most such leaves
are behind a clock gate. On the release 5.0 base the 43 flops joined leaves
34.9 um on average and 107.2 um at most from their nearest pin (tree stage
log of the build signed off). Until release 1.2 the flop was one of the tree
builder's sinks, and the tree ran branches of its own out to the pools, 87
buffers for 42 flops that toggled every cycle, drew 0.90 mW on the workload
and set both ends of the skew (run record "Power recovery"). As placed, the
flop is clocked with the registers of its leaf, reset with the core and holds
0 because its data pins are tied. A fix that uses it routes ``D`` and ``Q``,
and moves ``CLK`` to another leaf where it needs another clock. Its ``SCE``
stays tied, so a flop taken into use is not on a scan chain unless the fix
also gives it a ``scan_en`` branch and a place in a chain.

Count and spread
~~~~~~~~~~~~~~~~

There are 47 pools, and on the release 5.0 base 43 of them keep the spare
flop. Each pool is two rows high and about 32 um wide. They are
placed after the first global placement, before the timed placement and the
repairs, so that both see them, and they are fixed and marked ``dont_touch``:

* 32 on a grid of 16 columns and 2 rows over the band between the SRAM rows,
  at 164 um across and 204 um between the rows,
* one in each port gap, north and south,
* eight at the control logic, each at the centre of an equal share of a unit's
  placed cells along x: two for the configuration unit (which holds the fault
  record), two for the walker, one for the arbiter, two for the region unit
  (its pick logic sits among the comparators) and one for the response stage,
* five at the 24 region clock gates, each at the centre of an equal share of
  them along x. A fix of the region enables, like the region lock of release
  1.2, needs about two gates beside each clock gate, and the five pools give
  five regions each.

Each pool goes to the free two-row place nearest its target on the site grid,
clear of the macros, the channel blockages and the other pools.

Every pool first gets a spare flop. At the start of the tree stage, once the
timed placement has put the registers where they stay, the flop is kept only
in pools with a register within 25 um of their target, where the clock tree
runs anyway, and in as few others as the flop's reach needs, with 20 um of
the reach limit held back for the moves of the later repairs. The other flops
are taken out with their nets (``flow/spares.tcl``). We cannot choose on the
first global placement, because the timed placement then moves registers by
up to 200 um, which had left one 338 um from the nearest flop (Matelasse-MMU
design review, R28). On the release 5.0 base, four grid pools lost their
flop.

The reach of a cell type is the largest Manhattan distance from any logic
cell to the nearest pool that holds the type. For the spare flop it is
measured from any register instead, since a fix that needs a new state bit
adds it beside the registers of its unit, and the grid's outer pools lie 50 to
230 um from the nearest register. The grid alone gives 82 um across and
102 um up or down in the band (184 um), and about 212 um to the far corners
of a port gap. The specification's limit is 230 um for every type, which
leaves room for the small moves to a free place. A ``sg13g2_buf_4`` drives
230 um of wire with margin, so every pool serves any cell within its reach.
``make lock-plan-dry`` runs the region lock's planner on the routed base as a
dry run, and fails unless each of the 24 regions finds its gates within the
reach limit of its clock gate while the spares left keep every type's reach.
On the release 5.0 base it takes 43 spares, five ``mux2_1`` and 19 pairs,
from the five pools at the region clock gates and one grid pool, and the
farthest gate stands 71.3 um from its clock gate
(``reports/region_lock_plan.txt`` of the build signed off in the release 5.0
run). For comparison, release 1.2's fix
on the release 1.1 layout took gates 238 to 300 um from their clock gates for
eight regions.

Spares never count toward the planned size. The final stage reports placed
cells as logic and spare-pool cells apart (``reports/cells.rpt``), while
sign-off's placed-cell figure counts both.

The 145 MHz revision
--------------------

The 145 MHz speed grade waits on the core's own sign-off at that speed, so
both revisions are delivered. The 145 MHz revision is timing ECO rounds on
the frozen 140 MHz database under these rules:

* Logic, macro placement, pins, power grid and clock tree stay as frozen, and
  no flop is added.
* A round may resize, buffer or move at most 4% of the frozen netlist's
  instances. The instances touched in each round are counted and recorded.
* Each round is proved equivalent to the frozen netlist and signed off again
  at the same limits, in every mode and corner. At most three rounds are run.
* The base RTL and scripts stay as they are, so that make rebuilds the frozen
  database. The ECO is a script on that database, and any RTL or test change
  is a patch in ``eco/`` that make applies to a copy.
* ``signoff/mmu_145.toml`` includes the same locked limits as
  ``signoff/mmu.toml`` and adds a ``[frozen]`` table and its own targets.

Release 5.0 makes the 145 MHz revision again from its new base, as releases
1.1 and 2.0 did. The base already met 6.896 ns at sign-off, with +0.633 ns of
setup slack at the slow corner, because the base flow repairs setup with the
0.25 ns margin above. The one round found nothing to mend and touched none of
the base's 23,189 instances against a limit of 927, and no RTL or test change
was needed, so ``eco/`` holds no patch. The 4% counts the base's instances
with fill, decap and the spare pools aside, the ten SRAMs included. Release
1.1 had +0.683 ns of slack and 23,477 instances (limit 939), and the run
record "145 MHz timing ECO" gives release 1.0's figures. The spare pools are
part of the frozen base: the 145 MHz revision keeps every spare cell's name,
type and place, which ``make check-frozen`` holds.

The 160 MHz revision
--------------------

Release 2.1 adds a 160 MHz speed grade under the same rules as the 145 MHz
one, with a count goal of 2,781 over its rounds (three rounds of 927) and
the same core port shares of the shorter period. ``signoff/mmu_160.toml``
judges it. The base reads -0.012 ns of setup slack at 6.25 ns, at one end,
a tag SRAM read of TLB way 2 (``tlb.way_tag[73]``), so the rounds are real
repairs:

* Round 1 repairs the SRAM read paths by sizes, aiming at 50 ps of margin.
  It resizes 11 cells and moves 4 of them, which leaves that end at
  -0.017 ns after routing, because sizes cannot speed the SRAM's own read.
* Round 2 puts one ``sg13g2_buf_1``, the kit's smallest buffer, before the
  clock pins of the capture flops still under the margin on each leaf net,
  where the paths those flops launch keep at least 0.5 ns. A buffer that
  would make its flops more than 20 ps later than the latest register of the
  tree (``ECO_CAPTURE_LATE``) is taken out again, so the skew stays within
  its target.

This is the one change to the frozen clock tree in any revision: one buffer
and the register behind it, named in the ``[frozen]`` table with the
reason. That register arrives 13 ps after the latest register, and the clock
tree's skew at the registers is 0.233 ns at the slow corner. The revision
touches 16 of the base's 23,189 instances by sign-off's count (1 added,
11 resized, 4 of them also moved), keeps every spare cell, and signs off
at +0.066 ns of setup and +0.088 ns of hold. Run record "Walker pointer
repair" gives the rounds of release 5.0 and why round 2 takes the late
register.

The 2:1 derivative
------------------

A second chip takes the unit in a 2:1 slot, with the core still to the north
and the interconnect to the south. The derivative ``mmu_2to1`` is the base's
netlist laid out again by the same flow scripts, with the same function,
ports, bus order, clocks, modes, port budgets, scan chains and testbench.
It is closed at 6.896 ns from the start and judged by
``signoff/mmu_2to1.toml``. Everything that depends on the outline is in its
own settings, ``flow/settings/mmu_2to1.tcl``, and the run record
"2:1 floorplan" compares the arrangement with the one we rejected.

The outline follows the derivation above with the die twice as wide as it is
tall: 243 rows, a core of 1,851.96 x 918.54 um and a die of
1,867.32 x 933.66 um at 53.0%. A row of five SRAMs (2,263 um) is wider than
the core, and a north row of the four tag SRAMs would leave 145 um for the
core ports, so the SRAMs stand in two way columns instead:

.. code-block:: text

   west                                                              east
   +--------+  north pins                                   +--------+
   | TAG0   |  ports, arbiter,   +---------------------+   | TAG2   |  R0
   +--------+  response, config  |                     |   +--------+
   | way 0  |                    |  region unit        |   | way 2  |
   | band   |                    |  666 x 461 um       |   | band   |
   +--------+                    |                     |   +--------+
   | DATA0  |                    +---------------------+   | DATA2  |  MX
   +--------+                                              +--------+
   | TAG1   |       +-------------------------------+      | TAG3   |  R0
   +--------+       | WC0                           |      +--------+
   | way 1  | walker| walk cache band               |      | way 3  |
   | band   | FIFOs | (200 um)                      |      | band   |
   +--------+       | WC1                           |      +--------+
   | DATA1  |  AXI  +-------------------------------+      | DATA3  |  MX
   +--------+  pins                                        +--------+

Each way's tag SRAM (R0) faces its data SRAM (MX) across a band of
211.71 um, with its capture flops, compare and select between them. The upper
way's data SRAM and the lower way's tag SRAM stand back to back, 20 um apart,
and that gap is closed to cells. The walk caches face each other across a
200 um band at the foot of the middle column, with the walker and the FIFOs
beside them and the AXI pins on the south edge between DATA1 and WC1. The
core ports sit on the north edge in the west part of the 1,019 um between TAG0
and TAG2, above the port logic. The region unit's box takes the east part of
the middle column over its full height at 0.65 density, 666 x 461 um, so that
an address bit reaches its 48 comparators over a shorter span than in the
base's 832 x 333 um box. Clocks, resets and scan enter on the west edge in the
lower way band.

=========== ============================================ ================
Edge        Ports                                        Span (core, um)
=========== ============================================ ================
North       ``if_*``, ``ls_*``, fetch west of load/store 426.6 to 742.0
South       ``m_axi_*``, ``fault_irq``                   426.6 to 617.8
West        clocks, resets, scan                         128.8 to 320.5
=========== ============================================ ================

The spans are the pin regions that the settings give, measured from the
core's lower-left corner; Matelasse-MMU integration notes give the pins'
own positions.

The tree is built as in the base, with two changes. The region unit's group
is taken off while the tree is built and put back after it, with the tree's
buffers inside its box as members, because in a box this deep the tree's
buffers would otherwise land outside it, far from their registers. Each
SRAM's clock pin moves to the tree net that feeds its capture flops' clock
gate, the deepest point that it can share with them, since one gate serves
the read registers of all four TLB ways. A buffer of its own and a short
chain of delay cells beside the SRAM's clock pin then keep its lead over its
capture flops at about 0.3 ns, so that its address and data inputs keep
their time. The ``clk`` tree reaches its registers in up to 13 levels,
against the base's 11.

The grid keeps the base's straps and pitch (75.6 um on TopMetal1 and
TopMetal2), centred on the core with offsets of 18.78 and 43.47 um, so the 12
TopMetal2 straps carry supply pins on the west and east edges and the far end
of the grid is the middle of the core. The spare pools keep the base's
content. Their grid spans the whole core, SRAMs included, and a grid target on
an SRAM moves to the nearest free rows, so the grid is 8 x 5: its cell centres
lie 115.7 + 91.9 = 207.6 um from a target, within the 230 um reach. An 8 x 4
grid, the base's count of 32, would leave them at 230.5 um. That gives 40 grid
pools and 55 in all. The region gates' five pools stand at the regions'
registers, where the tree builder moves the gates.

The wide-memory derivative
--------------------------

A cost-reduced chip takes the unit in the base's 4:1 slot, with the core to
the north and the interconnect to the south, and with fewer and wider
memories. In the derivative ``mmu_x64`` each TLB way keeps its tag and its
data in one RM_IHPSG13_1P_256x64_c2_bm_bist, and the walk cache keeps its two
256x48 SRAMs. That makes six macros and 514,422 um² against the base's ten
and 537,608 um². The derivative is closed at 6.896 ns from the start, with
the base's function, clocks, modes, port prefixes, edges, pin order, port
budgets and locked testbench, and ``signoff/mmu_x64.toml`` judges it.
``NUM_REGIONS`` stays 24.

Only the TLB storage changes. The design file ``designs/mmu_x64.json``
takes the variant ``rtl/x64/mmu_tlb.sv`` of module ``mmu_tlb`` and the
wrapper ``rtl/mmu_sram_256x64.sv`` in place of the base's TLB files, so no
change reaches the base's netlist. The flow's SRAM roles, macro lists and gap
pools became settings for the derivative, so ``make check-unchanged`` held
the DEF and GDS of all four released configurations to release 3.0's
fingerprints up to the release 4.0 run. It now holds all five to the
fingerprints of the release 5.0 layouts. The layout settings are
``flow/settings/mmu_x64.tcl``, and ``make layout-x64`` and ``make views-x64``
build the derivative in ``build/mmu_x64``.

The derivative's RTL is frozen at commit 85e2d05, whose RTL passed sign-off in full first.
Release 5.0 adds the walker repair to it, and its synthesis gives 18,294
logic cells besides the six SRAMs.

The wide word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 18 26

   * - Macro
     - Use
     - Count
     - Size (um)
     - Clock to DOUT, slow corner
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - WAY0 to WAY3
     - 4
     - 784.48 x 118.78
     - 5.15 to 5.32 ns, 5.25 ns in the budget
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - WC0, WC1
     - 2
     - 596.48 x 118.78
     - as in the base

Every pin of the 256x64 is on its bottom edge. DOUT[31:0] lie over the west
half of the macro and DOUT[63:32] over the east half, with the clock, address
and controls in the middle, 386 to 389 um from the west side. A way's word
holds the tag word of section "Memories" in bits 31:0 and the data word in
bits 63:32. Each half's read pins then lie over its own capture flops, the
tag's under the west half and the data's under the east half.

The read times cover the same clock slews and DOUT loads as the base's table,
and the 256x64 is 24.7 ps slower than the 256x32 throughout. The TLB read
budget at 145 MHz is therefore 6.896 - 0.2 - 5.25 x 1.05 - 0.31 = 0.87 ns,
against 0.89 ns with the 256x32.

The wrapper ties the BIST port, A_DLY and A_BM as the base's wrappers do and
drives A_REN with ``enable & ~write``, so A_REN is never high in a write and
A_DOUT keeps the word last read. A fill writes the tag and the data together
into its own way's macro and leaves the other three ways alone. A sweep
writes a zero word, which clears the valid bit and the data half with it.
The data half is never read behind an invalid tag.

A 256x64 write costs nearly twice a 256x32 one (63.4 against 33.4 in the
kit's typical view), so a sweep that wrote all four ways would cost more than
the base's, which writes only the tag SRAMs. On the workload that put the
first layout at 15.48 mW (run record "x64 layout"). A sweep therefore skips
the ways that hold no valid entry. Each way has a flag in
``way_occupied``, set by reset and by a fill into the way, and cleared by the
last set of a sweep, and a sweep enables and writes only the ways whose flag
is set. A way with a clear flag holds only zero words, because the arbiter
grants no fill while a sweep runs and a sweep always runs from set 0 to set
255. The SRAM contents are then those of a full sweep. For example, three
region writes in a row sweep three times, but only the first finds a filled
way. On the workload four in five sweep writes are skipped, and in release 4.0 the
TLB SRAMs drew 4.58 mW. ``make sweep-skip`` checks on every bench run that each skipped
write would have written over a zero word.

Each way's 57 read capture registers have a clock gate of their own,
``tlb.tlb_way[N].dout_gate``, with the enable that the base's single
``dout_gate`` has (``capture_read``). ``scan_en`` opens them in shift like
every other gate. The derivative therefore has 63 gates against the base's
60. With a gate for each way, an SRAM and its capture flops can share the
tree down to their own gate, where the base and the 2:1 derivative part them
above one gate that serves all four ways (Matelasse-MMU design review, R53).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Base, release 4.0
     - Derivative, first (8685075)
     - Derivative, frozen (85e2d05)
   * - Cells, logic and SRAMs
     - 18,252 (18,242 and 10)
     - 18,154 (18,148 and 6)
     - 18,368 (18,362 and 6)
   * - Registers
     - 3,731
     - 3,731
     - 3,735
   * - Clock gates
     - 60
     - 63
     - 63
   * - Area, and logic alone
     - 847,186.5 um², 309,579 um²
     - 823,485.0 um², 309,063 um²
     - 825,578.5 um², 311,157 um²
   * - Cell area with every flop at scan size
     - 363,838 um²
     - 363,285 um²
     - 365,435 um²
   * - SRAM area
     - 537,608 um²
     - 514,422 um²
     - 514,422 um²

The frozen RTL adds the four sweep flags and their enables, and its synthesis
returned 214 more cells than the first.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived as in section "Floorplan", from the derivative's own
netlist. Its 363,285 um² of cells at scan size and 514,422 um² of macros
give 1,656,051 um² of core at 53%. Then (4h - 15.36)(h - 15.12) = 1,656,051 um²
gives a die height of 652.9 um and a core height of 637.8 um, or 168.7
rows, which rounds to 169 rows of 3.78 um. The core is 2,600.40 x 638.82 um
and the die 2,615.76 x 653.94 um (1,710,550 um²), exactly 4:1 and 2.3%
smaller than the base's. The frozen netlist's 365,435 um² give the same 169
rows, and its floorplan log reads::

   outline: cells 365435 um2 with scan, macros 514422 um2, core 2600.4 x 638.8 um, die 2615.8 x 653.9 um, utilization 53.0%

The starting utilization was 52.8% on the first netlist and is 53.0% on the
frozen one. With 168 rows it would be 53.3%. The windows of the
derivative's limits (die area 1,685,000 to 1,720,000 um², width 2,595 to 2,625 um, height 648 to
658 um) admit 168 and 169 rows only.

SRAM arrangement
~~~~~~~~~~~~~~~~

The SRAMs stand in the base's two rows along the long edges, with their pins
facing the middle band, the north row in R0 and the south row in MX. Way 0
and way 2 stand at the west edge. Way 1, way 3 and the walk caches are packed
from the east edge, 20 um apart, so each row's port gap lies between its two
ways and the core ports sit at the middle of the TLB.

.. code-block:: text

   west                                                                      east
   +------------------+-----------+------------------+  +-------------+
   | WAY0  tag | data | north gap | WAY1  tag | data |  | WC0         |  R0
   +------------------+   pins    +------------------+  +-------------+
   | way 0 and way 2  | ports,    | region unit box, 849.6 x 325.7 um   |
   | capture flops    | arbiter,  | between the capture strips of       |
   |                  | response  | way 1 and way 3          walk cache |
   |                  |           |                          datapath   |
   |                  | walker,   |                                     |
   |                  | FIFOs     |                                     |
   +------------------+   pins    +------------------+  +-------------+
   | WAY2  tag | data | south gap | WAY3  tag | data |  | WC1         |  MX
   +------------------+-----------+------------------+  +-------------+

============ ================= ================= ================= =================
Row          West SRAM         Port gap          Middle SRAM       East SRAM
============ ================= ================= ================= =================
North (R0)   WAY0, 7.68 to     792.16 to         WAY1, 1,206.72 to WC0, 2,011.20 to
             792.16            1,206.72          1,991.20          2,607.68
South (MX)   WAY2, as WAY0     as north          WAY3, as WAY1     WC1, as WC0
============ ================= ================= ================= =================

The positions are x in um from the die's lower left corner. The north row
spans y = 527.60 to 646.38 um and the south row y = 7.56 to 126.34 um, which
leaves a middle band of 401.26 um between them, against the base's 409 um.
As in the base, the port buffers, arbiter and response stage sit under the
north gap, the walker and FIFOs above the south gap, the walk cache datapath
between WC0 and WC1, and each way's capture flops in a 30.24 um strip along
its SRAM's pin edge.

The other arrangement that we studied keeps the base's order, with ways 0 and
1 (and 2 and 3) side by side from the west edge, the walk caches at the east
edge and the port gaps between the ways and the walk caches. We placed and
globally routed both from the same netlist (run record "x64 floorplan").
Neither overflowed. On the first netlist the chosen one kept
+0.935 ns of setup slack at global route against +0.647 ns, with more slack on
the way read, the walk cache read, the tag compare and way select and the
miss requests, its FIFOs within 299 um of the AXI pins' centre against
1,188 um, and a less busy Metal2. It cost 2.5% more wire and 0.05 ns on the
region check. Run again on the frozen netlist with the final settings, the
study read +0.678 against +0.591 ns, with the chosen arrangement ahead on the
SRAM reads, the miss requests, the FIFO distances and wire, and behind on the
tag compare (+0.792 against +1.342 ns) and the region check.

=========== ============================================ ======== =========================
Edge        Ports                                        Pins     Pin region (um)
=========== ============================================ ======== =========================
North       ``if_*``, ``ls_*``, fetch west of load/store 190      x = 802.16 to 1,196.72
South       ``m_axi_*``, ``fault_irq``                   76       x = 802.16 to 1,196.72
West        clocks, resets, scan                         22       y = 136.34 to 517.60
=========== ============================================ ======== =========================

Each port gap is 414.6 um wide, and the pin regions keep 10 um from the SRAMs
on either side, so the 181 um of north pins (190 on Metal2 at 0.96 um) and
the 72 um of south pins fit with room. The north gap is twice the 200 um
below which the floorplan stops. The west pins lie between WAY2 and WAY0.
The pins are placed in these regions by the flow, not replayed from release
1.2, and Matelasse-MMU integration notes give their positions.

Region unit box
~~~~~~~~~~~~~~~

A near-square box, as first planned, does not fit the band. At the
base's 0.72 density the unit's 199,210 um² (11,951 cells) needs about
276,700 um², 526 um on a side if square. The band is 401.26 um deep between
the SRAM rows and 325.7 um inside the pin halos (7.56 um) and capture strips
(30.24 um) on both sides, and the walk cache slice at the east end is only
596 um wide. So the box keeps the base's shallow shape, 855.3 x 325.7 um for
the frozen netlist's 200,546 um² (2.63:1, against the base's 832.7 x
333.2 um), at (1,206.7, 164.1) um. It starts at the west edge of the way 1
and way 3 slice, beside the gaps, and runs 71 um past that slice's east end. Its wires to the walker above the
south gap stay as short as in the base, where this shape closed the region
check with margin (Matelasse-MMU design review, R56). The floorplan study
read +0.762 ns on the region check at global route, and at sign-off the
block's worst setup end is a walk cache read at +0.913 ns.

Spare pools of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pools keep the base's content and the base's 16 x 2 grid over the band
between the SRAM rows. The band is 2,600.2 x 401.3 um, so the grid targets
stand 162.5 um apart across and 200.6 um up, and a grid cell's corner lies
81.3 + 100.3 = 181.6 um from its pool.

The port gaps are the hard case. A gap is 414.6 um wide and 118.78 um deep,
full of port logic in the north and walker cells in the south. One pool at
its centre, as in the base, leaves the gap's corners about 261 um away, and
the nearest grid pool is 249 to 266 um from them, over the 230 um reach. The
base passes only because its gaps are 307 um wide, which puts the corners
about 207 um from the pool. Each gap of the derivative therefore takes two
pools, at its quarter points (``spare_gap_pools``, 1 in the base's and the
2:1 settings), and a corner is then about 160 um from the nearer one
(Matelasse-MMU design review, R55). The base's eight pools at the control
units and five at the region clock gates stay, so there are 32 + 4 + 8 + 5 =
49 pools against the base's 47. A spare flop joins a free-running ``clk``
leaf with room within 100 um, otherwise the nearest leaf, as in the 2:1
derivative, which puts 5 of the 45 spare flops on free-running leaves.
``make check-spares`` on the routed derivative reads 180.6 um for every gate
type and 176.8 um for the spare flop from the registers.

Grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The straps keep the base's 75.6 um pitch on TopMetal1 and TopMetal2. The
first strap stands 15.0 um (TopMetal1) and 17.01 um (TopMetal2) from the
core's west and south sides, which centres the 35 VSS straps of TopMetal1 on
the core's width of 2,600.40 um and the 9 VSS straps of TopMetal2 on its
height of 638.82 um. The VDD straps lie between them, 34 and 8. The
TopMetal2 straps are the block's supply pins, as in the base. The SRAM grid
is the base's, with Metal5 stripes across the 256x64's Metal4 supply pins.
Sign-off's static IR drop is 0.061% on VDD and 0.046% on VSS.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in the base, with the region unit's group kept on,
because the box is shallow and the tree's buffers find room beside it, and
with buffers up to 400 um apart, as in the base. Run record "Walker pointer
repair" gives why the 700 um of release 4.0 no longer serves. The estimates
of the derivative's flow price Metal1 as Metal2 (``metal1_capacitance``).
The platform gives Metal1 no capacitance, and the router draws many clock
leaves partly on Metal1 along the capture strips, so without it the skew
stage saw those leaves far too light and the first layout's skew came out
0.305 ns. The SRAMs part from the tree where their
capture flops do. ``sram_clock_plan parted`` moves each way's SRAM clock pin
to the tree net that feeds its own ``dout_gate``, and the two walk caches to
the net that feeds the walk cache's gate, which they share. A buffer of the
SRAM's own and delay cells beside its clock pin then trim its lead over its
capture flops to about 0.30 ns (``sram_clock_lead``), so that its address
and data inputs keep their time. A TLB SRAM and its capture flops then share
the tree down to the input of their way's gate, where the 2:1 derivative's
release 3.0 layout left about 1.3 ns unshared on each side. In the routed layout the SRAMs lead their
first capture flops by 0.288 to 0.383 ns at the slow corner.

The tree targets are the base's: 0.30 ns of ``clk`` skew at the slow corner
and at most six levels on the resets and ``scan_en``, which ``make
tree-reports`` holds. On sign-off's parasitics the derivative reads 0.252 ns
of skew, 2.161 ns of mean insertion, 14 levels to a register, and 5 levels
on ``rst_n`` and ``scan_en``. Its power goal is the 145 MHz revision's
14.3 mW on the workload, and sign-off reads 11.51 mW.

Region lock
-----------

A region whose ``ATTR.L`` is set ignores writes to its ``BASE``, ``LIMIT``
and ``ATTR`` until ``rst_n``, as Matelasse-MMU interface describes under
"Locked regions". The lock bit is one more term in each region's write
enable, which is also the enable of the region's clock gate::

    write_enable = config_valid & (config_region == r) & ~attributes[3]

The packet is still accepted, waits, sweeps and is answered as before, so
nothing outside the region unit changes. Since release 2.0 the rule and this
term are simply part of the RTL. Release 1.2 had made the same change in
metal only on the release 1.1 databases, with 43 spare cells wired in front
of the 24 region clock gates (run record "Region lock ECO").

That fix found three faults in the spare plan, and release 2.0 answers each:

* Only two pools lay within 100 um of the region clock gates, so five pools
  now stand at the gates themselves.
* The pools within reach of the gates could not give 24 fixes, and eight
  regions took gates 238 to 300 um away, so ``make lock-plan-dry`` now
  proves on every base that each region finds its gates within the reach
  limit (see Spare cells).
* A fix repeated for every region needs ``NUM_REGIONS`` gates beside the
  region registers, and the five pools at the gates can serve five regions
  each, 25 in all.

Verification and sign-off
-------------------------

This specification and a SystemVerilog reference model come before the RTL.
The self-checking testbench is written from this specification and
Matelasse-MMU interface by an engineer other than the RTL's author. Its runs
take under 40 s together.

==================== ==========================================================
Bench run             What it shows
==================== ==========================================================
``workload``          Both ports offering every cycle over an all-hit stretch
                      of at least 4,000 cycles, with fills into the sets of
                      the hits and replays beside the other port's hits (R4,
                      R16). Prints ``FIGURE lookups_per_cycle`` (goal 1.0)
                      and ``FIGURE hit_latency_cycles``, the largest
                      request-to-response distance of any hit not behind an
                      older miss, a packet or a sweep (goal at most 5). Its
                      activity feeds the power check.
``translate``         Every kind of leaf and pointer, first-level pointers
                      with D, A or U set among them, megapages, refused and
                      failing descriptor reads, identity mapping, the
                      reserved privilege, and address-space switches by one
                      ``ROOT`` packet with requests of the old ASID beside
                      it (R13).
``regions``           Priority, the lock bit, the machine default, empty
                      regions, word boundaries, a page split by a small region
                      (R9), kernel memory in a region with L = 0 (R12) and the
                      first accesses with no region (R15).
``config``            Every configuration index at every privilege and on the
                      fetch port, with response and unchanged state checked
                      (R5), the fault record and ``fault_irq``. Then fills
                      while a load waits behind a packet, each of which must
                      leave the set's other three ways as they were.
``interleave``        Both ports streaming with ``ROOT``, region, invalidate
                      and fault packets between their requests. Order and
                      latency as the interface defines them (R10).
``reset_core``        ``rst_n`` alone in mid-traffic at random phases, with
                      reads owed on the interconnect side, a request in the
                      first cycle after the reset ends, and the first
                      accesses with no region (R2, R15).
``reset_axi``         ``axi_rst_n`` alone, also for over 1,000 cycles with both
                      ports missing (R3) and while a walk waits for its leaf
                      (R14). No fill follows an interconnect reset, and every
                      AR address was requested by a walk after its region
                      check (R2).
``axi``, two seeds    Responders that hold ``arready`` high or drive it at
                      random, with random latency and error responses. Exactly
                      one AR handshake per descriptor read (R1).
``lock``              Release 1.2's locked regions in ten cases, each from
                      ``rst_n``: each register ignored, L kept by ``ATTR``,
                      ``INVALIDATE``, ``ROOT`` and ``FAULT`` and cleared by
                      ``rst_n`` only, writable neighbours, both back-to-back
                      orders, refused writes and the sweep of an ignored
                      write (R17 to R25).
==================== ==========================================================

Every run checks each response against the reference model, per-port order,
and the 4 or 5 cycles of every hit that is not behind an older miss, a packet
or a sweep. Sign-off also plants three faults in the RTL
(``registered_arready``, ``replay_unreserved`` and ``pointer_domain_reset``,
the hazards of R1, R16 and R14) and needs the bench to fail each.

Sign-off is the ``signoff`` command, with ``signoff/mmu.toml`` for the
140 MHz revision, ``signoff/mmu_145.toml`` for the 145 MHz one and
``signoff/mmu_160.toml`` for the 160 MHz one. It checks
the testbench on RTL and netlists, coverage and mutants, equivalence,
crossings, timing in both modes at the slow and fast corners with extracted
parasitics and 5% OCV, port budgets, electrical limits, layout, power grid,
IR drop, DRC and LVS, and the goals in the specification's limits.

Our own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset,
* a check of the floorplan and scan targets (outline, utilization, keep-outs,
  pin edges, macro orientation, chains, routing layers), which CI runs on the
  placed design,
* a report of every SRAM clock-pin arrival against its capture flops after
  the base clock tree,
* the count of instances touched in each ECO round,
* a comparison of each ECO revision's database with the base on macro places,
  spare cells, Metal1 rails, Metal5 stripes and the supply vias between them,
* a comparison of the DEF and GDS of all five configurations with the
  fingerprints of the release 5.0 layouts,
* an inventory of the spare pools of each revision, with their ties, open
  outputs, clock and reset, and the reach of each cell type,
* a dry run of the region lock's spare planner on the routed base,
* a count, on every bench run, of the cycles in which a shut clock gate drops
  a change of a walk slot or response register,
* a comparison of each revision's Liberty views with the routed block, port
  by port, within 2% of the period,
* reports of the clock, reset and test-control trees, one session per mode
  and corner.

The block is flat, so no flat-timing run across a hierarchy is needed.

CI runs on every landing in about 20 minutes. It runs the bench, lock and
design checks, with mutants from the first landing whose testbench passes and
coverage from RTL freeze on. It runs the flow through global placement, fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, proves that placed netlist equal to the RTL,
and runs the early sign-off on it. ``make signoff`` rebuilds the three
revisions from a clean checkout to GDS and runs the whole sign-off and our
scripts. The design is signed off when that run passes at every revision and
our scripts pass. Until then each miss stands in ``signoff/pending`` with its figure.
