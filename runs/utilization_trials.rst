Utilization trials: synthesis for area
=======================================

The floorplan check reads 53.65% utilization on release run ``r6``'s
legalized placement (scan netlist, taps and macros, RTL of 03d457d), against
the requirement's 52% and the check's allowance of one point. The die is at
its limit and ``NUM_QUEUES`` at its lowest value, so the area can only come
from the mapping. Two trials changed synthesis alone and ran it through the
electrical repair and legalization (``flow/run.sh synth``, then ``resize``
and ``check``) in clones of c4334b2, whose RTL is that of 03d457d, at two
threads beside ``r6``'s detailed route.

Trial ``ua1`` sets ``ABC_AREA = 1``, so ABC maps with the flow's area script
(``map -B 0.9`` with the clock period as its delay target) in place of the
speed script. Trial ``ua2`` keeps the speed script and frees the kit's small
cells (``*xp*``, such as NAND2xp5, NOR2xp33 and the inverting AOI and OAI
gates), which the platform bars from every stage. ``ua2`` also ran the
placement's setup repair, at one thread. A third trial that gave ABC a
delay target of 700 ps with the small cells free synthesized exactly the
netlist of ``ua2``, since ABC takes its target from the SDC's clock, and was
stopped.

.. list-table:: Slow corner, placement estimate
   :header-rows: 1

   * - Run
     - Synthesized area
     - Cells
     - Utilization
     - WNS after electrical repair
     - WNS after setup repair
   * - ``r6`` (speed script, small cells barred)
     - 40,941 um2
     - 214,574
     - 53.65%
     - -246.06 ps
     - -2.45 ps
   * - ``ua1`` (area script)
     - 40,564 um2
     - 219,660
     - 53.20%
     - -402.75 ps
     - not run
   * - ``ua2`` (small cells free)
     - 35,928 um2
     - 197,041
     - 47.79%
     - -908.65 ps
     - -520.37 ps (9,815 endpoints failing before it)

The area script saves 0.9% of the synthesized area and still misses the
target by 0.2 points after its one-point allowance, and it costs 157 ps
before repair. Freeing the small cells meets the target with room, but the
netlist is 518 ps slower after the same bounded setup repair that brings
``r6`` to -2.45 ps, so the area would come back in the sizing that the
repair still needs, and the other stages of the flow have never run with
these cells. Neither change was taken. The row floorplan:utilization stays
in signoff/pending with ``r6``'s figure.

Not tried: freeing only some of the small cells, and any change of the
RTL, which the mends of the port faults grew by 2.3% of synthesized area.
