Trials on r6's routed database: what the routed repair has to mend
==================================================================

These trials read ``r6``'s detailed route (``5_2_route.odb``, RTL of 03d457d,
runs/release_r6.rst) and its guided database from the failed routed repair
(``5_3_repaired_guided.odb``) in timing sessions of their own, at two or four
threads, beside ``r7``'s detailed route. Their scripts were scratch files and
are not in the tree. Figures are at the slow corner with both corners loaded.

Paths on the extracted parasitics
---------------------------------

The extraction of the stage (``rcx_patterns.rules``) reads -142.51 ps, TNS
-25.59 ns, hold -11.11 ps (hold TNS -12.66 ps) and 699 pins over the slew
limit, as in the stage's own report. The 30 worst core_clk endpoints lie in
``u_qmgr`` (register read data, push and credit flags) and ``u_sched2``
(descriptor, queue and free-cell registers), between -70 and -143 ps.

.. list-table:: Worst path, u_qmgr.select_credit_chan[14] to u_qmgr.reg_rdata[11]
   :header-rows: 1

   * - Stage
     - Load
     - Slew
     - Delay
   * - launch clock
     - \-
     - \-
     - 390.7 ps
   * - three BUFx2 (SLVT) on a fanout of 10 each
     - 29.7 to 40.7 fF
     - up to 232 ps
     - 315 ps
   * - OR3x1, AND5x1, AND4x1, AND5x1, AO21x1, AOI21x1 (five of them RVT)
     - up to 16.6 fF on a fanout of one
     - up to 262 ps
     - 641 ps
   * - capture clock, after uncertainty and pessimism removal
     - \-
     - \-
     - 1,290.8 ps

The launch clock arrives 48 ps after the capture clock before pessimism
removal, and five of the six logic cells are RVT with loads of 10 to 17 fF on
a single fanout. A fanout of one at 16.6 fF means far more wire than the
cells' spacing needs.

.. list-table:: Nets behind three of the slew misses
   :header-rows: 1

   * - Pin over the limit
     - Slew
     - Driver
     - Net
   * - ``_289227_/A2`` (and five more loads of the net)
     - 531 ps
     - BUFx16f (RVT), a repair buffer about 130 um from its loads
     - 50.1 fF of wire, six loads within 13 um of one another
   * - ``_306206_/C``
     - 505 ps
     - OR3x1 (RVT), 42 um from its one load
     - 29.7 fF of wire
   * - ``u_ingress3.u_clock_gate.u_icg/SE`` (and 39 more clock gates)
     - 406 ps
     - BUFx16f (RVT) of the scan enable tree
     - 40.1 fF of wire over about 55 by 35 um

All three are wire-bound: a stronger driver does not bring the far end under
320 ps. Electrical repair in the stage found 462 slew violations, added 507
buffers, and left 327 pins over the limit. Electrical repair works from its
own Steiner estimate of each net, so a net whose routed wire is much longer
than that estimate is not seen as needing a buffer.

Threshold swaps in place
------------------------

The kit's RVT, LVT and SLVT cells share each cell's layout: their LEF macros
differ only in the threshold implant obstructions, so a swap changes no pin and
no wire. The routed repair of ``r6`` resized 1,604 cells, 1,467 of them only
to another threshold, and routed all their nets again with the rest. The stage
now holds such cells in place and keeps their nets' wires
(flow/route_repair.tcl).

``repair_timing -sequence vt_swap`` alone on the extracted parasitics crashed
in its first move (signal 11 in the global router's callback on the swapped
cell), where the stage's full sequence after electrical repair had swapped
1,142 cells without a fault. An own swap loop, with ``replace_cell``, worked
on a small routed design (the flow's gcd), but the timer's worst slack was
stale after it until ``sta::find_requireds``, and electrical repair then
stopped with EST-0104 until the parasitics were read again. It was not taken:
the stage's repair already swaps thresholds first, and now without rerouting.

Slew split
----------

For each net with loads over the slew limit after the hold repair, the stage
now adds a buffer (SLVT BUFx4f, or BUFx12f for more than eight loads) halfway between the driver and those loads,
and the buffer drives them (flow/slew_split.tcl). Clock pins and drivers' own
pins are left out and listed. On gcd with a 40 ps limit it added 42 buffers and
took the misses from 279 to 104 pins. On ``r6`` with the placement estimate in
place of the extraction, its 77 pins were all clock buffer inputs, so it
added nothing. That trial was stopped in the hold repair, which the
placement estimate sends far off (hold -115.88 ps), so the stage's new
legalization rule has not run either. Neither change has run on extracted
parasitics: a trial on ``r6``'s extraction was stopped while it read the
parasitics, because it and ``r7``'s detailed route had left the machine with
under 1 GB of free memory.

Pin access
----------

``pin_access`` on the guided database of ``r6`` (every changed net without
wires, the scan enable nets with theirs) found an access point for each of
879,533 cell pins (``#stdCellPinNoAp = 0``, 30 minutes at four threads). So the
DRT-1231 stops of ``r6``'s routed repair did not come from pin access itself,
but from the router inside its iteration 0, where it rips up nets with
violations near new cells. The stage still routes every scan enable net again
(4ec3448).

On gcd, electrical repair after reading the extracted parasitics stopped
with a segmentation fault both after the split and without it, so the
resizer's behaviour after the split could not be judged there. The split
therefore runs after the stage's last repair, and its buffers are legalized
and routed with the other new cells.

First use in r7
---------------

In ``r7``'s routed repair (runs/release_r7.rst) the stage kept 1,622
threshold swaps in place, the split added 57 buffers and left no pin alone,
and 2,764 nets were routed again, 654 of them scan enable nets. The route's
iteration 0 ended with no DRT-1231 stop. The split's nets were judged on the
placement estimate there, so whether they hold the slew limit once routed
waits for the extraction after the route.
