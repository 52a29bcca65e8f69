Trial placement at full size
============================

The netlist of the trial synthesis was taken through the project's own stages
to detailed placement with ``flow/run.sh place``. The floorplan follows from the
scan netlist (29,001 um2 of cells after the SDFH swap, 13,202 um2 of macros):
a core of 337.176 um by 240.840 um inside a die of 352.296 um by 251.640 um.
The bank row lies at y = 77.76 to 161.76 um and the four channels come out 42.85
um wide, against about 18 um in the plan, because the design is 4.5 times its
planned size. The floorplan check passes all 20 items on the placed database
(``flow/run.sh check``), with 52.33% utilization from the scan netlist, taps and
macros and 54.13% with the repair buffers. It fails, as it must, on a copy of
the stitched database with bank B3 flipped to MX (``B3 is MX, not R0``, exit 1).
The 28,320 scan flops form 15 core chains of 1,881 or 1,882 flops and one
fabric chain of 95, and every chain ends on a stage-2 feedthrough flop or an AHB
read-data flop.

Three changes were judged on this placement.

Timing-driven global placement did not finish. After 25 minutes the placer was
still in the resizer's slack estimate (``rsz::Rebuffer::fullyRebuffer`` called
from ``Resizer::findResizeSlacks``), with one CPU busy, twice, the second time
with ``scan_en`` held out of repair. Placement is now routability-driven only,
which took 3 min 47 s, and the timing is repaired later.

Removing ABC's 36,200 buffers at the floorplan made timing worse, not better.
``repair_design`` rebuilt the fanout with 18,348 buffers in chains of up to 25,
and slack fell from -932.4 to -1210.0 ps. The buffers of synthesis stay.

With ``scan_en`` and ``test_mode`` under case analysis, ``repair_design`` left
the 28,334 loads of ``scan_en`` on one net. The flow now reads the functional SDC
and releases both pins, so the net gets a buffer tree (largest routed net down
from 28,335 to 14,560 terminals, which is now ``core_clk``). Sign-off still
holds both pins by case analysis in each mode.

.. list-table:: Slow corner (SS, 0.63 V, 100 C), ideal clocks, 5% OCV, after repair_design
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Buffers added
   * - timing-driven placement
     - not reached
     -
     -
     -
   * - routability-driven, ABC buffers kept
     - -932.4
     - -8,863
     - 23,730
     - 5,276 and 2,108 at ports
   * - ABC buffers removed
     - -1210.0
     - -14,408
     - 27,482
     - 18,348 and 2,108 at ports
   * - ABC buffers kept, test pins free (current)
     - -932.3
     - -8,793
     - 23,650
     - 5,790 and 2,109 at ports

The target of -47 ps is missed by 885 ps. The misses come from logic depth and
the reset's fanout, not from the floorplan. On the logic paths below, cell
delay is over 85% of the arrival, and the reset reaches its flops through a
buffer tree of 17 to 22 stages. Worst path into each unit, with the reset's paths set apart (levels are
logic cells, then buffers):

.. list-table::
   :header-rows: 1

   * - Endpoint unit
     - Slack (ps)
     - Levels
     - Cell / wire (ps)
     - From, to
   * - ``u_bufmgr``
     - -932.3
     - 9 + 41
     - 1646 / 60
     - ``u_ingress3.lw_req`` to ``u_link`` ``wmask_in[32]``; a chain of 32 load-slew buffers drives the 32 mask pins of one half
   * - ``u_ingress3``
     - -865.8
     - 15 + 5
     - 1430 / 185
     - ``u_lookup.pend_valid`` to ``lw_entry[9]``
   * - ``u_qmgr``
     - -807.9
     - 13 + 9
     - 1420 / 186
     - ``u_bufmgr.free_cells[1]`` to ``head_desc[146]``
   * - ``u_lookup``
     - -647.4
     - 7 + 7
     - 1233 / 137
     - ``pend_valid`` to ``u_map`` ``addr_in[0]``
   * - ``u_sched0`` to ``u_sched5``
     - -579.4 to -431.7
     - 12 to 18 + 3 to 12
     - about 1190 / 100
     - ``ctx_valid``, ``ctx_begun``, ``ctx_index`` to ``eg_chan``, ``eg_rid``, ``packet_credit``, ``busy``; ``u_sched3.rd_req`` into ``u_sched5.rd_row``
   * - ``u_egress0`` to ``u_egress5``
     - -341.9 to -132.1
     - 11 to 20 + 1 to 4
     - about 970 / 50
     - ``pk_read`` to ``tx_tdata`` and ``carry``; ``u_qmgr.fb_mask`` to ``fb_length``
   * - reset, every unit
     - -732.7 to -238.7
     - 2 + 17 to 22
     - 1158 / 381 (worst)
     - ``u_reset_sync.stage2`` to ``u_ingress1.tail_tag[11]``; one flop drives the synchronous reset of 28,000 flops

By path class, against the plan's budgets: bank address and enables -318.8 ps
(``u_sched3.rd_req`` to ``u_bank1`` ``addr_in[2]``), bank write data -260.3 ps
(``u_ingress3.wr_req`` to ``u_bank6`` ``wd_in[102]``), bank read data +73.2 ps,
table address -647.4 ps, table read data -57.8 ps, feedthrough in +204.6 ps and
out +227.8 ps, egress ``tready`` input -72.9 ps (``tx2_tready`` to
``u_egress2.word_count[2]``), egress outputs +184.3 ps, AHB inputs +865.4 ps.
The SRAM figures rest on the macros' typical-only view and are estimates.

``signoff run signoff/hornbill_bap.toml --early`` on this database passes lock,
placement (taps), exceptions and constrained (19 of 19, every endpoint
constrained) and fails sdc, 19 of 23::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns
    fail driver/func: core_clk, core_rst_n, hclk and 17 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives load_ff (the SDC has 4)

The limits give no functional-mode entry for the clock, reset, test and scan
ports, so these four items fail whatever the SDC sets. Not run: timing repair,
hold, the clock tree, and any timing after the tree.
