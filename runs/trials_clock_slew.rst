Trials on the clock tree: clock slew behind the clock gates
===========================================================

Sign-off of run ``f1`` failed the clock-pin slew limit of 60 ps at TT in both
modes, with 565 of 34,569 clock pins over it and 442.78 ps at worst
(``u_ingress5.g_slot[3].word[100]/CLK``). Port-register skew failed as well,
79.3 ps against 47.15 ps. The cause was found on the routed database of ``f1``
with sign-off's TT parasitics, and the tree stage was then changed and tried
on the placed database of trial ``t3``, up to global route.

Cause
-----

Timed at TT on sign-off's parasitics, the routed ``f1`` gives the same 565
pins and the same worst pin as sign-off. They hang on 74 nets. Every one is a
leaf net that a ``BUFx12f`` drives directly from the tree, and 72 of them lie
below a clock gate. No gate output net is among them. Each ``ICGx1`` drives
only the root buffer of its own tree, over 0.4 to 4 um of wire (two gates in
ingress 4 over 32 um), and the worst gate output slew is 84.0 ps at
``u_ingress4.g_slot[6]``, on no register.

.. list-table:: Clock nets of f1 over 60 ps at TT, by group
   :header-rows: 1

   * - Leaf nets
     - Nets
     - Pins over
     - Loads a net
     - Routed wire (um)
     - Worst slew (ps)
   * - ingress 5 slot gates
     - 58
     - 484
     - 6 to 14
     - 53 to 160
     - 442.8
   * - ingress 4 word gate
     - 2
     - 17
     - 8 to 10
     - 79 to 156
     - 343.5
   * - ingress 4 slot gates
     - 9
     - 45
     - 6
     - 62 to 127
     - 200.4
   * - egress word gates
     - 2
     - 16
     - 7 to 9
     - 63 to 80
     - 123.7
   * - ingress 4 link gate, a cluster leaf
     - 1
     - 1
     - 9
     - 73
     - 75.5
   * - ungated tree
     - 2
     - 2
     - 7 to 8
     - 62 to 78
     - 95.8

The worst net is ``clknet_4_7_0_u_ingress5.g_slot[3].slot_clk``. It has 9
registers spread over 46 by 57 um and 158 um of wire (M2 9, M3 88, M4 39,
M5 22 um, 54 vias), including a single M3 run of 70.7 um. Extraction gives
6.5 kOhm and 45.7 fF for the net, 3.0 kOhm of it in one resistor. Its buffer
sees 24.4 ps at its input and gives 10.9 ps at its output, so the slew is lost
in the wire alone. The buffers that drive these leaves see 13 to 29 ps at
their inputs, so the trunks above them, sized with the resistance of M5, are
not at fault.

The tree builder clusters sinks only on the larger trees. Trees of 256 sinks
and more got leaf buffers (22 on each ``owned_clk``, 42 to 48 on each ingress
``gclk``), while every tree of 156 sinks or fewer got none (``Leaf buffers 0``
in ``cts.log``), although the log announces clusters of 12 within 30 um for
them too. Those trees end in the H-tree's last branches, which reach their
registers wherever they are. The slot registers of ingress 5 are spread over
82 by 57 um in ``f1``, so a last branch serving nine of them spans up to
60 um.

Fix
---

After ``clock_tree_synthesis``, ``cts.tcl`` looks at every clock net below a
gate that drives at least three loads, one of them a register or a gate. If
its loads and its driver span more than 30 um (half perimeter), the loads are
split in halves along the longer side until each group holds at most 12 loads
within 30 um, and each group gets a ``BUFx12f`` at its centre on the old net.
These are the clusters that the builder gives the large trees. Macro leaves,
the port nets and the repair that follows are unchanged.

Trials
------

``c1`` is that change. ``c2`` also clustered every other leaf behind a gate
that had a wide leaf, so that all registers of a gated tree keep one level.
``b0`` is the baseline: the global-route stage of the current flow run on the
tree database of ``t3``, which the same ``cts.tcl`` without the change built.
``c1`` and ``c2`` ran the tree and global-route stages on copies of the placed
database of ``t3`` at 3 threads. Global route ended without overflow in all
three. Clock figures were measured in a session of their own for each corner
(``flow/clock_report.tcl`` for the slow corner, and the same libraries at TT),
on the global router's estimate. Slack is that of the global-route stage, with
both corners loaded.

