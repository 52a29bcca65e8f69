First full pass: run f1
=======================

Run ``f1`` took the RTL of commit 85d69e5 (the frozen RTL: ingress slot and
word clock gates on the free clock) from synthesis towards GDS, with the flow
as it stood at each stage: the flow of 85d69e5 through global placement, the
scan stitch and tree of ad855b7, global route of c109582 and the
detailed-route script of 030df97 (the table below names each). Stages
ran at 8 threads, detailed routing at 12, in a worktree with its own build
folder. ``f1`` is not one of the ``f2``/``f3`` placement runs of the
``lead24`` netlist in the run table; the letters only happen to match.

The first detailed route did not finish. The kernel killed the router 29
minutes in, at 60% of its first iteration, when it held 46.7 GB of the
machine's 47 GB (no swap). A second route from the same global-route
database, on router gcells of twice the pitch and bounded at five repair
iterations (flow commit 6b46d4e), ended with 13 violations after 2 h 54 min,
and the run went on to fill, GDS, hand-off views and the whole sign-off
(section "Detailed route, fill and sign-off" below).

.. list-table:: Stage times and results, slow corner unless stated
   :header-rows: 1

   * - Stage
     - Flow commit
     - Time
     - Result
   * - synthesis
     - 85d69e5
     - 7 min
     - 206,938 cells; 183,254 logic cells and 34,569 registers by sign-off's
       count (``signoff run --only size``: fails at most 150,000)
   * - floorplan to global placement
     - 85d69e5
     - 5 min
     - 54% utilization after placement
   * - scan stitch, electrical and setup repair
     - ad855b7
     - 11 min
     - WNS -99.75 ps, TNS -0.16 ns, 44,643 um2; CI on a clean clone of
       ad855b7 places to the same -99.75 ps
   * - clock tree, repair at both corners
     - ad855b7
     - 17 min
     - after the tree setup -190.85 ps and hold -105.38 ps; after repair
       setup -79.84 ps (16 failing endpoints after the first pass), hold
       -79.55 ps with 16,174 hold buffers, 47,128 um2 (57%)
   * - global route
     - c109582
     - 10 min
     - no overflow on any layer (M2 50.2%, M3 43.6%, M4 40.7%, M5 28.1%,
       M6 31.6%, M7 13.0% of resources); 2,896,158 um of wire and 2,202,709
       vias on 239,303 nets; with global-route parasitics setup -320.59 ps,
       TNS -113.4 ns, hold -154.46 ps, no repair
   * - detailed route
     - 030df97, 12 threads
     - killed after 29 min
     - pin access 5.5 min (1.6 GB); track assignment 1 min (5.3 GB); first
       iteration at 10% after 2.4 min with 24.1 GB, 20% with 40.5 GB and
       24,036 violations, 60% after 19.4 min with 46.7 GB and 57,427
       violations; then killed for memory
   * - detailed route, second try
     - 6b46d4e, 12 threads, 24 GB swap file
     - 2 h 54 min
     - gcells of 1.14 um; six iterations (0 to 5); 13 violations left;
       2,447,368 um of wire and 3,014,475 vias; router's peak 44.1 GB
   * - fill, extraction, GDS
     - 6b46d4e
     - 8 min
     - 314,746 fill and decap cells; 2,508,183 RC segments on 239,690 nets;
       GDS of 378 MB

Two earlier tries of the detailed-route stage stopped at once: the stage script
used the router's old layer options (DRT-0509, fixed in 030df97), and the global
route stage before it ran its repair for 35 minutes without a first report
(electrical repair on global-route parasitics), so the stage was restarted
without repair (c109582).

Picture
-------

``f1_groute.png`` is the database after global route: macros in blue, cell
density in grey, no congested gcell to mark. The bank row sits across the
middle, the tables in the north-west corner and the regfiles in the south-west
corner; the north-east and south-east corners are sparse.

Clock tree
----------

