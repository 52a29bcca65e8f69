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

Detailed routing did not finish. The kernel killed the router 29 minutes in,
at 60% of its first iteration, when it held 46.7 GB of the machine's 47 GB
(no swap). Fill, GDS, extraction, the whole sign-off in both modes, power, IR
drop and the scan shift simulation on a routed database have therefore still
not been run on any netlist.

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

What the run decided
--------------------

- The flat block does not detail-route in this machine's memory on the global
  router's gcells, whatever the thread count or allocator. Coarser gcells
  for the router cut the memory's growth by half or more, and the stage now
  uses gcells of twice the pitch; a whole route on them is still to be run.
  The block's size, four times its planned cell count, is what makes the
  memory so tight, and stays open.
- Repair on global-route parasitics does not fit in a stage at this size, so
  the stage no longer repairs (c109582); what routing adds is for an ECO on the
  routed database.
- The un-nested ingress gates cut the worst gate-enable miss after the tree
  from -222 ps to about -42 ps.
- The scan stitch now keeps chain ends off every flop that captures from
  another domain (ad855b7); the project's scan check had failed chain 15 on
  the first placement of this run.
