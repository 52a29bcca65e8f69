First pass through clock tree and global route
==============================================

Run ``h0`` took the RTL of commit e49e9a8 (the same RTL as 7058ac3) from
synthesis through the clock tree and global route, with the flow of e49e9a8
and the detailed-routing script of 5644318. It ran at 8 threads beside other
jobs. The global-route stage ran into its 90-minute limit during hold repair
(exit 124), so it wrote no database and detailed routing never started. A
detailed route of this size would not have ended inside the working session
anyway, and a stopped session ends every run. Detailed routing, fill, GDS, the
whole sign-off, power and IR drop have therefore not been run on any netlist
yet.

.. list-table:: Stage times and results, slow corner unless stated
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 9 min
     - 207,894 cells, 39,938 um2
   * - floorplan to setup repair
     - 25 min
     - WNS -121.9 ps, TNS -31.9 ns, 1,001 failing endpoints, 54% utilization
   * - clock tree, repair at both corners
     - 43 min
     - setup -121.8 ps, TNS -25.5 ns; hold -130.3 ps after 18,646 hold buffers
   * - global route
     - 13 min, then repair
     - no overflow; with routed parasitics setup -798.0 ps and hold -367.1 ps
       before repair, -348.6 ps after electrical and setup repair

In ``h0_cts.png`` (the database after the tree and its repair) the macros are
blue and the cell density is grey. The bank row sits across the middle, the
tables in the north-west corner and the regfiles in the south-west corner. The
placer leaves the north-east and south-east corners sparse.

The floorplan check passes 19 of 20 items on the placed database. The miss is
the pair rule: bank B2 had moved 0.126 um east of its partner to clear the M5
straps, leaving a 2.126 um gap. Commit f6793fe moves each pair as one, and the
gaps are 2.018 um on the same outline.

Clock tree
----------

Skew between each bank and the registers of its leaf (DR-11) is small, because
each bank hangs on a copy of its neighbours' leaf buffer::

    macro                       macro_arrival_ps registers_mean_ps skew_ps
    u_bufmgr.u_bank0.u_macro    653.0            651.1             1.8
    u_bufmgr.u_bank1.u_macro    656.4            645.7             10.7
    u_bufmgr.u_bank6.u_macro    623.1            611.5             11.6
    u_bufmgr.u_link.u_macro     670.7            646.6             24.1
    u_qmgr.u_desc.u_macro       662.4            638.3             24.2

The tree as a whole is not balanced. At the end of the stage the clock report
(``flow/clock_report.tcl``, slow corner, placement parasitics) gives::

    insertion slow core_clk: 34302 registers, min 576.7 mean 663.7 max 838.8 ps
    insertion slow hclk: 95 registers, min 111.4 mean 114.2 max 116.2 ps
    port registers slow core_clk: 21, mean 687.1, spread -43.4 to 86.6 ps about the mean
    hold buffers: 18646 in all, by channel 0 to 3: 1602 2458 134 1190

Two causes were found.

- The tree builder treats the clock gates as macro sinks and gives them a tree
  of their own near the root. A gate whose gated clock feeds further gates (the
  link gate of each ingress, above its nine slot gates and its word gate) sits
  about 380 ps above the register leaves. Its enable, which comes from a leaf
  register through five levels of AND gates, then misses by up to 222 ps (the
  worst path of the stage before repair, ``u_ingress1.u_clock_gate.u_icg/ENA``).
  The same holds for the buffer manager's owned-cell gates and the first
  feedthrough stage.
- The spread grows after the tree is built. On the p2 placement the tree alone
  spans 569.6 to 719.0 ps. Setup and hold repair with legalization
  (18,646 hold buffers, cells moved by up to 22 um) widen it to about 260 ps.

The hold misses that remain are almost all scan paths into ``SI`` pins between
neighbouring registers of different leaves, which the location-based stitch
joins regardless of their clock arrival. The worst is
``u_ingress3.g_slot[1].word[57]`` to ``u_lookup.pend_row[0]/SI``, -200.2 ps
at the slow corner, with the capture clock 280 ps later than the launch.
Functional mode holds ``scan_en`` low at sign-off, but hold is checked in the
``shift`` mode as well, so these paths count.

Two tree-builder options were tried on the p2 placement, with everything else
as in ``flow/cts.tcl`` and no repair:

.. list-table:: Clock tree on the p2 placement, slow corner, placement parasitics
   :header-rows: 1

   * - Option
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Register arrival (ps)
   * - none (as in the flow)
     - -222.6
     - -102.0
     - -132.4
     - 569.6 to 719.0
   * - ``-no_insertion_delay``
     - -285.1
     - -470.9
     - -399.2
     - 367.5 to 823.9
   * - ``-balance_levels``
     - -222.6
     - -102.0
     - -132.4
     - 569.6 to 719.0

Neither helps, so the fix has to come from the design of the gating. Every
gate should hang on the ungated tree, with the link enable folded into the
enables of the slot and word gates, so that no gate drives another.