Bank-to-flop skew (DR-11), from the tree stage's report at placement
parasitics::

    macro                    leaf_copied                     macro_ps regs_ps skew_ps
    u_bufmgr.u_bank0.u_macro clkbuf_leaf_238_core_clk_regs   517.7    526.3   -8.6
    u_bufmgr.u_bank1.u_macro clkbuf_leaf_220_core_clk_regs   535.3    517.6   17.7
    u_bufmgr.u_bank2.u_macro clkbuf_leaf_218_core_clk_regs   505.5    513.3   -7.8
    u_bufmgr.u_bank3.u_macro clkbuf_leaf_318_core_clk_regs   518.1    507.3   10.9
    u_bufmgr.u_bank4.u_macro clkbuf_leaf_329_core_clk_regs   509.6    495.7   14.0
    u_bufmgr.u_bank5.u_macro clkbuf_leaf_357_core_clk_regs   523.1    513.6    9.5
    u_bufmgr.u_bank6.u_macro clkbuf_leaf_575_core_clk_regs   515.1    503.4   11.6
    u_bufmgr.u_bank7.u_macro clkbuf_leaf_532_core_clk_regs   503.2    492.5   10.7
    u_bufmgr.u_link.u_macro  clkbuf_leaf_14_core_clk_regs    548.8    523.6   25.2
    u_lookup.u_map.u_macro   clkbuf_leaf_276_core_clk_regs   534.9    523.0   11.9
    u_lookup.u_route.u_macro clkbuf_leaf_270_core_clk_regs   567.9    535.5   32.4
    u_qmgr.u_desc.u_macro    clkbuf_leaf_6_core_clk_regs     540.4    517.3   23.1

The registers' mean arrival is now about 500 to 535 ps, against about 640 to 650
in run ``h0``. With the ingress gates no longer nested (85d69e5), the worst
clock-gate enable after the tree is the feedthrough's first stage,
``u_ft.u_gate_stage1.u_icg/ENA`` at -60.85 ps (its enable comes from the
``ft_in_valid`` port), and the worst slot gate ``u_ingress4.g_slot[7]`` at
-41.69 ps, against -222 ps in ``e1``. These two figures come from a separate
timing session on the tree's database with the platform's clock wire
resistance, which reads about 25 ps worse than the stage's own report (the
stage times clock wires as M5).

The tree is still unbalanced between gated and free branches: the largest
setup skew reported at global route is 372 ps, between an ingress link gate's
clock pin (274 ps) and a register of that ingress (658 ps). Hold after the tree
is worst on scan inputs of the feedthrough flops, which sit behind the
feedthrough's clock gates (-124.7 ps at ``u_ft.ft_out_data[488]/SI`` in the
separate session), and on the route table's address pins (-114.6 ps at
``u_lookup.u_route.u_macro/addr_in[3]``).

Scan and layout targets on the tree's database
----------------------------------------------

