ECO revision: layout of the drain-priority change
===================================================

The drain-priority revision changes ``bap_bank_arb`` alone. Its layout is a
script on the base's routed database (``eco/layout.tcl``, run by
``eco/layout.sh`` and ``make eco-layout``), which writes the revision's
databases to ``build/flow/eco``. It adds gates and one flop to each of the
eight bank arbiters, places them with every base cell locked, hangs each new
flop on its arbiter's clock leaf and scan chain, and routes only the nets that
the change touched. The final stage of the base (``flow/final.tcl``) and the
GDS step of ``flow/run.sh`` then follow.

No detail-routed base of the present flow exists, so the script ran on run
``n1``'s ``5_1_repaired.odb`` (global routes after repair, RTL of 6380e0d)
with ``ECO_DETAILED_ROUTE=0`` and two threads, as run ``eco2``. It stops after the incremental global
route and writes ``5_1_eco_grt.odb``. The patched RTL is this branch's
``rtl/`` with ``eco/rtl.patch`` of 276eeba. That ``rtl/`` differs from
6380e0d only in the flat indices of two queue manager vectors (8180f40), with
the same flops and logic.

Cause
-----

The script had been written for the base of 2af667b and the take rule from
before review row CR-11, and was stale in two ways. It read the urgent mark
from the ``wr_level`` registers of the ingress units, which 2d3f615 replaced by
``wr_bank_urgent``. Each ingress now registers its urgent write request for
each bank a cycle ahead, and the buffer manager gives each arbiter a level of
all ones or 0, so the script stopped at its register lookup. It also built the
earlier rule, in which a drain read yields a write cycle only to an urgent
writer. The patch now lets a drain read take a write cycle only while at most
one writer waits on the bank and that writer is below the urgent mark.

Fix
---

An arbiter's urgent writer is now ``wr_bank_req[k]`` and ``wr_bank_urgent[k]``
of one ingress, both registers, so the shared ``below_mark`` gates are gone and
each arbiter reads both registers directly. The links are taken in halves of
three. A half is calm when none of its writers is urgent (OA222 of the inverted
registers), and single when at most one of its writers waits, which is the
majority of the inverted requests (MAJ). At most one writer waits on the bank
when both halves are single and one of them is idle (AO33, then AND3).

The write cycle no longer enters the drain take. It is applied by the two gates
of the effective write cycle, ``write_cycle & !drain_takes``, and by the
``write_taken`` next state, an AOI22 that loads the take in a write cycle and
holds in a read cycle. The new flop's reset gate shares the reset input of the
``write_cycle`` toggle, and the script now follows that input back to the
arbiter's reset copy (``u_bufmgr.g_reset[0].copy``) and stops unless it is
that register's inverted output.

Each new reset gate also starts at its flop before legalization. In the first
run of the fixed script it started at the centre of its pins, and the many
pins of the reset net pulled the gates of arbiters 0, 2 and 6 between 54 and
66 um away from their flops.

Gate-level patch
----------------

Each new gate is named after the net that it drives, with ``_gate`` added.

