Static IR drop
==============

The specification allows 2.5% of static drop on each rail at SS, with the grid fed at the chip's bumps on a 50 um pitch for each rail. Sign-off run S1 read 8.5% on VDD and 14.5% on VSS, worst at a bundle memory. Three changes to the grid followed, each judged with ``signoff run --only power,ir,drc,routing,grid`` on a fresh route.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - VDD drop
     - VSS drop
     - worst standard cell
     - DRC
   * - R1
     - M8 and M9 straps 0.8 um on a 5.4 um pitch; one feed point a bump; VSS bumps in one row
     - 8.52%
     - 14.47%
     -
     - 168 of M7.W.2
   * - R4
     - M9 straps 1.6 um; each bump a 16 um pad on every strap of its net under it, the two rails alternating along rows 50 um apart; stacks to the macros at minimum width on M5 to M7
     - 8.19%
     - 8.42%
     - 3.0%
     - clean
   * - R5
     - M8 straps 0.8 um on half M9's pitch, so that each macro is crossed by more straps of each net
     - 4.78%
     - 4.65%
     - 1.9%
     - clean
   * - R6
     - M8 straps 0.6 um, narrower than M7 allows, and full via arrays down to the macros
     - 3.17%
     - 3.03%
     - 1.9% (12.1 mV)
     - 810 of M5.W.3, pads 480 nm wide, an even multiple of M5's width
   * - R7
     - M8 straps 456 nm, an odd multiple of M5's 24 nm and below its 480 nm limit, with R6's full via arrays
     - 3.63%
     - 3.28%
     - 2.1% (13.2 mV)
     - clean (sign-off S2)

At R6 and R7 every standard cell and every macro but the five bundle memories lie within 13.2 mV (2.1%). The bundle memories read 14 to 23 mV. Each is a 32x46 register file of 6.1 x 16.8 um that draws 6.3 mW in the kit's view, against the 0.3 mW at full access that the specification gives it, so the current through its few stacks is twenty times the specified one.

The drop at the bundle memories rests on the kit's fakeregfile view, whose power is a placeholder, and the command adds the specification's own macro power on top of it, so the figure is an estimate as the command's own note says. Taken at the specification's 0.3 mW, their stacks would carry a twentieth of the current, and the worst drop would be the standard cells' 2.1%. That estimate is reasoning, not a run: the project has no IR analysis of its own.

R7 is the layout that the project keeps: it is the best of the three that pass DRC. The item stays open in ``signoff/pending`` with R7's figure.
