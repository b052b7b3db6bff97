Fixed outline
=============

Until commit 4c694cb the floorplan script derived the die from each netlist's
cell area: 4:1, 53% starting utilization, rounded to whole rows. Any change
to the synthesized netlist, or a patch in an ECO, would have moved the outline
after RTL freeze. The frozen netlist of commit 6cb0702 gave a die of
2,646.0 x 661.5 um, and the script now holds that box and the core inside it
as numbers. The derivation stays in the specification (section
"Floorplan").

The script still measures the netlist, with every flop at its scan size, and
stops when the area no longer fits the fixed core between 50% and 56%. The
floorplan log of the final base::

   outline: cells 363838 um2 with scan, macros 537608 um2, core 2630.6 x 646.4 um, die 2646.0 x 661.5 um, utilization 53.0%

The locked limits now also hold the die area as a goal, 1,750,329 um² within
1 um², and sign-off measured 1,750,329 um² on the final base. The placed
design and the outline are the same as before the change, since the numbers
were the ones derived.

The band check itself was not provoked with a changed netlist.