.. list-table:: Cells added
   :header-rows: 1

   * - Output nets
     - Count
     - Function
   * - ``u_bufmgr.drain_read{i}_lower``, ``_upper`` (NOR3)
     - 12
     - rd_req, rd_drain and the top bank bit of link i, for banks 0 to 3 and 4 to 7
   * - ``u_bufmgr.read_bank{0,1}_bit2`` (INV)
     - 2
     - true ``rd_bank[2]`` of links 0 and 1, which had no inverter in ``n1``
   * - ``u_arb{k}.drain_lower``, ``drain_upper`` (AO333)
     - 16
     - a drain read for bank k from links 0 to 2 and 3 to 5
   * - ``u_arb{k}.calm_lower``, ``calm_upper`` (OA222)
     - 16
     - no urgent writer for bank k among links 0 to 2 and 3 to 5
   * - ``u_arb{k}.single_lower``, ``single_upper`` (MAJ)
     - 16
     - at most one writer for bank k among links 0 to 2 and 3 to 5
   * - ``u_arb{k}.half_idle`` (AO33), ``lone_writer`` (AND3)
     - 16
     - at most one writer for bank k
   * - ``u_arb{k}.take_enable`` (AND4), ``drain_takes_n`` (OAI21)
     - 16
     - the drain take, without the write cycle
   * - ``u_arb{k}.write_taken_next`` (AOI22), ``write_taken_reset`` (AND2)
     - 16
     - load in a write cycle, hold in a read cycle, synchronous reset
   * - ``u_arb{k}.write_taken_n``, from ``u_arb{k}.write_taken$_SDFFE_PP0P_`` (SDFHx1, LVT)
     - 8
     - the new flop, named as synthesis names it
   * - ``u_arb{k}.write_cycle_effective_n`` (NAND2), ``write_cycle_effective`` (AND2)
     - 16
     - effective write cycle
   * - total
     - 134
     - against at most 150

Against the 106 cells of the earlier rule, the ``below_mark`` gates (6) are
gone, the second-writer term adds 4 cells to each arbiter (32) and the two
inverters are new.

Placement, clock and scan
-------------------------

Each new cell starts at the centre of the cells that it connects to, and each
flop and its reset gate at the arbiter's ``write_cycle`` flop. With every other
cell ``LOCKED``, ``detailed_placement`` moved only the new cells, by at most
3.94 um (22.05 um in the first run, a reset gate), and ``check_placement``
passed. The new cells lie at x 221.0 to 241.5 um and y 107.6 to 186.2 um,
beside the arbiters' registers at the north mouth of channel 2.

Each ``write_taken`` flop is on the clock leaf of its ``write_cycle`` flop
(``clknet_leaf_591``, 589, 592, 426, 603 for arbiters 4 to 6, and 429 of
``core_clk_regs``) and enters the chain after a flop of that leaf, on the
shortest chain that passes there. Chain 9 takes five flops and chain 8 three,
so the 15 core chains span 2,361 to 2,366 flops instead of 2,361 to 2,362. The
floorplan check's rule of one flop is therefore not met, as in the earlier
layout.

Route and timing
----------------

The script loads the saved guides into the global router before
``global_route -start_incremental``, drops the wires of the 321 nets whose pins
changed and routes them with ``global_route -end_incremental``. There was no
overflow on any layer.

.. list-table:: Global-route estimate, worst of the slow and fast corners (eco_layout.log)
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Worst path from a write_cycle flop (ps)
   * - ``n1``, before the change
     - -22.69
     - -0.22
     - -13.77
     - -2.27 (arbiter 3)
   * - ECO, first run (reset gates at the centre of their pins)
     - -446.94
     - -624.69
     - -13.77
     - -114.10 (arbiter 7)
   * - ECO, reset gates at their flops
     - -448.02
     - -624.36
     - -13.77
     - -112.99 (arbiter 7)

The grant logic read a flop output before the change, and it now waits for
the drain take, four gates behind the boundary registers, and the effective
write cycle. The worst path of the revision runs from ``u_sched3.rd_bank[2]``
through a base buffer and a base inverter, ``drain_read3_lower``, arbiter 3's
``drain_upper``, ``drain_takes_n`` and ``write_cycle_effective_n`` (32 loads)
into the write grant and on to ``u_ingress3.closing_word_done``::

     2   13.19  210.44  118.31  709.88 ^ _363921_/Y (INVx1_ASAP7_75t_R)
     4    5.56   95.90   75.98  785.86 v u_bufmgr.drain_read3_lower_gate/Y (NOR3x2_ASAP7_75t_SL)
     1    5.33   42.46   67.86  853.72 v u_bufmgr.u_arb3.drain_upper_gate/Y (AO333x2_ASAP7_75t_SL)
     3    6.13   72.45   41.71  895.43 ^ u_bufmgr.u_arb3.drain_takes_n_gate/Y (OAI21x1_ASAP7_75t_SL)
    32   30.53  122.97   61.26  956.69 v u_bufmgr.u_arb3.write_cycle_effective_n_gate/Y (NAND2x2_ASAP7_75t_SL)
                               -448.02   slack (VIOLATED)

