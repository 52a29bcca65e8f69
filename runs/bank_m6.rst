M6 over SRAM banks 1 and 2
==========================

The detailed routes of runs ``n1`` and ``r4`` stalled on a cluster of M6 shorts
over the pair of SRAM banks 1 and 2 (`release_r4.rst`_). The trials below look
for its cause at placement and judge two fixes. All of them start from the
scan netlist of main at 9d56aa8 (RTL of 8180f40, the RTL of ``r4``), placed
again at 8 threads as run ``b0``. ``b0`` repeats ``r4`` to the figure through
the timing repair after placement (-39.46 ps, 44,740 um2) and the tree stage
(-70.66 ps).

Crossing nets
-------------

M6 is the only horizontal layer that the block routes over a bank, so a net
whose cells all stand in the bank row, some west and some east of a bank pair,
crosses the pair on M6 unless it detours through a band.
``flow/run.sh banks DB`` counts such nets for each pair, and the M6 guide length
over each pair once the database has guides (flow/bank_report.tcl).

.. list-table:: ``b0``, placed (``3_3_placed.odb``) and at global route (4 threads)
   :header-rows: 1

   * - Pair
     - Crossing nets
     - M6 guides (um)
   * - banks 1 and 2
     - 976
     - 26,295
   * - banks 3 and 4
     - 556
     - 14,427
   * - banks 5 and 6
     - 760
     - 14,137

The guide lengths repeat those of ``r3``'s global route (26,399, 14,607 and
14,332 um). Of the 976 nets across banks 1 and 2, 418 join unnamed cells alone
and 204 more join unnamed cells to the queue manager. The unnamed cells are
mostly the queue manager's credit update muxes (OA22x2, OA211x2 and NOR2x1
driving wire buffers on the far side). The credit registers stand on both
sides of the pair, as the table shows.

.. list-table:: Credit registers in ``b0``'s placement
   :header-rows: 1

   * - Entries
     - West of the pair
     - East of the pair
   * - link 2 (``credit[0]``)
     - 0
     - 384
   * - link 3 (``credit[1]``)
     - 384
     - 0
   * - link 4 (``credit[2]``)
     - 252
     - 132

The rest of the queue manager stands in the south band, centred at x = 103 um,
under the pair. The credit block is drawn between that centre, the ingresses
of links 2 to 4 in the north band and the AHB slave in the west, so its
natural place is over the pair, and the placer splits it into the channels on
either side.

M6 over the pair is not peaked where the violations were. In every 4 um band of
y over banks 1 and 2, ``b0``'s M6 guides fill 43 to 72% of the raw tracks
(0.064 um pitch, power straps included), and 48 to 68% at y = 110 to 140 um,
where ``r4``'s detailed route left its violations. What the router meets there
is not known without a routed database of this placement.

Fixes tried
-----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Crossing nets (pairs 1-2, 3-4, 5-6)
     - Result
   * - ``bf1``
     - fence (exclusive region) for the 1,634 named credit cells in channel 1
     - 713, 824, 1,613
     - HPWL 2.32e6 against 1.80e6 (+29%), routability inflation +60%; the
       credit logic stayed west and the bank read data crossed further east
   * - ``bf2``
     - fence in channel 1 (x 120.19 to 155.57 um, the bank row's height) for
       the credit cells and the 8,395 unnamed cells that feed only them,
       1,448.5 um2 at a fill of 0.5
     - 187, 279, 496
     - HPWL 2.10e6 (+17%), inflation +26%; after the timing repair -179.98 ps
       (TNS -2.53 ns) against -39.46 ps (TNS -0.08 ns); the tree stage stopped
       on DPL-0036 for a clock load buffer inside the fence
   * - ``bf3``
     - the same cells in a fence in the south band under the pair
     - 399, 904, 629
     - HPWL about 2.2e6 (+23%); the crossing moves to banks 3 and 4
   * - ``ba1``
     - ``b0``'s tree, global route with M6 reduced by 0.5 over every bank
       (0.25 elsewhere)
     - as ``b0``
     - no result after 52 minutes at 8 threads, against 22 minutes for ``b0`` at
       4; stopped
   * - ``ba2``
     - as ``ba1`` with 0.4
     - as ``b0``
     - no result after 58 minutes at 8 threads, beside the bench and a release
       run's synthesis and placement; stopped

Repair buffers that land in a fence join no group, so ``bf2``'s stages after
global placement added every ungrouped cell inside the box to its group before
each legalization (2,008 cells in the electrical repair). A fence removes the
crossings but costs the credit block's write and update paths far more than
the repair can win back, and the reduced M6 capacity pushes the crossing nets
into the bands, where the global router does not converge in a stage's time.

Neither fix is taken. The flow keeps ``b0``'s placement and global route, and
the cluster stays open until a detailed route of the new RTL shows whether it
comes back.

.. _release_r4.rst: release_r4.rst