``checks/scan_shift.sh`` on the database after the tree (7 minutes) traces 16
chains, 2,298 or 2,299 core flops each in chains 0 to 14 and the 95 fabric
flops in chain 15, every one of the 34,569 scan flops on a chain, with no
structural failure; chain 15 now ends on ``u_ahb.fabric_write``. Its
simulation of the netlist (cell models without delays, so it shows the
chains' connectivity, not their hold timing) shifts a pattern through every
chain with both clocks and each clock alone: ``SCAN SHIFT PASS``. The same
check on this run's first placement had failed the structure of chain 15.

``checks/layout_targets.sh`` on the same database gives 52.38% utilization
(57.38% with repair and tree cells), an SLVT share of 11.94% of 238,609 placed
cells, of which 53,862 are buffers and 31,406 came from repair and the tree:
``LAYOUT TARGETS PASS``, with the cell count shown at 4.77 times the
estimate.

Timing at global route
----------------------

With global-route parasitics and no repair, the worst setup paths end in the
egress schedulers (``u_sched2.probe_desc[1]`` -320.59 ps, ``u_sched2.busy[22]``
-299.88 ps, ``u_sched3.eg_begin`` -279.19 ps) and the queue manager
(``u_qmgr.qe_valid[12]`` -261.99 ps). The fabric-clock paths meet with over
750 ps to spare.

Router memory
-------------

Two probes restarted the router from the same global-route database, each
stopped by hand once its figures were in. The table gives the router's own
memory figure at 10% of its first iteration and, for the probes, the
process's resident size sampled every 30 seconds, which runs above the
router's figure:

.. list-table::
   :header-rows: 1

   * - Threads, allocator
     - Pin access
     - Router's figure at 10% of the first iteration
     - Resident size
   * - 12, glibc (run ``f1``)
     - 5.5 min
     - 24.1 GB after 2.4 min
     - router's figure 40.5 GB at 20%, 45.6 GB at 50%, 46.7 GB at 60%;
       killed by the kernel at about 48 GB
   * - 4, glibc
     - about 15 min
     - 22.6 GB after 7.0 min
     - 17.5 GB half a minute into the iteration, then about 2.5 GB a
       minute, 37.0 GB after 8 minutes; stopped
   * - 8, jemalloc (``LD_PRELOAD``)
     - about 7 min
     - 22.2 GB after 3.6 min
     - 11.5 GB half a minute into the iteration, then about 5 GB a minute,
       37.8 GB after 6 minutes; stopped

The memory grows with the share of the block that is routed, not with the
number of workers, and a different allocator does not change it, so neither
fewer threads nor jemalloc makes the route fit in 47 GB. The figure matches
the closing notes of the sign-off tool's help, which give 19 GB for a flat
59,000-cell block: at about 240,000 cells the router needs roughly four times
that. The block's size, four times the requirements' estimate, is thus the
cause, not a setting of the stage.

Coarser gcells
--------------

The router reads its gcell grid from the database, where global route left
gcells of 0.57 um (621 by 443). Two more probes reset that grid before the
router started, from the same global-route database, and were stopped by
hand:

.. list-table::
   :header-rows: 1

   * - Gcell pitch, threads
     - Resident size at the start of the first iteration
     - Router's figure at 10% / 20%
     - Growth of the resident size to 20%
   * - 0.57 um (run ``f1``), 12
     - about 6 GB
     - 24.1 GB after 2.4 min / 40.5 GB after 5.4 min
     - about 35 GB
   * - 1.14 um (311 by 222), 6
     - 8.4 GB
     - 13.3 GB after 8.4 min / 22.5 GB after 19.0 min
     - about 16 GB; then the router's figure 27.1 GB at 30% after 24.1 min
       with 23,924 violations, 26.8 GB at 40% after 37.3 min, 29.5 GB at 50%
       after 46.0 min and 30.6 GB at 60% after 57.0 min with 48,277
       violations (resident size 31.9 GB), where ``f1`` held 46.7 GB
   * - 1.71 um (208 by 148), 8
     - 11.4 GB
     - 13.1 GB after 10.6 min / 20.1 GB after 23.5 min
     - about 10 GB

No probe reported a violation by 20% (the grid of ``f1`` had 24,036 there).
The detailed-route stage (``flow/detail_route.tcl``) now routes on gcells of
twice the global router's pitch. Whether a whole route then fits in 47 GB is not
shown yet: the grid of ``f1`` grew much less after 20% than before (46.7 GB
at 60%), and the probe at twice the pitch held 16 GB less than ``f1`` at
60%, but no probe ran to the end of the first iteration, let alone the later
ones, where the violations are repaired.

Failing paths at global route
-----------------------------

A separate timing session on the global-route database (global-route
parasitics, both corners) counts 2,331 failing setup endpoints, by the units
of the path's start and end: bank read data into the egress units 624,
inside the ingress units 536, inside the schedulers 328, inside the buffer
manager 215, inside the queue manager 208, buffer manager to ingress 138,
queue manager to schedulers 97, reset copies to schedulers 37, and fewer than
30 for every other pair. Hold fails at 5,659 endpoints, 3,993 of them scan
inputs. The worst path starts at the reset copy
``u_reset_sync.g_copy[12].stage2`` and runs through a buffer tree of BUFx2
cells that each drive 43 to 54 fF (234 and 320 ps for two of its stages)
into ``u_sched2.probe_desc[1]``: an electrical miss that repair on routed
parasitics is meant to take.

Detailed route, fill and sign-off
---------------------------------

The second route ran the stage of 6b46d4e from the global-route database of
this run: router gcells of 1.14 um (311 by 222), 12 threads, and the router's
iterations bounded at five. The machine had a swap file of 24 GB for this
route. The router's repair iterations went as follows:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
     - Router's peak memory
   * - 0
     - 49.7 min
     - 135,454
     - 37.8 GB
   * - 1
     - 44.8 min
     - 25,848
     - 44.1 GB
   * - 2
     - 44.6 min
     - 23,638
     - 44.1 GB
   * - 3
     - 19.5 min
     - 1,034
     - 44.1 GB
   * - 4
     - 5.8 min
     - 125
     - 44.1 GB
   * - 5
     - 3.3 min
     - 13
     - 44.1 GB

Pin access took 4.8 minutes. The machine's used memory, sampled each minute,
reached 47.97 GB once during the second iteration, when a testbench build ran
beside the router, and at most 2.9 GB went to swap. Without the swap file the
route would likely have been killed again, so the route fits this machine
only with swap or with nothing else running. The first three iterations rip
up every net and take most of the time; the next three only repair around
violations, and the count was still falling when the bound stopped it.

The 13 violations lie at six places::

    Lef58CutSpacingTable  _000997_ / _100210_          V3 at (50.81, 69.62)
    Lef58SpacingEndOfLine _099445_ / _099510_          M2 at (68.62, 74.90), with 3 EOL keep-outs
    Lef58SpacingEndOfLine _178654_ / u_bufmgr.u_bank6.rdata[45]
                                                       M2 at (283.54, 93.26), with 3 EOL keep-outs
    Metal Spacing         u_bufmgr.g_owned[2].owned_clk / VSS   M3 at (196.91, 226.24)
    Metal Spacing         _086547_ / clknet_0_u_bufmgr.g_owned[3].owned_clk
                                                       M3 at (200.14, 225.93)
    Metal Spacing         _164838_ / VSS               M3 at (250.91, 71.80)
    Short                 _086527_ / _088166_          M2 at (200.01, 226.13)

Two of them are on the clock nets of the buffer manager's owned-cell gates,
next to one another. They are left for the ECO on the routed database, which
must route its repairs again in any case.

The final stage placed 314,746 fill and decap cells, extracted 2,508,183 RC
segments and wrote the database, netlist, SPEF and GDS in 8 minutes. Its own
timing report (+150.89 ps setup) read no parasitics: the stage did not read
the SPEF back, which flow commit 302102d adds. The clock report of
``flow/run.sh clocks`` reads the SPEF at each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - worst setup slack, routed parasitics
     - -439.46 ps
     - -15.71 ps
   * - core_clk insertion at 34,486 registers (min / mean / max)
     - 428.3 / 505.3 / 673.4 ps
     - 263.5 / 315.2 / 459.6 ps
   * - hclk insertion at 95 registers
     - 91.1 / 94.8 / 98.1 ps
     - 48.3 / 52.1 / 55.3 ps
   * - core_clk port registers (21) about their mean
     - -30.9 to +62.9 ps
     - -26.9 to +57.3 ps
   * - hold buffers by channel 0 to 3 (16,174 in all)
     - 1,671, 1,579, 86, 950
     - same

On the final database ``checks/scan_shift.sh`` passes (16 chains, shift
simulation without cell delays, 7 minutes), ``checks/layout_targets.sh``
gives the same 52.38% utilization and 11.94% SLVT of 238,609 placed cells as
after the tree, and ``checks/reset_x.sh`` passes. ``flow/run.sh views`` wrote
the hand-off views (GDS, LEF, netlist, SPEF, Liberty at each corner in a
session of its own, and the SDC of both modes). ``f1_routed.png`` is the final
database: the fill and decap cells close every row, so it shows the macros
and the outline only.

The whole sign-off, ``signoff run signoff/hornbill_bap.toml`` with every
check at -j 8 on the final database and GDS of this run, had not ended when
this record was written, 83 minutes in; its results so far, from its
console output:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, structure, placement, corners,
       parasitics, equiv, rtl, power, drc, mutants
     - pass
     - bench 15 of 15; equiv and rtl compared with scan_en and test_mode at 0;
       drc on 188 of the die's 936 windows, with 94,474 markers in the 17
       rules that stock blocks break too; mutants pass with five survivors
       (below)
   * - frozen, rebuilt, antenna
     - not applicable
     - nothing frozen, no rebuilt view listed, no antenna rules in the kit
   * - size
     - fail, pending
     - 183,254 cells against at most 150,000
   * - crossings
     - fail, pending
     - the reset synchronizer's first stage feeds 22 copies
   * - slack
     - fail, 27 of 36 items pass
     - setup -439.46 ps at SS (4,696 endpoints, TNS -266.1 ns), -86.39 ps at
       TT, -15.71 ps at FF; hold -146.57 ps at SS, -138.88 ps at TT,
       -140.31 ps at FF (1,976, 3,159 and 5,286 endpoints), in both modes
   * - electrical
     - fail, 1 of 13 items pass
     - 3,862 pins over the slew limit at SS (worst 0.689 ns against 0.32 ns),
       124 to 126 over the capacitance limit at each corner
   * - lvs
     - fail, 6 of 7 items pass
     - one short, ``_086527_`` to ``_088166_``, the router's short on M2
   * - grid, macros, routing, ir, gatesim, clocks, sdc, constrained,
       exceptions, levels, goals, faults, record
     - not finished
     - the run was still timing the shift mode's audit at the slow corner;
       the gate-level bench had run all 44 runs on each netlist without a
       failure in their logs, but the check had not reported

The worst setup path is the one named at global route: the reset copy
``u_reset_sync.g_copy[12].stage2`` through its BUFx2 tree into
``u_sched2.probe_desc[1]``. The worst hold paths are scan shifts between the
gather buffers of ingress 4 and ingress 5
(``u_ingress4.g_slot[4].word[116]`` to ``u_ingress5.g_slot[3].word[106]/SI``).
Both are for the ECO's repair on routed parasitics, since the flow repairs
nothing after the tree. The mutant survivors are in the egress scheduler
(lines 843 and 451), the queue manager (line 1087), a bank's write enable and
the ingress (line 1055); each still needs a test that catches it.


What the run decided
--------------------

- The flat block does not detail-route in this machine's memory on the global
  router's gcells, whatever the thread count or allocator. On gcells of twice
  the pitch, bounded at five repair iterations, it routes in 2 h 54 min to 13
  violations with a router's peak of 44.1 GB, and used up to 2.9 GB of the
  swap file when a testbench build ran beside it. The block's size, four times its
  planned cell count, is what makes the memory so tight, and stays open.
- Routed timing without repair misses setup by 439.46 ps and hold by
  146.57 ps at the slow corner, with 3,862 slew misses: an ECO stage that
  repairs on routed parasitics and routes again is the next step.
- Repair on global-route parasitics does not fit in a stage at this size, so
  the stage no longer repairs (c109582); what routing adds is for an ECO on the
  routed database.
- The un-nested ingress gates cut the worst gate-enable miss after the tree
  from -222 ps to about -42 ps.
- The scan stitch now keeps chain ends off every flop that captures from
  another domain (ad855b7); the project's scan check had failed chain 15 on
  the first placement of this run.

Rest of the whole sign-off
--------------------------

The checks that the first whole run of ``f1`` had not reached were run on the
same final database with ``signoff run --only`` (macros in one run, then ir,
routing, clocks, sdc, constrained, exceptions, levels, goals, faults and
record in another). macros, sdc, constrained and exceptions pass, and levels
and faults have nothing to judge. The IR check first ran with the feed points
along the north and south edges only::

    fail drop/VDD: 15.112 % (at most 3), 106 mV at clkbuf_3_2_0_core_clk_regs (118.638, 129.87)
    fail drop/VSS: 15.379 % (at most 3), 108 mV at clkbuf_0_core_clk_regs (197.478, 124.2)

With the parent's M8 straps over the whole block every 21.6 um (commit
cfe0032, 352 feed points a rail) it passes at 2.28% on VSS and 2.01% on VDD.
clocks fails on port skew (79.3 ps against 47.15 ps at SS) and on clock slew
at TT (442.78 ps against 60 ps), and routing on the router's eight markers
and the one short. goals and record gave an error in this partial run: the
first needs the bench's figures from the same run, and the second a row in
runs/signoff.csv, which only a whole run with ``--record`` writes.