Global route
------------

Global route ends with no overflow on any layer, so the channels (43.34 um wide
at this size) carry the write buses (DR-10)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1941342       1009520           52.00%             0 /  0 /  0
    M3             2648975       1199139           45.27%             0 /  0 /  0
    M4             2035316        885547           43.51%             0 /  0 /  0
    M5             2100836        667185           31.76%             0 /  0 /  0
    M6             1470697        477754           32.48%             0 /  0 /  0
    M7             1477793        192769           13.04%             0 /  0 /  0
    Total         11674959       4431914           37.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3051712 um

With routed parasitics the worst setup path is a bank's read data, which runs
from the bank to all six egress read buffers on one net (fanout 6, 87.7 fF)
and takes about 1 ns on the wire::

    770.1  u_bufmgr.u_bank0.u_macro/clk (fakeram_256x128)
    1009.9 ^ u_bufmgr.u_bank0.u_macro/rd_out[39]
    2059.0 ^ _215479_/Y (AO221x1_ASAP7_75t_R)     1049.1 ps
    2225.1 ^ u_egress0.g_word[1].word[39]$_DFF_P_/D
    -798.0   slack (VIOLATED)

Electrical repair on the routed parasitics found 1,135 slew and 98 capacitance
violations that the placement estimates had not shown, and inserted 2,610
buffers in 1,136 nets. Setup repair then reached -348.6 ps with 10,059 failing
endpoints, and hold repair started from -367.1 ps at 8,046 endpoints. It was
still in its first iteration when the stage's time limit ended it, about 75
minutes after the route had finished.

Bounded nets at placement
-------------------------

Run ``e1`` placed the RTL of d726768 (the netlist of the p4 run) with every net
bounded at 150 um in the placement's electrical repair
(``repair_design -max_wire_length 150``), then built the tree and routed it
globally with the flow of 74ff9c8. The bound adds 571 buffers at placement and
leaves placed timing as it was. The routed parasitics then cost far less than
in ``h0``:

.. list-table:: Slow corner; ``h0`` and ``e1`` have different RTL
   :header-rows: 1

   * - Figure
     - ``h0`` (e49e9a8)
     - ``e1`` (d726768, nets bounded)
   * - placed WNS / TNS
     - -121.9 ps / -31.9 ns
     - -59.7 ps / -0.99 ns
   * - after the tree and repair: setup, TNS, hold
     - -121.8 ps, -25.5 ns, -130.3 ps
     - -149.2 ps, -8.1 ns, -115.0 ps
   * - hold buffers
     - 18,646
     - 18,269
   * - global route overflow
     - 0
     - 0
   * - routed parasitics before repair: setup, TNS, hold
     - -798.0 ps, -1,529 ns, -367.1 ps
     - -480.5 ps, -272 ns, -221.1 ps

The two runs differ in RTL as well, so only the bank read-data paths compare
directly. Their worst slack falls from -798.0 ps to -252.4 ps. The bound is
kept in ``flow/resize.tcl``.

With routed parasitics and before repair, the failing endpoints of ``e1`` group
as follows (a probe that repeated the global route on the ``e1`` tree, slow
corner, worst 5,000 endpoints):

.. list-table::
   :header-rows: 1

   * - From, to
     - Failing endpoints
     - Worst (ps)
     - Worst path
   * - ingress, ingress
     - 702
     - -480.5
     - local reset copy ``u_ingress5.g_reset[2].copy`` to ``wr_data[27]``
   * - reset synchronizer, schedulers
     - 220
     - -439.6
     - ``u_reset_sync.g_copy[12].stage2`` to ``u_sched2.eg_chan[3]``
   * - schedulers, same scheduler
     - 746
     - -366.7
     - ``u_sched4.ctx_chan[9]`` to ``eg_begin``
   * - queue manager, schedulers
     - 62
     - -365.3
     - ``u_qmgr.cr_multiple[28]`` to ``u_sched2.eg_begin``
   * - buffer manager, same
     - 488
     - -270.0
     - ``u_arb7.write_cycle`` to bank 7 ``wd_in[71]``
   * - buffer manager, egresses
     - 1,209
     - -252.4
     - bank 0 ``rd_out[105]`` to ``u_egress5.g_word[5].word[105]``
   * - queue manager, same
     - 429
     - -240.1
     - ``cr_nonzero[2]`` to ``qe_valid[5]``

The synchronous resets are now the worst paths: each local copy drives a
buffer tree of several hundred flops, which the routed wires slow by about
400 ps. The next pass needs more reset copies nearer their flops, gates that
hang on the ungated tree only, and the read data of each bank buffered towards
the six egresses.

Not checked
-----------

The global-route stage's hold repair and final figures, detailed routing and its
violations, antennas, fill, GDS, the whole sign-off in both modes, power and
IR drop, and the scan shift simulation on a routed database.
