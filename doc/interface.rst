Matelasse-MMU interface
=======================

The MMU sits between the RV32 core and the system interconnect. The core
sends lookups on two request ports, fetch (``if_``) and load/store (``ls_``),
and gets one response for every request it sent, in request order on each
port. Misses are resolved by a page-table walker that reads descriptors over
a 32-bit AXI4 read-only manager port on the interconnect clock. Every final
page and every descriptor read is checked against ``NUM_REGIONS`` protection
regions. The load/store port also carries configuration packets.

This document is what a testbench can be written from. Everything visible at
the ports is here, with the outcome wherever two requests can meet on one
address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 140 MHz (145 MHz speed grade). Every core-side port is
       sampled and driven on its rising edge.
   * - ``axi_clk``
     - in
     - Interconnect clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Active-low reset of the ``clk`` domain. Asserted asynchronously,
       released through a two-flop synchronizer.
   * - ``axi_rst_n``
     - in
     - Active-low reset of the ``axi_clk`` domain, handled the same way.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Bypasses the reset synchronizers so that the tester
       controls every asynchronous reset. Held low in functional operation.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chains 0 to 6 hold ``clk`` flops, chain 7 holds
       ``axi_clk`` flops.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Driven low in the RTL; the chains are stitched
       after placement.

Request ports
-------------

Both request ports have the same signals, with prefix ``if_`` or ``ls_``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``*_req_valid``
     - in
     - A request is offered.
   * - ``*_req_ready``
     - out
     - The port takes the request in this cycle. Registered.
   * - ``*_req_vaddr[31:0]``
     - in
     - Virtual address, or the data of a configuration packet.
   * - ``*_req_asid[8:0]``
     - in
     - Address-space identifier, or the register index of a configuration
       packet.
   * - ``*_req_type[3:0]``
     - in
     - ``{privilege[1:0], operation[1:0]}``.
   * - ``*_rsp_valid``
     - out
     - A response is given in this cycle. There is no ready: the core always
       takes it.
   * - ``*_rsp_paddr[33:0]``
     - out
     - Physical address. Zero on a fault.
   * - ``*_rsp_attr[7:0]``
     - out
     - Attributes of the translation, see below. Zero on a fault.
   * - ``*_rsp_fault``
     - out
     - The request faulted.
   * - ``*_rsp_cause[3:0]``
     - out
     - The RISC-V exception code of the fault, zero when there is none.

A transfer happens in a cycle where both ``valid`` and ``ready`` are high on a
rising edge of ``clk``. The request fields are sampled in that cycle only.
``valid`` may rise and fall freely; a request that is withdrawn before it is
taken is never seen. Every response output comes straight from a flop.
Outside a response cycle ``*_rsp_valid`` is low and the other response
outputs are zero.

Request type
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Meaning
   * - privilege
     - 0, 1, 3
     - user, supervisor, machine
   * - privilege
     - 2
     - reserved: answered with an access fault
   * - operation
     - 0
     - read (load)
   * - operation
     - 1
     - write (store)
   * - operation
     - 2
     - execute (fetch)
   * - operation
     - 3
     - configuration packet (load/store port only)

The operation does not have to match the port: the fetch port may send reads
and the load/store port may send execute requests. They are checked as
their operation says.

Response attributes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - R
     - Read allowed by both the page and the region
   * - 1
     - W
     - Write allowed by both (page W and D set)
   * - 2
     - X
     - Execute allowed by both
   * - 4:3
     - mtype
     - Memory type of the region that decides for the physical address,
       zero where no region holds it
   * - 5
     - global
     - The leaf PTE had G set
   * - 6
     - megapage
     - The translation came from a 4 MiB leaf
   * - 7
     - identity
     - The address was identity-mapped, not translated

