Frozen items of the 145 MHz revision
====================================

The requirements freeze the macro placement, pins, power grid and clock tree
after netlist freeze, and the 145 MHz revision is a timing ECO on the routed
base. Sign-off's frozen check judges the cells, clock tree and layers that
``signoff/mmu_145.toml`` lists, but not the macro places, the Metal1 rails or
the Metal5 stripes. ``make check-frozen`` compares these between the two
databases as sorted lists: each macro's name, master, place, orientation and
status, every VDD and VSS shape on Metal1 and on Metal5, and the supply vias
from Metal1 up to Metal5. It fails on any difference and on any empty group.

On the databases of the 145 MHz record run (commit f7ea85e)::

   ok   macros (name, master, place, orientation, status): 10 identical
   ok   VDD Metal1 rails: 188 identical
   ok   VDD Metal5 stripes and pads: 2160 identical
   ok   VDD vias from Metal1 to Metal5: 12160 identical
   ok   VSS Metal1 rails: 188 identical
   ok   VSS Metal5 stripes and pads: 2164 identical
   ok   VSS vias from Metal1 to Metal5: 12176 identical
   FROZEN CHECK PASSED

``make check-frozen-broken`` writes two copies of the 145 MHz database, one
with an SRAM moved 5 um east and one with a 10 um gap cut into a Metal5 VDD
stripe, and requires the check to fail on each::

   FAIL macros (name, master, place, orientation, status): 10 in the base, 10 in the ECO database, 2 differences
   FAIL VDD Metal5 stripes and pads: 2160 in the base, 2161 in the ECO database, 3 differences

The Metal5 group holds the stripes and the Metal5 landing pads of the grid's
via stacks. The ECO round touched no instance, so the passing case compares
two equal databases, and the check has not yet met a round that moved
cells. A copy with three standard cells moved, made by hand, still passed.