.. list-table:: Global route, estimated parasitics
   :header-rows: 1

   * - Figure
     - ``b0``
     - ``c1``, wide leaves clustered
     - ``c2``, every leaf of such a gate
   * - Leaf nets clustered, cluster buffers
     - \-
     - 137, 285
     - 919, 1,095
   * - Clock buffers in all
     - 4,334
     - 4,619
     - 5,429
   * - Clock pins over 60 ps, TT
     - 22
     - 2
     - 2
   * - Worst clock-pin slew, TT (ps)
     - 119.6
     - 70.3
     - 64.9
   * - Clock pins over 60 ps, slow
     - 39
     - 3
     - 2
   * - Worst clock-pin slew, slow (ps)
     - 124.6
     - 76.9
     - 74.6
   * - core_clk insertion, slow, min / mean / max (ps)
     - 413.3 / 560.3 / 678.3
     - 424.2 / 561.1 / 670.3
     - 421.3 / 564.3 / 679.0
   * - core_clk port registers, slow, spread about the mean (ps)
     - -34.2 to +50.6
     - -55.0 to +55.0
     - -35.2 to +50.8
   * - Setup skew, core_clk, slow (ps)
     - 372.08
     - 400.51
     - 412.20
   * - Hold buffers inserted after the tree
     - 3,350
     - 5,087
     - 5,278
   * - Tree stage, setup / hold / TNS at its end
     - -46.84 / -5.37 ps / -1.19 ns
     - -87.98 / -5.37 ps / -2.62 ns
     - -58.26 / -5.37 ps / -2.75 ns
   * - Global route, setup / hold (ps)
     - -357.28 / -89.48
     - -388.50 / -84.97
     - -440.51 / -164.42
   * - Global route, TNS (ns)
     - -165.4
     - -239.2
     - -237.4
   * - Area after the tree (um2)
     - 46,293
     - 46,395
     - 46,624
   * - Tree stage, global-route stage (min:s)
     - 13:54 at 8 threads, 16:45
     - 21:41, 14:49
     - 21:42, 17:09

On the baseline the worst pins are cluster leaves of the feedthrough stages
and H-tree leaves of the ingress link gates::

  clock pin slew tt: 34581 pins, 22 over 60 ps, worst 119.6 ps at u_ft.stage1_data[246]$_DFF_P_/CLK
    119.6 u_ft.stage1_data[246]$_DFF_P_/CLK net clknet_leaf_42_u_ft.stage1_clk driver BUFx12f_ASAP7_75t_L
    100.1 u_ingress1.rlf_down$_SDFF_PP0_/CLK net clknet_2_3_0_u_ingress1.gclk driver BUFx12f_ASAP7_75t_L

After the change, only leaves of the ungated tree and one net of the
post-tree electrical repair are left over the limit::

  clock pin slew tt: 34581 pins, 2 over 60 ps, worst 70.3 ps at u_ingress2.g_reset[3].copy$_DFF_P_/CLK
    70.3 u_ingress2.g_reset[3].copy$_DFF_P_/CLK net clknet_7_63__leaf_core_clk_regs driver BUFx12f_ASAP7_75t_L
    68.8 u_ingress2.ip_words[8]$_SDFF_PP0_/CLK net net10235 driver BUFx16f_ASAP7_75t_SL

The change of ``c1`` was kept on the branch ``clock-slew`` (60dd025), which
was lost with the machine that held its worktree. It is not in the flow, because it costs setup, TNS and hold buffers at global
route and was not routed in detail. ``c2`` gains little slew for four times
the buffers and a worse hold result.

Open points
-----------

The placement of ``t3`` is far kinder to the gated trees than that of ``f1``,
and the global router's estimate misses detours such as the 70.7 um M3 run
above, so the baseline shows 22 pins over the limit where ``f1`` routed had
565. Neither trial was routed in detail or signed off, so the effect on
sign-off's figure is not measured.

The change costs timing at global route. TNS went from -165.4 to -239.2 ns
and setup from -357.28 to -388.50 ps, and hold repair after the tree needed
1,737 more buffers. The new level moves the gated registers against the
ungated tree by a buffer delay, and the builder does not balance gated trees
against the ungated one in any case (setup skew of 372 to 412 ps, between a
feedthrough register and the stage 2 gate). Why setup lost this much was not
analysed.

Port skew is not mended. The spread of the 18 port registers that
``clock_report.tcl`` finds grew from 84.8 to 110.0 ps in ``c1``. The worst
port register of sign-off, ``u_ingress1.skid_beat[66]``, hangs on the ungated
leaf ``clknet_7_43__leaf_core_clk_regs``, which the change does not touch.
The ungated pins left over 60 ps (``clknet_7_63__leaf_core_clk_regs`` and
``clknet_7_122__leaf_core_clk_regs``) are H-tree leaves of the large tree and
are not clustered either. Nor is ``net10235``, a clock net buffered with a
``BUFx16f`` by ``repair_design`` after the tree.

The clock report counts 4,699 instances named ``hold*`` in ``b0``, against the
3,350 that the tree stage of ``t3`` logged. That difference is not explained.
For ``c1`` and ``c2`` the two counts agree.