The effective write cycle arrives 422.6 ps after the output of the
``rd_bank[2]`` flop that starts the path, and the worst slack fell by
425.33 ps. The base inverter of ``rd_bank[2]``, an RVT
cell of size 1 that now drives the decode as well, takes 118 ps of it. The
worst paths through each arbiter's drain take lie between -233.85 ps
(arbiter 4) and -448.02 ps (arbiter 3). Every ``write_taken`` D pin meets hold,
by 54.47 ps at least. Setup of the revision is open, and no timing repair
has run on the patched database.

Checks
------

``eco/equivalence.sh`` synthesizes the patched RTL with the flow's own
settings, writes the netlist of the database, cuts both at registers, clock
gates and macros (``eco/netlist_blif.py``, registers paired by their RTL
names, scan pins held out) and proves the two equal with ABC's ``cec``. On
``n1``'s layout it first stopped before ``cec``, because the tree stage of
6380e0d clones each clock gate for every group of 12 loads, as
``NAME_leafN``, and the 2,570 copies gave the layout inputs and outputs that
the synthesis lacks::

   > u_bufmgr.g_owned[0].u_clock_gate.u_icg_leaf1/GCLK
   EQUIVALENCE FAIL: the two netlists differ in their inputs (registers, clock gates, macro pins or ports)

A copy's gated clock is now read as its original's, and its enable becomes an
output of its own. The layout's list of copies is given to the conversion of
the synthesis, which drives those outputs from the original's enable, so each
copy's enable is proved against the RTL.

.. list-table:: Checks and their runs on bad inputs
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``eco/equivalence.sh``
     - ``5_1_eco_grt.odb``, before the clock gate copies were handled
     - EQUIVALENCE FAIL, 2,570 inputs that the synthesis lacks (589 s with the synthesis)
   * - ``eco/equivalence.sh``
     - ``5_1_eco_grt.odb`` of the first run
     - EQUIVALENCE PASS, 40,794 outputs, cec 126 s, 176 s in all with the synthesis kept
   * - ``eco/equivalence.sh``
     - ``5_1_eco_grt.odb``
     - EQUIVALENCE PASS, 40,794 outputs with the enables of 2,570 clock gate copies, cec 113 s, 160 s in all with the synthesis kept
   * - ``eco/equivalence.sh``
     - its netlist with ``C`` of arbiter 3's ``lone_writer`` on ``single_upper``, so two writers in different halves allow a take
     - EQUIVALENCE FAIL, ``u_bufmgr.u_bank2.u_macro/wd_in[102]`` differs, 96 s
   * - ``eco/count_changes.tcl``
     - ``5_1_eco_grt.odb`` against ``n1``'s ``5_1_repaired.odb``
     - PASS, 134 cells added, 0 moved, resized or removed

The cell count script is unchanged since the earlier layout, where it failed on
a copy with 200 cells moved and on a database that does not exist. The
conversion of the clock gate copies was also seen to fail, on a small netlist
whose copy had its enable on another net.

Where the setup goes
--------------------

The patch gates the arbiter's ``write_cycle`` flop output with the drain take
and sends the result to all 32 loads of that flop, so every pick of the
arbiter now waits for the take. A write grant is a write pick of the base
with the take's inverse as one more input, since a take needs no urgent
writer. A read grant is the base's read pick without the write-cycle gate,
gated by ``!write_cycle | drain_takes``. Gating the six write and six read
picks of each bank at their outputs would leave the base's picks on the
``write_cycle`` flop and put the take one gate ahead of the grants, the
write enable, the chip enable and the address. That is 96 gates more over the
eight banks, and the read side also needs the base's write-cycle input to
each read match removed, so it does not fit in the 150 cells as it stands.
Neither structure has been built or timed. Sizing and buffering the present
patch within the 16 cells that remain has not been tried either.

