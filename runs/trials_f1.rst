Trials on the f1 netlist: scan order, fences and repair after global route
=========================================================================

Trials ``t1`` to ``t3`` placed the netlist of run ``f1`` (RTL 85d69e5) again
from its saved databases, each with one or two flow changes, and stopped at
global route. Stages ran at 8 threads. ``t1`` and ``t2`` start from the global
placement of ``f1``, ``t3`` from its scan netlist before global placement.
``t2b`` to ``t2d`` repair the global-route database of ``t2``. No trial was
routed in detail, so every figure is an estimate, at the slow corner.

Scan order by clock branch
--------------------------

In ``f1`` a chain ran through its strip in one serpentine, whatever the
registers' clock branch. Each clock gate gets a balanced subtree of its own,
and branches arrive up to a few hundred picoseconds apart, so 3,993 of the
5,659 endpoints that missed hold at global route were scan inputs. The stitch
now visits one branch (a clock gate, or the ungated tree) before the next.
``t1`` ordered the branches by mean x and began chain 4 in the north band,
far from ``scan_in[4]`` on the south edge::

     1   82.4   42.0   40.9 1079.4 v input1306/Y (BUFx10_ASAP7_75t_SL)
              1416.7  469.7 1549.1 v u_ingress0.fb_valid$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                            -353.9   slack (VIOLATED)

``t2`` puts the southernmost branch first and the next one last.

Feedthrough fences
------------------

``f1`` placed both feedthrough stages in the south band (stage 1 at y = 6 to
18 um). ``t3`` holds stage 1 and its gate in an exclusive fence of eight rows
along the north edge and stage 2 along the south edge. A first try put the
cells in the regions without a group, and the global placer ignored them
(``Initialize Region: Top-level`` only, stage 1 again at y = 6 to 32 um). With
a group per fence the placer reads both fences (``Initialize Region:
ft_north_cells``, 633.98 um2).

.. list-table:: Placement and tree, slow corner, placement parasitics
   :header-rows: 1

   * - Run
     - Placement repair (ps)
     - After the tree, setup / hold (ps)
     - Hold buffers after the tree
     - Area after the tree (um2)
     - Global route setup / hold (ps)
   * - ``f1``
     - -99.75
     - -79.84 / -79.55
     - 16,174
     - 47,128
     - -320.59 / -154.46
   * - ``t1``, scan by branch, mean x
     - -77.05
     - -355.36 / +1.23
     - 3,688
     - 46,280
     - -359.20 / -89.24
   * - ``t2``, scan by branch, south first
     - -77.31
     - -84.13 / -1.45
     - 3,599
     - 46,260
     - -457.38 / -96.72
   * - ``t3``, as ``t2`` with fences
     - -25.73
     - -46.84 / -5.37
     - 3,350
     - 46,293
     - -349.90 / -89.06

Every global route ended with no overflow. The worst path of ``t2`` at global
route is the queue manager's credit logic into a scheduler, through a scan
flop whose output drives 39.6 fF::

     6   39.6  519.8  215.0  817.0 ^ u_qmgr.cr_multiple[32]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.3  133.6  260.3 1077.3 v _239878_/Y (AOI211x1_ASAP7_75t_R)
                            -457.4   slack (VIOLATED)

Repair after global route
-------------------------

Repair on the global router's own estimate, in which the resizer routes every
net it changes, did not fit in a stage (``f1``). The trials read the estimate
back as SPEF, give the changed nets the placement estimate, and repair.

.. list-table:: Repair on the global-route database of t2, slow corner
   :header-rows: 1

   * - Run
     - Before repair
     - In the stage after repair
     - Read again on the final routes
   * - ``t2b``, changed nets routed incrementally (20,164 nets)
     - -447.71 / -96.14 ps, 2,107 slew misses
     - -65.44 / +5.00 ps, 7,118 hold buffers
     - -496.12 / -74.44 ps
   * - ``t2c``, every net routed again
     - -447.71 / -96.14 ps
     - -65.44 / +5.00 ps
     - -219.86 / -85.21 ps, TNS -90.7 ns
   * - ``t2d``, second round on ``t2c``
     - -211.46 / -84.76 ps
     - -95.39 / +5.01 ps
     - -347.12 / -66.11 ps, TNS -116.6 ns

The figures inside the stage do not survive new routes. The worst path of
``t2b`` read again starts at a synthesized ``BUFx2`` whose net had been
changed and took the placement estimate during repair, and now drives
50.1 fF::

     7   50.1  191.6   48.9  741.1 v _244951_/Y (BUFx2_ASAP7_75t_SL)
     3    3.3   60.2  437.0 1178.1 v _244952_/Y (OA211x2_ASAP7_75t_SL)
                            -496.1   slack (VIOLATED)

One round with every net routed again (``t2c``) is the best of the three and
is the flow's ``repair_route`` stage (27 minutes). A second round made setup
worse, so the stage runs once. ``t3`` tried the incremental variant in the
global-route stage itself and was not read again.

Slew misses left after repair are mostly clock nets, which electrical repair
leaves alone. The worst are the leaf buffers of the ingress 5 link gate
(``clkbuf_leaf_5_u_ingress5.gclk/A`` 670.48 ps against 320 ps on the guides of
``t2b``), on a branch net of 13 sinks spread over 72 um by 31 um. The tree
builder sizes such nets with the wire resistance of M5, and this is not yet
mended.
