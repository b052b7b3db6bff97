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
whose ``rtl/`` came from the release 1.1 commit c2a58f4 (checked against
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

The gate-level runs of the bench (``gatesim``) need the netlists of the ECO,
so they ran once the layouts of 9215f66 existed, with the bench of 7aed13a,
and then in every full sign-off. Every run, ``lock`` included, passed on the
resynthesized netlist and on each revision's final netlist::

   signoff run signoff/mmu.toml --only bench,gatesim
   PASS  bench        14 of 14 items passed, 376 s
   PASS  gatesim      20 of 20 items passed, 393 s
   signoff run signoff/mmu_145.toml --only bench,gatesim
   PASS  bench        14 of 14 items passed, 362 s
   PASS  gatesim      20 of 20 items passed, 393 s

Base layers
-----------

Release 1.2 starts from each revision's release 1.1 routed database. The
repository keeps no database, so make rebuilds both in ``build/release-1.1``
with the release 1.1 flow, from the release 1.1 RTL, which is the current RTL
with ``eco/region_lock.patch`` reversed. The reversed RTL must match
``eco/release_1.1_rtl.sha256``, and the rebuilt DEF and GDS of both revisions
must match ``eco/release_1.1.fingerprint``, which was taken from the
clean-checkout ``make release`` of c2a58f4. Either mismatch stops the build.
We chose the rebuild over committing the databases, because the repository
holds no database or GDS, and the flow repeats exactly at its fixed thread
count. The GDS digest zeroes the stream writer's time stamps: two builds of one
layout differ in 1,088 bytes of each GDS, all of them dates in the library and
structure headers.

The rebuild matched all four fingerprints, and its synthesized netlist equals
the release run's byte for byte. Both checks were seen to fail on a bad input:
the current RTL, unreversed, fails the SHA-256 check on
``rtl/mmu_region.sv``, and a copy of the fingerprint file with one digit
changed stopped the build at the comparison ("release 1.1 rebuilt with other
layouts than the release's").

Patch plan
----------

In the release 1.1 netlist each region's write enable is one ``nor2_1`` whose
output drives only the region's clock gate (``sg13g2_slgcp_1``, pin ``GATE``).
The 24 clock gates stand within 80 x 35 um, between x = 1,168 and 1,247 um
and y = 461 and 495 um. Each region needs its enable ANDed with the inverted lock bit, the
output of its flop ``attributes[3]``. From one pool that is either a
``mux2_1`` (``A0`` the enable, ``S`` the lock bit, ``A1`` left on its tie
cell), or an inverter on the enable followed by a NOR with the lock bit. A
``nand2_2`` with both inputs on the enable serves as the inverter, and an
``a21oi_1`` or ``a22oi_1`` with the inputs of its AND terms joined serves as
the NOR.

For each region the ECO cuts the enable net at the clock gate, so the enable
keeps its driver and reaches the new gate's input instead, and a new net
``region_lock_gated_N`` joins the new gate's output to ``GATE``. A pair adds
``region_lock_enable_n_N`` between its two cells. The lock bit's net gains one
pin (two for an ``a22oi_1``). The input pins taken leave their tie nets, which
lose those loads. No pin of any other cell changes.

``flow/lock_plan.py`` made the choice on the rebuilt release 1.1 DEF: the least
estimated wire (enable from its driver, lock bit from its flop, result to the
clock gate) by an exact assignment over every pool's five slots, with the
condition that every cell type keeps a pool within 230 um of every logic cell.
Where the cheapest choice broke that, the pool whose last cell of the type
mends the reach most kept it, and the choice was made again. Nine cells were
kept so. The result, in ``eco/region_lock_spares.txt``:

.. list-table::
   :header-rows: 1

   * - Region
     - Spares taken (pool/cell)
     - Farthest cell from the clock gate (um)
     - Estimated wire (um)
   * - 0
     - 34/nand2_2_1 + 34/a22oi_1_0
     - 238.6
     - 610.6
   * - 1
     - 34/nand2_2_0 + 34/a21oi_1_0
     - 258.8
     - 679.7
   * - 2
     - 07/inv_2_1 + 07/nor2_2_1
     - 300.1
     - 779.7
   * - 3
     - 41/inv_2_0 + 41/nor2_2_0
     - 138.8
     - 394.1
   * - 4
     - 34/mux2_1_0
     - 257.3
     - 668.5
   * - 5
     - 34/inv_2_0 + 34/nor2_2_0
     - 250.1
     - 653.6
   * - 6
     - 34/inv_2_1 + 34/nor2_2_1
     - 260.1
     - 669.5
   * - 7
     - 39/mux2_1_0
     - 275.8
     - 728.6
   * - 8
     - 22/inv_2_1 + 22/nor2_2_1
     - 173.6
     - 475.3
   * - 9
     - 35/mux2_1_0
     - 168.5
     - 418.6
   * - 10
     - 24/inv_2_0 + 24/nor2_2_0
     - 264.7
     - 708.7
   * - 11
     - 35/inv_2_1 + 35/nor2_2_1
     - 178.6
     - 496.0
   * - 12
     - 35/nand2_2_1 + 35/a22oi_1_0
     - 188.2
     - 527.8
   * - 13
     - 35/inv_2_0 + 35/nor2_2_0
     - 182.0
     - 513.7
   * - 14
     - 35/nand2_2_0 + 35/a21oi_1_0
     - 188.0
     - 500.5
   * - 15
     - 23/inv_2_0 + 23/nor2_2_0
     - 89.1
     - 217.2
   * - 16
     - 41/nand2_2_0 + 41/a21oi_1_0
     - 87.8
     - 293.2
   * - 17
     - 22/nand2_2_0 + 22/a21oi_1_0
     - 145.2
     - 422.5
   * - 18
     - 41/mux2_1_0
     - 155.6
     - 472.6
   * - 19
     - 41/inv_2_1 + 41/nor2_2_1
     - 147.5
     - 406.2
   * - 20
     - 22/inv_2_0 + 22/nor2_2_0
     - 127.4
     - 371.6
   * - 21
     - 22/nand2_2_1 + 22/a22oi_1_0
     - 133.2
     - 407.7
   * - 22
     - 41/nand2_2_1 + 41/a22oi_1_0
     - 115.5
     - 330.2
   * - 23
     - 22/mux2_1_0
     - 175.2
     - 479.0

Eight regions (0, 1, 2, 4, 5, 6, 7 and 10) take their gates from pools 238 to
300 um from their clock gates, beyond the specification's 230 um reach. The
nearest spares alone would have served all but four regions within reach,
with the farthest at 267 um, but they would have left six cell types 274 to
300 um from cells near the region unit (``mux2_1`` at 300.3 um), so the next
fix could not be served there. This is a finding against the spare plan,
and the specification lists it with the changes a later base should make.
The plan moves 87 input pins off 23 tie nets of the eight pools, and the
inputs that it does not name (``A1`` of each ``mux2_1``) stay tied. The new
nets are 24 ``region_lock_gated_N`` and 19 ``region_lock_enable_n_N``.

ECO stage
---------

``flow/lock_eco.tcl`` runs on each revision's rebuilt ``mmu.odb``:

#. It reads the plan and finds every region's enable and lock-bit nets.
#. Every other routed net, 24,001 of them, is held: its wire is set aside and
   its shapes stand in as special wires, which the router routes round and
   never moves. Without this the router moved neighbouring wires to make way,
   on Metal4 and Metal5 too.
#. In an incremental global-route session, each taken spare's pins leave
   their tie nets for the planned nets and each clock gate's ``GATE`` moves to
   its new net. Nets that lost a pin (the 24 enables and the tie nets) lose
   their wires. The lock bits only gain a pin, so they keep theirs and get a
   branch.
#. The touched nets are limited to Metal1 to Metal3 (region 3's lock bit to
   Metal4, where its wire already ran), then global and detailed routing
   run, with antennas mended only by bridges to a higher layer. Where a
   route leaves a violation, held nets named in it or within 1 um of it are
   freed for the next route, those on Metal1 to Metal3 first and never a
   clock net.
#. With every held net back, the router checks the whole block, and the
   stage fails on any violation, antenna fault, new wiring fault (the one
   Metal1 loop of the release database on ``_13211_`` stays) or any cell
   whose master, place, orientation or status changed, fill and decap
   included.

Both revisions took three routes. The first left violations beside seven
held nets on the lower metals, which were freed, and the second beside six
more, and the third was clean::

   lock eco: 24001 other nets held as special wires
   lock eco: 114 nets to route, 47 of them from scratch, 43 spare cells taken
   lock eco: route 1 left violations, _01830_, _03510_, _07431_, _10048_, _10913_, _10999_, _11000_ freed to make way
   lock eco: route 2 left violations, _00614_, _04514_, _04536_, _04597_, config_unit.packet_data\[20\], net6294 freed to make way
   lock eco: all 82594 cells as in the start
   lock eco: setup WNS 0.912 -> 0.912 ns, hold WNS 0.056 -> 0.056 ns

No new route broke an antenna rule: global routing and the final check found
no violation, so no bridge was needed. The stage takes about four minutes a
revision on 8 threads, most of it in the three routes with 24,001 nets held. Seven freed nets changed their
wires (``_03510_``, ``_04514_``, ``_04597_``, ``_07431_``, ``_10048_``,
``_10913_``, ``_11000_``).

Nets
----

``runs/region_lock_nets_140.txt`` and ``runs/region_lock_nets_145.txt`` list
every net that the ECO routed, 114 in each revision, with its driver, its length and layers after the route, and
the worst setup slack through its loads, as the stage's own extraction times
it at the slow corner. The routes are the same in both
revisions. In short:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Length (um)
     - Layers
     - Worst slack, 140 / 145 MHz (ns)
   * - Region enables, cut at the clock gate
     - 24
     - 94.6 to 319.6 (4,789 in all)
     - Metal2, Metal3
     - +1.661 / +1.415
   * - New enables to the clock gates (``region_lock_gated_N``)
     - 24
     - 78.1 to 319.6 (4,601 in all)
     - Metal1 to Metal3
     - +1.661 / +1.415
   * - New inverted enables (``region_lock_enable_n_N``)
     - 19
     - 8.3 to 14.7 (192 in all)
     - Metal1 to Metal3
     - +1.661 / +1.415
   * - Lock bits with a new branch
     - 24
     - 41.5 to 211.3 (3,936 in all)
     - Metal1 to Metal3, region 3 also Metal4
     - +3.922 / +3.676
   * - Tie nets that lost pins
     - 23
     - 11.0 to 38.5 (619 in all)
     - Metal1 to Metal3
     - none (constant)

An enable and its new gates form one path, from the configuration unit's
packet registers to the clock gate's latch, so the three rows share their
worst slack. It is +1.415 ns at 145 MHz, on the longest routes. The lock bits
have 3.7 ns or more. Seven
other nets changed their wires when they were freed (above). Sign-off counts
121 nets rerouted, the 114 and these seven.

Equivalence
-----------

Sign-off proved each revision's final netlist equal to the resynthesized
RTL (``files.synth``, ``equiv``) and to the RTL (``rtl``), six of six items
each. ``make lock-diff`` compared each final netlist with its release 1.1
netlist, registers paired by name, and found them unequal at exactly the 24
region clock gates' ``GATE`` inputs, each 1 in release 1.1 and 0 in release
1.2 with the region's ``attributes[3]`` at 1 in the witness::

   24 points differ, 24 listed
     region_unit.g_region[0].u_gate.u_cell:input: config_unit.packet_number[0]$_DFF_P_:q=0, ...,
       config_unit.packet_region$_DFF_P_:q=1, ..., region_unit.g_region[0].attributes[3]$_DFFE_PP0P_:q=1
   DIFFERENCE CHECK PASSED

With region 0's clock gate put back on its old enable, the check failed as
it must (``FAIL 1 listed points do not differ, first
region_unit.g_region[0].u_gate.u_cell:input``). The first run listed 16
points only, because the checker reports 16 differences unless told
otherwise. The job now allows 1,000 and fails when fewer are reported than
found.

Sign-off before and after
-------------------------

Release 1.1 is the clean-checkout release run of c2a58f4, release 1.2 the
``--record`` runs of e389f22, whose layouts the release run of release
1.2 rebuilt. Slacks are sign-off's worst in each mode
and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz, release 1.1
     - 140 MHz, release 1.2
     - 145 MHz, release 1.1
     - 145 MHz, release 1.2
   * - Setup, func, slow (ns)
     - +0.929
     - +0.929
     - +0.683
     - +0.683
   * - Setup, func, typical (ns)
     - +2.941
     - +2.943
     - +2.806
     - +2.808
   * - Setup, func, fast (ns)
     - +3.251
     - +3.252
     - +3.116
     - +3.117
   * - Hold, func, slow (ns)
     - +0.194
     - +0.194
     - +0.194
     - +0.194
   * - Hold, func, typical (ns)
     - +0.124
     - +0.124
     - +0.124
     - +0.124
   * - Hold, func, fast (ns)
     - +0.071
     - +0.071
     - +0.071
     - +0.071
   * - Setup, shift, slow (ns)
     - +3.910
     - +3.910
     - +3.910
     - +3.910
   * - Setup, shift, typical (ns)
     - +5.023
     - +5.023
     - +5.023
     - +5.023
   * - Setup, shift, fast (ns)
     - +5.647
     - +5.647
     - +5.647
     - +5.647
   * - Hold, shift, slow (ns)
     - +0.194
     - +0.194
     - +0.194
     - +0.194
   * - Hold, shift, typical (ns)
     - +0.124
     - +0.124
     - +0.124
     - +0.124
   * - Hold, shift, fast (ns)
     - +0.071
     - +0.071
     - +0.071
     - +0.071
   * - ``clk`` skew, slow (ns)
     - 0.303
     - 0.308
     - 0.303
     - 0.308
   * - ``clk`` mean insertion, slow (ns)
     - 2.040
     - 2.044
     - 2.040
     - 2.044
   * - Power on the workload (mW)
     - 16.01
     - 16.02
     - 16.31
     - 16.32
   * - Clock power (mW)
     - 3.66
     - 3.66
     - 3.77
     - 3.77
   * - Static IR drop (%)
     - 0.096
     - 0.096
     - 0.099
     - 0.099
   * - Wire length (um)
     - 1,601,370
     - 1,613,517
     - 1,601,370
     - 1,613,517
   * - Vias
     - 175,723
     - 176,236
     - 175,723
     - 176,236
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
   * - LVS
     - clean
     - clean
     - clean
     - clean
   * - Nets rerouted
     - not judged
     - 121
     - 0 against the 140 MHz base
     - 121
   * - Cells added, removed, resized, moved
     - not judged
     - 0, 0, 0, 0
     - 0, 0, 0, 0 against the 140 MHz base
     - 0, 0, 0, 0

No slack moved by more than 2.2 ps, and none got worse by more than 0.02 ps,
so the fix cost nothing against the 50 ps bound. The clock tree keeps its
cells and wires, since clock nets were never freed, but the new wires beside
it add capacitance: the mean ``clk`` insertion at the slow corner rose by
4.7 ps and the skew by 5.1 ps, to 0.308 ns, 8 ps over the specification's
0.30 ns target, which release 1.1 missed by 3 ps already. The Liberty views
moved by up to 17.5 ps in one table value (clock to ``ls_rsp_paddr[33]`` at
the slow corner), and by 10.1 and 5.6 ps at typical and fast.

Masks
-----

``make lock-masks`` compares each revision's GDS with its release 1.1 GDS
layer by layer: the top cell's shapes on each layer by geometric XOR, and the
placements and drawings of every cell, each cell's layers counting as changed
where a placement differs. Both revisions give the same list::

   Metal1.drawing      8/0    yes   top cell: 52 polygons, 7.81 um2 differ
   Metal2.drawing     10/0    yes   cell VIA_Via1_XY placed differently; ...
   Via1.drawing       19/0    yes
   Via2.drawing       29/0    yes
   Metal3.drawing     30/0    yes
   Via3.drawing       49/0    yes
   Metal4.drawing     50/0    yes
   Masks that differ: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   MASK LIST PASSED: no layer below Metal1 differs

So the fix orders seven masks: Metal1 to Metal4 and Via1 to Via3. Via4,
Metal5 and the top metals stay, and no base layer (Activ, GatPoly, Cont,
implants, wells) differs. Metal4 and Via3 change for three freed nets that
the router moved there and for the branch of region 3's lock bit, whose
wire already ran on Metal4. Trials on the 140 MHz base with the first plan, which covered regions 0 to
15 only, show why the stage holds the other nets. With the router alone, the
fix changed nine masks, Via4 and Metal5 included, because the router moved
three neighbouring nets and rerouted the looped net ``_13211_`` far away on
Metal5. With the new routes limited to Metal1 to Metal3 and nothing held, the
router moved 28 other nets, some on Metal4 and Metal5 (compared in the DEF
only, no GDS was written). With the other nets held, three to five freed nets
moved in the trials. When clock nets could still be freed, one trial moved
two clock nets and changed Metal5 and Via4 again, so clock nets now stay
held. A copy
of the GDS with one inverter moved by a site failed the list with Activ,
GatPoly, Cont, pSD, NWell and the cell's other base layers.

Spares left
-----------

``make check-spares`` on both final databases found the 43 taken spares on
their planned nets, every clock gate on its new enable, and the rest of every
pool tied and open as before. Of the 588 spares, 545 are left:

.. list-table::
   :header-rows: 1

   * - Cell type
     - Taken
     - Left
     - Pools holding it
     - Reach (um)
   * - ``nand2_2``
     - 8
     - 76
     - 38
     - 191.9
   * - ``nor2_2``
     - 11
     - 73
     - 38
     - 191.9
   * - ``inv_2``
     - 11
     - 73
     - 38
     - 191.9
   * - ``a21oi_1``
     - 4
     - 38
     - 38
     - 191.9
   * - ``a22oi_1``
     - 4
     - 38
     - 38
     - 191.9
   * - ``mux2_1``
     - 5
     - 37
     - 37
     - 191.9
   * - ``nand3_1``, ``o21ai_1``, ``xnor2_1``, ``buf_4``, ``sdfrbpq_1``
     - 0
     - 42 each
     - 42
     - 183.6

The reach limit is 230 um. The check failed, as it must, on a copy with one
taken spare's input left on its tie cell (``FAIL taken spare pins off their
planned nets: 1 (spare_pool22_inv_2_0/A on spare_pool22_low_0, planned enable
_01443_)``).

What was not run or not met
---------------------------

* Eight regions take gates from beyond the 230 um reach (above). The fix
  meets timing with them, but it shows what the spare plan lacks near the
  region unit.
* The ``clk`` skew is 0.308 ns, 8 ps over the specification's own target.
* No dynamic power or drop was simulated for the new nets. Power and static
  drop are sign-off's, on the workload.
* The stage's three routes free held nets by the violations they leave. A
  different plan would free others, and only this plan's routes were run.