On the repaired global routes of release run r4
-----------------------------------------------

The script ran again, unchanged, on ``5_1_repaired.odb`` of release run
``r4`` (main at 27336d8, RTL of 8180f40; release_r4.rst), with
``ECO_DETAILED_ROUTE=0`` and two threads, beside that run's detailed route,
as run ``eco4``. It added 132 cells and moved none (the count check
passes); the two extra inverters of ``eco2`` were not needed, since that
base already had inverters on ``rd_bank[2]`` of links 0 and 1. Before the
patch the base read -13.48 ps (TNS -0.04 ns); after it -357.17 ps (TNS
-501.99 ns, 2,133 failing endpoints). The worst path::

   401.41  u_sched4.rd_bank[2] CLK (SDFHx1, SLVT)
   497.74  v  QN, 96.33 ps (5 loads)
   547.09  v  _219017_ BUFx3 (base)
   619.05  ^  _219018_ INVx2, RVT (base), 71.96 ps
   684.69  v  drain_read4_lower NOR3x2
   762.49  v  u_arb3.drain_upper AO333x2
   804.90  ^  u_arb3.drain_takes_n OAI21x1
   857.03  v  u_arb3.write_cycle_effective_n NAND2x2 (22 loads)
  1083.01  ^  _202331_ AOI22x1, end of the write pick
  1557.36  v  u_ingress4.u_word_gate.u_icg_leaf2/ENA, required 1200.19: -357.17 ps

The take adds 359.3 ps between the ``rd_bank`` flop's output and the
effective write cycle, and the base path from the ``write_cycle`` flop to
the same clock gate had no slack to spare, so the slack falls by about the
take's whole delay.

``eco/equivalence.sh`` on ``eco4``'s ``5_1_eco_grt.odb`` passed: 40,893
outputs compared (ports, register next states, clock gate enables and macro
inputs), with 2,669 clock gate copies of the tree stage each proved against
its original's enable; ``cec`` took 97 s and the whole check 656 s, beside
the detailed route of ``r4``.

On the repaired global routes of release run r6
-----------------------------------------------

The script ran again, unchanged, on ``5_1_repaired.odb`` of release run
``r6`` (RTL of 03d457d, with the change set that mends the port faults;
release_r6.rst), with ``ECO_DETAILED_ROUTE=0`` and two threads beside that
run's detailed route, as run ``eco6``, in a clone of c4334b2. It added 132
cells and moved none (the count check passes). Before the patch the base read
-13.86 ps (TNS -0.29 ns); after it -472.11 ps (TNS -682.60 ns). The worst
path has the same shape as on ``r4``, from scheduler 3's ``rd_bank[2]``
through arbiter 2's take and effective write cycle (25 loads) into the write
pick and on to ``u_ingress3.ip_words[7]``::

   401.93  u_sched3.rd_bank[2] CLK (SDFHx1, LVT)
   526.15  v  QN, 124.22 ps (4 loads)
   788.52  v  drain_read3_lower NOR3x2
   912.16  ^  u_arb2.drain_takes_n OAI21x1
   966.73  v  u_arb2.write_cycle_effective_n NAND2x2 (25 loads)
  1755.88  ^  u_ingress3.ip_words[7] D, required 1283.77: -472.11 ps