Fault causes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - When
   * - 1
     - instruction access fault
     - execute request refused by a region, by a bus error or by a reset of
       the interconnect side; configuration packet on the fetch port
   * - 5
     - load access fault
     - the same for a read request
   * - 7
     - store access fault
     - the same for a write request; every refused configuration packet
   * - 12
     - instruction page fault
     - execute request refused by the page tables
   * - 13
     - load page fault
     - the same for a read request
   * - 15
     - store page fault
     - the same for a write request

A request with the reserved privilege 2 gets the access fault of its
operation (cause 1, 5 or 7; cause 7 for operation 3 on the load/store port).
Operation 3 on the fetch port always gets cause 1.

Translation
-----------

A request is translated when translation is on (``ROOT.mode`` = 1) and its
privilege is user or supervisor. Every other request is identity-mapped:
the physical address is ``{2'b00, vaddr}`` and ``rsp_attr.identity`` is set.
Both kinds are region-checked.

Translation follows Sv32 as defined in The RISC-V Instruction Set Manual,
Volume II: Privileged Architecture, section "Sv32: Page-Based 32-bit
Virtual-Memory System", with these choices:

* The first-level table is at ``ROOT.ppn << 12``. A PTE address is
  ``(ppn << 12) + (vpn_i << 2)``, 34 bits wide.
* A PTE with V = 0, or with W = 1 and R = 0, or a first-level pointer with
  D, A or U set, gives a page fault.
* A leaf at the first level is a megapage. If its PPN[9:0] is not zero it
  gives a page fault. The physical address is
  ``{ppn[21:10], vaddr[21:0]}``.
* A pointer at the second level gives a page fault.
* The leaf must allow the operation: R for a read, W for a write, X for an
  execute. MXR and SUM are not supported: a user request needs U = 1, a
  supervisor request needs U = 0.
* A leaf with A = 0 gives a page fault. A write to a leaf with D = 0 gives a
  page fault. The MMU never writes a PTE.
* The RSW bits are ignored.
* A descriptor read that the regions refuse (see below), or that returns an
  AXI error (``rresp`` not zero), ends the walk with an access fault.
* A miss whose ``req_asid`` is not ``ROOT.asid`` gives a page fault and
  fills nothing, because the walker only holds the root of the current
  address space. Hits on entries of other address spaces are still
  answered.

The walker keeps the first-level pointers that pass these checks in a walk
cache of two ways by 256 sets, indexed by VPN[1] bits 7:0 and tagged by the
rest of VPN[1] and the ASID. After a walk has read the pointer for a VPN[1]
and ASID, the next walk under the same VPN[1] and ASID reads only its
second-level descriptor, as long as no sweep, ``ROOT`` write or other walk
came between and a sweep has come since the last ``ROOT`` write. Identity
walks neither read nor fill the walk cache and do not count as other walks
here. Later walks may read the first level again once other pointers have
taken the set.

A page fault takes precedence over a region refusal of the final page, because
the page tables are checked first. A walk fills the TLB when it reaches a leaf
with V and A set, a valid R/W encoding and, at the first level, PPN[9:0] zero,
and the page can be held (see section "Region protection"). It fills even when
the page's permissions or the region refuse the request, and an identity walk
fills likewise. Every other walk fills nothing, whether it meets V clear, W
without R, a reserved bit in a pointer, a pointer at the second level, a
misaligned megapage, A clear, a non-current ASID, or a refused or failed
descriptor read. A TLB entry made from a leaf with G set matches every ASID. G
in a first-level pointer is ignored. A translation is cached in the TLB and
answered from there until it is swept. A fill takes an empty way of its set
while there is one. Which entry of a full set is replaced is free, so a page
that was used earlier can be walked again at any time. Software must send an
invalidate after it changes a PTE, as it would execute SFENCE.VMA, and before
it gives an ASID that has been used to another root.

The root and the ASID are written together by one ``ROOT`` packet, so no
request can walk one address space's tables under another's ASID. For
example, the OS switches from process A (ASID 5, root A) to process B by one
packet with ASID 6 and root B. A prefetch that still carries ASID 5 and is
taken in the cycle after the packet waits behind it. If it hits an entry of
ASID 5 it is answered with A's translation. If it misses it gets a page
fault, because ASID 5 is no longer current, and nothing is filled. Returning
to A later with ASID 5 and root A finds only A's entries.

Region protection
-----------------

Each region ``r`` has three registers: ``BASE``, ``LIMIT`` and ``ATTR``.
``BASE`` and ``LIMIT`` hold physical address bits [33:2]. A physical address
``pa`` is in region ``r`` when ``BASE <= pa[33:2] <= LIMIT``. A region with
``BASE > LIMIT`` holds no address. When regions overlap, the
lowest-numbered region that holds an address decides for it.

.. list-table::
   :header-rows: 1

   * - ``ATTR`` bit
     - Name
     - Meaning
   * - 0
     - R
     - reads allowed
   * - 1
     - W
     - writes allowed
   * - 2
     - X
     - execution allowed
   * - 3
     - L
     - locked: the region also binds machine-mode requests, and its
       registers ignore writes until ``rst_n``
   * - 5:4
     - mtype
     - memory type, reported in ``rsp_attr``
   * - 7:6
     -
     - reserved, ignored

The check, for a request of privilege ``p`` and operation ``op``:

* If the deciding region binds the request (``p`` is user or supervisor, or
  L = 1), it must allow ``op``.
* If it does not bind it (machine mode, L = 0), the request is allowed.
* If no region holds the address, machine-mode requests are allowed and all
  others are refused.

Where a region does not bind a machine-mode request, or no region holds its
address, the response reports R, W and X all set, with ``mtype`` zero when no
region holds the address.

A descriptor read is checked as a supervisor read of the descriptor's
physical address.

A TLB entry made for an identity-mapped request is kept for one privilege
class, machine or supervisor and user, and only requests of that class hit
it. A translated entry serves supervisor and user requests only. So a region
with L = 0 and R, W and X clear lets the machine-mode kernel use its own
memory, while supervisor and user requests to it, translated or not, and
descriptor reads from it are refused. For example, after ``rst_n`` no
region holds any address: the first machine-mode fetch is allowed and filled,
and a supervisor fetch of the same page with translation off then misses that
entry and gets an access fault.

A page (4 KiB, or the 4 KiB fragment of a megapage that was used) can be
held in the TLB only if the region that decides for its first byte decides
for every byte of it, or no region holds any byte of it. When it cannot be
held, the walk answers the request from the region that decides for the
request's own address, and the next request to that page walks again. So two
accesses to one page can get different answers when a region boundary lies
inside the page.

After reset every region holds no address (``BASE`` all ones, ``LIMIT``
zero, ``ATTR`` zero).

Locked regions
~~~~~~~~~~~~~~

While L of region ``r`` is 1, a packet that writes ``BASE``, ``LIMIT`` or
``ATTR`` of region ``r`` leaves all three registers as they are. The packet
is otherwise handled as an accepted one: it waits for the older requests and
walks, sweeps the TLB and the walk cache, and is answered with ``rsp_fault``
= 0. Since an ``ATTR`` write cannot clear L, only ``rst_n`` does. ``ROOT``,
``INVALIDATE``, ``FAULT`` and the registers of the other regions are not
affected, and packets that are refused (see below) are refused as before,
with the same causes.

The write that sets L takes effect. A write to the same region taken in the
cycle after it waits behind it, sees L set and is ignored. In the reverse
order, a ``BASE`` write followed in the next cycle by the ``ATTR`` write that
sets L, both take effect. For example, the kernel writes ``BASE``, ``LIMIT``
and then ``ATTR`` with L = 1 for its own code at boot. A later ``BASE``
write to that region is answered normally and changes nothing, while a
supervisor write to it is still refused with cause 7.

This rule is new in release 1.2. Release 1.1 let machine-mode code rewrite a
locked region, so a fault in the separation kernel could reopen memory that
it had locked at boot. Release 1.2 follows the physical memory protection of
The RISC-V Instruction Set Manual, Volume II: Privileged Architecture,
section "Locking and Privilege Mode", which ignores writes to a locked entry
until reset.

Configuration packets
---------------------

A request with operation 3 on the load/store port is a configuration packet.
``ls_req_asid`` holds the register index and ``ls_req_vaddr`` the data.

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Privilege
     - Effect
   * - 0x000
     - ``ROOT``
     - S, M
     - bit 31 mode (1 = translate), bits 30:22 ASID, bits 21:0 root PPN
   * - 0x002
     - ``INVALIDATE``
     - S, M
     - clears every TLB and walk cache entry (the data is ignored)
   * - 0x003
     - ``FAULT``
     - S, M
     - returns the fault record and clears it, see below
   * - 0x100 + 4r
     - ``BASE`` of region r
     - M
     - bits 31:0 physical address bits [33:2]
   * - 0x101 + 4r
     - ``LIMIT`` of region r
     - M
     - bits 31:0 physical address bits [33:2]
   * - 0x102 + 4r
     - ``ATTR`` of region r
     - M
     - bits 7:0

``ROOT`` resets to zero, so translation is off and the ASID is 0 after
reset. There is no register at index 0x001.

Any other packet is refused at once with cause 7 and has no effect: a user
packet, a region packet below machine privilege, an index that is not in the
table (0x001, ``0x103 + 4r``, a region ``r`` at or above ``NUM_REGIONS``, any other
index) and a privilege of 2. A configuration packet on the fetch port is
refused with cause 1. A refused packet does not wait for the other port or
for walks to finish, and does not hold either port. It is answered in order
behind the older requests of its own port, like a lookup that hits, within
the 5 cycles of section "Timing and ordering".

An accepted packet takes effect after every request accepted before it, on
either port, has responded and no walk is in flight. A fetch request accepted
in the same cycle as the packet is ordered before it. Because every input
goes straight into a flop, the ready outputs of the cycle after the packet
are set before the packet is decoded, so one request per port can still be
taken in that cycle. Both ``req_ready`` outputs are low from the second
cycle after the packet through the cycle of its response. The requests
taken in the cycle after the packet wait behind it and see its effect. A write to ``INVALIDATE`` or to any region register, one that a
lock ignores included, sweeps all
256 sets of the TLB and the walk cache, which holds lookups for 256 cycles.
After a write to ``ROOT`` the walk cache is neither read nor filled until the
next sweep, so a walk never follows a pointer cached under an earlier root.
The response (``rsp_fault`` = 0, ``rsp_paddr`` and ``rsp_attr`` zero) comes
when the effect, sweep included, is complete. That is at most 3 cycles, or
259 with a sweep, after the later of the cycle after the packet's transfer
and the last response of an older request.

Fault record and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first faulted response on either port, other than that of a refused
configuration packet, is recorded: its virtual address, cause and port.
``fault_irq`` rises in the cycle after that response and falls in the cycle
after a ``FAULT`` packet is answered. While a record is held, later faults are not
recorded. A ``FAULT`` packet is answered with ``rsp_paddr[31:0]`` = the
recorded address, ``rsp_attr[0]`` = 1 if a record was held, ``rsp_attr[1]`` =
the port (0 fetch, 1 load/store) and ``rsp_attr[7:4]`` = the recorded cause,
and clears the record. Bits of ``rsp_paddr`` and ``rsp_attr`` that this
list does not name are zero, and with no record held both are zero. If a fault and the ``FAULT`` response fall in the same cycle, the new
fault is recorded after the clear. If both ports fault in the same cycle, the
fetch port's fault is recorded.

Timing and ordering
-------------------

A lookup that hits the TLB is answered 4 cycles after its transfer cycle
(transfer in cycle 0, ``rsp_valid`` in cycle 4) when nothing else is in the
way. Every hit that is not behind an older miss of its own port, a
configuration packet or a sweep is answered within 5 cycles. The two ports
together take one lookup per cycle: with both ports offering every cycle and
every lookup hitting, the two ports together transfer one request per cycle
on average. The rate is also one per cycle when only one port offers. When
both ports offer, both are taken in one cycle and neither in the next; which
cycles carry transfers is free.

* Responses on each port come back in the order of that port's requests.
  There is no order between the two ports.
* A miss holds its port. Younger requests of that port that were already
  taken are answered after the miss, in order.
* At most one walk per port is in flight. A miss on one port to a page that
  the other port is walking (same VPN and ASID, or both identity-mapped at
  the same privilege class) waits for that walk and is then answered from
  the TLB, so the TLB never holds two copies of a page.
* A walk that could not fill the TLB answers its own request; a younger
  request to the same page walks again.

AXI read manager port
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``m_axi_arvalid``
     - out
     - Read address valid
   * - ``m_axi_arready``
     - in
     - Read address ready. Used in the cycle it is given: the AR register
       reloads or clears in the handshake cycle.
   * - ``m_axi_araddr[33:0]``
     - out
     - Descriptor address, 4-byte aligned
   * - ``m_axi_arid[0:0]``
     - out
     - 0 for a walk of the fetch port, 1 for the load/store port
   * - ``m_axi_rvalid``
     - in
     - Read data valid
   * - ``m_axi_rready``
     - out
     - Read data ready
   * - ``m_axi_rdata[31:0]``
     - in
     - Descriptor
   * - ``m_axi_rid[0:0]``
     - in
     - ID of the read
   * - ``m_axi_rresp[1:0]``
     - in
     - OKAY (0) or an error
   * - ``m_axi_rlast``
     - in
     - Always high for a single-beat read; not checked

Every read is a single 32-bit beat: ARLEN 0, ARSIZE 2, ARBURST INCR, which
are not ports. At most two reads are outstanding, one per ID. Responses of
different IDs may return in either order. ``m_axi_arvalid`` stays high with
a stable address until ``m_axi_arready``. Each descriptor read is issued
exactly once.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. No port takes a transfer while the logic behind it is in reset. The
request ports' ``ready`` is low during ``rst_n`` and while the initial sweep
clears the TLB and walk cache, which ends 256 cycles after the reset
synchronizer releases. The readies are first high in the 258th cycle after
that release, so a request offered from the start is taken at the 260th
rising edge of ``clk`` after ``rst_n`` rises, or at the 258th with
``test_mode`` high. ``m_axi_rready`` and ``m_axi_arvalid`` are low while the
interconnect side is in reset.

* ``rst_n`` alone: every request in flight is dropped without a response, the
  regions, ``ROOT`` and the fault record return to their reset values, and the initial sweep runs again. The interconnect side stops
  issuing reads, keeps ``m_axi_rready`` high to take and drop the responses
  still owed, and only then lets new walks through. Walks that start on the
  ``clk`` side while this drain runs wait for it and then run normally.
* ``axi_rst_n`` alone: the interconnect side forgets its outstanding reads.
  While the ``clk`` side sees the interconnect side in reset, every walk that
  waits for a descriptor, or reaches the point of sending one, ends with an
  access fault and fills nothing. The ``clk`` side sees the release at most
  5 ``axi_clk`` and 10 ``clk`` periods after ``axi_rst_n`` rises, by the
  18th ``clk`` edge at 160 MHz. The worst case is a 40 ns reset, whose clear
  handshake is still under way at the rise. A walk reaches the point of
  sending a descriptor 8 or more cycles after its request is taken, so walks
  taken 10 or more ``clk`` cycles after ``axi_rst_n`` rises run normally at
  every rated clock. An AXI responder must drop its own outstanding reads on
  ``axi_rst_n``.

* Both resets together clear the link between the domains as well. A reset
  of one domain alone clears the link by a handshake: the other domain sees
  it through a two-flop synchronizer, both sides clear their FIFO pointers,
  and each side runs again only when it sees the other side cleared.

Each reset must be held low for at least 40 ns (four cycles of the slower
clock) while both clocks run. ``fault_irq`` is low during ``rst_n``.
