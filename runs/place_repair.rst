Placement with setup repair at 24 queues
========================================

The netlist of commit 9900866 (``NUM_QUEUES`` = 24) has 202,564 cells and
38,866 um2, of which 9,312 um2 are flops. It was placed twice. Run ``f2`` used
the flow of commit 640ce6a, which stops after electrical repair. Run ``f3``
used the current flow, in which placement ends in two stages of repair:

========================  ===================================================  ==================
stage                     commands                                             database
========================  ===================================================  ==================
``scan_stitch``           chains stitched by location after global placement   ``3_2_scan_stitch``
``resize``                ``buffer_ports``, ``repair_design``, legalization    ``3_3_resized``
``repair_timing``         ``repair_timing -setup``, ``repair_design``,         ``3_3_placed``
                          legalization, supply and grid checks
========================  ===================================================  ==================

Setup repair follows electrical repair and the scan stitching, so that the
chains' wires and the buffer trees of the fanout are in place when the slack is
estimated. Both repairs use placement parasitics. The core is 334.152 um by
238.680 um and the channels 42.10 um wide. The floorplan check passes all 20
items on ``3_3_placed.odb`` at 52.37% utilization (54.28% with the repair
buffers). In ``placed_lead24.png`` the macros are blue and the cell density is
grey. The placer leaves the north-east and south-east corners at low density.

Setup repair
------------

The first attempt bounded the repair with ``-max_iterations 1000``. The resizer
aborted exactly at the limit::

    1000* |  21 |  829 |  125 |  3 |  49 | +0.1% | -615.567 | -323367.6 | -2222552.0 | 20425 | u_sched4.sent_queue\[2\]\[3\]$_DFFE_PP_/D
    stl_stack.h:232: ... std::stack<odb::dbJournal*>::top() ... Assertion '!this->empty()' failed.
    Signal 6 received

The stage now bounds the work by endpoints instead. ``-repair_tns 1`` takes the
worst 1% of the failing endpoints (204 of 20,425) with at most five passes each.
A trial at 5% reached the same slack at each iteration count, so the extra
endpoints bought nothing within the time that can be spent. ``flow/run.sh``
stops any stage after 45 minutes.

.. list-table:: Slow corner, ideal clocks, 5% OCV and uncertainties, placement parasitics
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Area (um2)
     - Stage time
   * - ``f2``, flow 640ce6a
     - -990.5
     - -5,247
     -
     - 43,170
     -
   * - ``f3`` before setup repair
     - -976.7
     - -5,364
     - 20,425
     - 43,266
     - 2 min 46 s (``resize``)
   * - ``f3`` after setup repair
     - -514.0
     - -1,743
     - 13,843
     - 43,295
     - 10 min 10 s (``repair_timing``)

The repair resized 1,977 cells (1,486 of them by Vt), inserted 131 buffers and
removed 22. The target of -47 ps is missed by 467 ps, and repair cannot close it,
because cell delay is over 85% of the arrival on every failing logic path below.
The RTL has to shorten them. Electrical repair after setup repair found 8 slew
violations and left none, and ``report_check_types`` lists no slew or
capacitance violation on ``3_3_placed.odb``.

The ``f3`` figures before repair differ from ``f2`` because the flow now gives
the resets an arrival, so that their ``set_max_delay`` is timed, and aims
electrical repair 10% under the slew and capacitance limits (7,092 buffers
against 5,790).

Worst paths by unit
-------------------

Worst failing path into each unit after setup repair, with the paths from the
reset synchronizer set apart (levels are logic cells, then buffers):

.. list-table::
   :header-rows: 1

   * - Endpoint unit
     - Failing
     - Slack (ps)
     - Levels
     - Cell / wire (ps)
     - From, to
   * - ``u_sched0`` to ``u_sched5``
     - 409 to 530 each
     - -514.0 to -293.6
     - 13 to 18 + 3 to 15
     - about 1080 / 110
     - ``ctx_valid``, ``ctx_checked``, ``ctx_desc`` to ``sent_queue``, ``sp_valid``, ``packet_credit``, ``rd_req``, ``rd_row``
   * - ``u_qmgr``
     - 4,799
     - -426.3
     - 20 + 4
     - 1127 / 93
     - ``bus_addr[0]`` to ``reg_rdata[4]``
   * - ``u_lookup``
     - 192
     - -385.5
     - 8 + 8
     - 1075 / 106
     - ``clear_done`` to ``u_route`` ``addr_in[6]``
   * - ``u_bufmgr``
     - 1,443
     - -361.6
     - 1 + 16
     - 1011 / 168
     - ``rst_q[0]`` (the local reset copy) to ``link_waddr[3]``
   * - ``u_ingress0`` to ``u_ingress5``
     - 247 to 606 each
     - -345.8 to -213.0
     - 15 to 19 + 2 to 8
     - about 960 / 80
     - ``u_bufmgr.free_cells[8]`` to ``tail_tag``, ``pstate``; ``u_ingress4.wr_level[3]`` to ``closing``, ``head_tag``, ``lw_entry`` of every ingress
   * - ``u_egress0`` to ``u_egress5``
     - 183 to 299 each
     - -349.2 to -23.7
     - 11 to 19 + 2 to 5
     - about 900 / 30
     - ``pk_read`` to ``word_count``, ``tx_tdata``, ``tx_tkeep``, ``beat``; ``tx1_tready`` to ``beat[5]``
   * - reset, from ``u_reset_sync.stage2``
     - 
     - -353.9 to -239.7
     - 2 to 4 + 15 to 22
     - 871 / 316 (worst)
     - into ``u_egress0`` to ``u_egress5``, ``u_sched5`` and ``u_ahb`` (``irq_c``), including the clock gate ``ENA`` of every egress; ``u_ahb`` (58 endpoints) fails on reset paths only

By path class: bank address and enables -107.3 ps (``u_sched2.rd_req`` to
``u_bank7`` ``addr_in[7]``), bank write data -304.4 ps
(``u_ingress4.wr_level[3]`` to ``u_bank7`` ``wd_in[28]``), bank read data
+100.7 ps, table address -385.5 ps, table read data -32.6 ps, feedthrough in
+207.5 ps and out +253.2 ps, egress ``tready`` input -98.3 ps (``tx1_tready`` to
``u_egress1.word_count[2]``), egress outputs +187.6 ps, AHB inputs +873.6 ps.
The SRAM figures rest on the macros' typical-only view and are estimates.

Checks and time
---------------

``signoff run signoff/hornbill_bap.toml --early`` on ``3_3_placed.odb`` passes
lock, placement (taps on all 211,943 cells), exceptions, constrained (19 of 19)
and sdc (23 of 23), with SIGNOFF PARTIAL, in 3 min 54 s. The landing figures,
with 8 threads:

=============================================  ===============
step                                           time
=============================================  ===============
synthesis (``lead24``, Yosys and ORFS)         9 min 25 s
floorplan to scan swap                         55 s
global placement                               5 min 2 s
scan stitching                                 15 s
electrical repair and legalization             2 min 46 s
setup repair, checks and legalization          10 min 10 s
floorplan check                                22 s
``signoff --early``                            3 min 54 s
total                                          32 min 49 s
=============================================  ===============

This is 13 minutes over the 20 that CI aims at, and setup repair is most of the
excess. The steps ran one after another, while other jobs shared the machine. CI
also runs the bench beside the flow, which was not measured here. A stage whose
hash matches its record costs well under a second. Not run: hold repair, the
clock tree, global and detailed routing, and timing at the fast corner.