The first equivalence check of ``eco6`` stopped before ``cec``: the
synthesis of the patched RTL named scheduler 2's merged request register
``dq_pending``, and the base's synthesis named the same register ``dq_req``
(the two have equal next states, so synthesis keeps one). The check now pairs
a unit's one unmatched register on each side before it compares the input
lists (``eco/pair_registers.py``), and ``cec`` then compares the pair's next
states as one output, so a wrong pairing fails. With it, ``eco6`` passes:
41,402 outputs, 2,636 clock gate copies each proved against its original's
enable, ``cec`` 245 s, 317 s in all with the synthesis kept. On a copy of
the layout netlist in which ``dq_req`` took the name of scheduler 2's
``push_ok`` register and ``push_ok`` a new name, the pairing joined
``dq_pending`` to the renamed ``push_ok`` and the check failed, with
``u_sched2.push_ok/D`` differing (110 s).

Attempts to close the revision's setup
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added or changed
     - Setup (global route, SS)
     - Run
   * - gate patch with the take ahead of every pick, SLVT gates of size 2
     - 134 added (``n1``), 132 added (``r4``)
     - -448.02 ps on ``n1``, -357.17 ps on ``r4``, -472.11 ps on ``r6``
     - ``eco2``, ``eco4``, ``eco6``
   * - the same, then ``repair_timing -setup -setup_margin 0 -max_passes 10
       -repair_tns 1 -skip_last_gasp`` with every cell free to change and
       the scan flops allowed, on the global-route estimate; a measure of
       what sizing and buffering can give without the cell limit
     - 132 added, then 49 more and 881 resized
     - -220.14 ps (TNS -191.57 ns); the worst path is the write grant's
       loop back into ``u_sched4.rd_bank[0]``; the clock gate path above
       reads -157.91 ps, with the effective write cycle at 719.8 ps instead of 857.0 ps
     - ``eco4b``, a timing session on ``eco4``'s database, not kept as a
       stage
   * - the take at the picks' outputs (six write and six read grants of
       each bank gated after the base's picks)
     - about 96 more than the patch, over the 150 allowed
     - not built; estimated below
     - \-

Repair without a budget used 930 cells, six times the 150 that the
specification allows, and still left -220.14 ps. Sizing within the 16 cells
that the patch leaves is not expected to close what 930 changes did not, so
that attempt
was not built on its own.

Gating the picks at their outputs keeps the take off the pick logic, which
on the repaired path above takes 184.8 ps from the effective write cycle to
the end of the write pick (719.8 to 904.6 ps). On that path the pick's
output has to arrive by about 746.7 ps (the required 1200.19 ps less the
453.5 ps after the pick), and the repaired take reaches ``drain_takes_n``
at 677.9 ps, so one more gate of about 35 ps would leave it inside that
time on this path. Other paths were not estimated, and the structure needs
about 96 cells more than the present patch before any repair, which breaks
the cell limit. This is an estimate from the path above, not a run.

The cause lies in the base: every write pick of an arbiter feeds
same-cycle logic in the ingress units (here the gather buffer's word clock
gate, about 450 ps after the pick on the routed estimate) and the
schedulers' next bank, with no slack left, and a drain read's request,
drain mark and bank reach the arbiters from six schedulers spread over the
south band and channels. Any rule that lets a read decide a write cycle in
the same cycle puts the read request's path ahead of the write grant's. The
revision's setup stays open in signoff/pending (``eco_layout_setup``).

Limits of the script
--------------------

The six links, the eight banks, the halves of three links and the name of the
arbiters' reset copy are written into the script, as is the name that
synthesis gives the new register. A change of any of them in the RTL needs the
script changed too, and the equivalence check then fails until it is. The
script stops with an error when a register it reads is missing, when a
``write_cycle`` flop has no toggle gate or its toggle does not read the
inverted reset, or when a base cell moves.

Not run
-------

The detailed route, the final stage and the GDS were not run, because no
detail-routed base of the present flow exists. ``checks/scan_shift.sh``
needs a final database and was not run, nor were the sign-off of the revision,
its ``frozen`` check and a timing repair of the patched database.
