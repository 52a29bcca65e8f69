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

No routed base database exists yet, so the stage ran on a copy of the base's
``5_1_repaired.odb`` (global routes after repair, commit 2af667b) with
``ECO_DETAILED_ROUTE=0``, which stops after the incremental global route and
writes ``5_1_eco_grt.odb``. The patched RTL is main's ``rtl/`` with
``eco/rtl.patch`` as it stood at ccd67e7.

Gate-level patch
----------------

No tool computes a functional patch, so the script builds it from the
arbiter's boundary registers, found by name: ``rd_req``, ``rd_drain`` and
``rd_bank`` of the six schedulers, ``wr_bank_req`` and ``wr_level`` of the six
ingress units, and ``write_cycle`` of each arbiter. Flat synthesis kept one
``write_cycle`` flop for each arbiter (it is marked ``keep``), so no merged
register had to be split.

The drain take of bank k is low-active (``drain_takes_n``). It is 0 in a write
cycle when a drain read for bank k waits, no writer is urgent (gather level of
9 words or more) and the last write cycle was not taken. Every load of
``write_cycle`` in the arbiter's grant and bank-pin logic is moved to an
effective write cycle, ``write_cycle & !drain_takes``, in both polarities. In
that logic the read candidates then see a read cycle whenever the drain takes
the bank, and the write candidates see none. The urgent writers need no
change, since a take implies that there are none. The flop's toggle, the
inverter that gives its true output to the new gates, and the scan inputs
stay on the flop.

Each new gate is named after the net that it drives, with ``_gate`` added.

.. list-table:: Cells added
   :header-rows: 1

   * - Output nets
     - Count
     - Function
   * - ``u_bufmgr.drain_read{i}_lower``, ``_upper`` (NOR3)
     - 12
     - rd_req, rd_drain and the top bank bit of link i, for banks 0 to 3 and 4 to 7
   * - ``u_bufmgr.below_mark{i}`` (AO31)
     - 6
     - gather level of link i below 9 words
   * - ``u_arb{k}.drain_lower``, ``drain_upper`` (AO333)
     - 16
     - a drain read for bank k from links 0 to 2 and 3 to 5
   * - ``u_arb{k}.calm_lower``, ``calm_upper`` (OA222)
     - 16
     - no urgent writer for bank k among links 0 to 2 and 3 to 5
   * - ``u_arb{k}.take_enable`` (AND4), ``drain_takes_n`` (OAI21)
     - 16
     - the drain take
   * - ``u_arb{k}.write_taken_next`` (OAI21), ``write_taken_reset`` (AND2)
     - 16
     - load in a write cycle, hold in a read cycle, synchronous reset
   * - ``u_arb{k}.write_taken_n``, from ``u_arb{k}.write_taken$_SDFFE_PP0P_`` (SDFHx1, LVT)
     - 8
     - the new flop, named as synthesis names it
   * - ``u_arb{k}.write_cycle_effective_n`` (NAND2), ``write_cycle_effective`` (AND2)
     - 16
     - effective write cycle
   * - total
     - 106
     - against at most 150

The true outputs of the ``rd_bank`` bits came from inverters that the base
netlist already had, so no inverter was added. The decode and the gather mark
are shared by the arbiters, as synthesis shares such terms. Between 19 and 34
loads of ``write_cycle`` moved in each arbiter.

Placement, clock and scan
-------------------------

Each new cell starts at the centre of the cells that it connects to, and each
flop at its arbiter's ``write_cycle`` flop. With every other cell ``LOCKED``,
``detailed_placement`` moved only the new cells, by at most 2.86 um, and
``check_placement`` passed. The base placer had put the registers of all
eight arbiters at the north mouth of channel 2 (x 216 to 231 um, y 163 to
184 um), not in their own channels, so the new cells lie there too (x 144.5 to
240.7 um, y 131.6 to 214.8 um).

Each ``write_taken`` flop is on the clock leaf of its ``write_cycle`` flop
(``clknet_leaf_410``, 411, 416, 417, 418 and 422 of ``core_clk_regs``), and
enters the chain after a flop of that leaf, on the shortest chain that passes
there. Only chains 8 and 9 pass through those leaves, so they grew from 2,299
to 2,302 and 2,304 flops, and the 15 core chains now span 2,298 to 2,304
flops instead of 2,298 to 2,299. The floorplan check's rule of one flop is
therefore no longer met; a balanced result would need flops moved between
chains outside the arbiters.

``checks/scan_shift.sh build/flow/eco/5_1_eco_grt.odb`` first stopped in the
Verilator build (``Instance has the same name as variable``), since each new
gate then had the name of its output net. The gates now end in ``_gate``, and
the check passes: every one of the 34,587 scan flops is on a chain, chains 8
and 9 show their ``scan_in`` after 2,302 and 2,304 cycles with both clocks
and with ``core_clk`` alone, and each stopped domain's ``scan_out`` holds
(SCAN SHIFT PASS, 473 s). The same name clash would have stopped sign-off's
gate-level simulation, which also builds the netlist in Verilator.

Route and timing
----------------

The script loads the saved guides into the global router
(``grt::have_routes``) before ``global_route -start_incremental``, drops the
wires of the 270 nets whose pins changed, and routes them with
``global_route -end_incremental``. There was no overflow on any layer.

.. list-table:: Global-route estimate, worst of the slow and fast corners (eco_layout.log)
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Worst path from a write_cycle flop (ps)
   * - base, before the change
     - -307.89
     - -270.26
     - -75.50
     - -77.69
   * - ECO, RVT gates of size 1
     - -508.66
     - -976.37
     - -75.50
     - -322.69
   * - ECO, SLVT gates of size 2 (the script)
     - -385.14
     - -679.55
     - -75.50
     - -236.35
   * - ECO, SLVT only up to ``take_enable``
     - -445.27
     - -788.97
     - -75.50
     - -293.00

The grant logic read a flop output before the change, and it now waits for
the drain take, four to five gates behind the boundary registers. The worst path
of the revision (-385.14 ps) runs from ``u_sched0.rd_bank[2]`` through a base
inverter, ``drain_read0_lower``, arbiter 3's ``drain_lower``,
``drain_takes_n`` and effective write cycle (27 loads) into the write grant
and on to ``u_ingress2.ip_words[0]``. Its capture clock arrives 166 ps before
its launch clock. With RVT gates of size 1 the worst path ran from
``u_ingress5.wr_level[3]`` through ``below_mark5`` (161 ps of slew at 8
loads) and ``calm_upper`` into the write data of bank 1. The SLVT
gates also made two new hold misses: ``we_in`` of bank 0 by 10.09 ps and
``write_taken`` of bank 7 by 9.28 ps. Setup of the revision is open, and a
timing repair of the patched database (``flow/eco_route.tcl``) has not been
run on it.

Checks
------

``eco/equivalence.sh`` synthesizes the patched RTL with the flow's own
settings, writes the netlist of the database, cuts both at registers, clock
gates and macros (``eco/netlist_blif.py``, registers paired by their RTL
names, scan pins held out) and proves the two equal with ABC's ``cec``.

.. list-table:: Checks and their runs on bad inputs
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``eco/equivalence.sh``
     - ``5_1_eco_grt.odb``
     - EQUIVALENCE PASS, 37,277 outputs, cec 123 s, 178 s in all with the synthesis kept
   * - ``eco/equivalence.sh``
     - its netlist with ``A3`` of ``u_arb3.drain_lower`` on the net of ``A2``
     - EQUIVALENCE FAIL, ``u_bufmgr.u_bank2.u_macro/wd_in[0]`` differs
   * - ``netlist_blif.py`` and ``cec``
     - base ``5_1_repaired.odb`` against main's base synthesis
     - equivalent, 1.06 s
   * - ``netlist_blif.py`` and ``cec``
     - the same, one cube of one gate changed in the BLIF
     - verification failed on ``u_qmgr.qe_valid[6]/D``
   * - ``eco/count_changes.tcl``
     - ``5_1_eco_grt.odb`` against the base
     - PASS, 106 cells added, 0 moved, resized or removed
   * - ``eco/count_changes.tcl``
     - a copy with 200 NAND2 cells moved by one site
     - FAIL, 306 cells added or moved, more than 150
   * - ``eco/count_changes.tcl``
     - a database that does not exist
     - FAIL, no database
   * - ``checks/scan_shift.sh``
     - ``5_1_eco_grt.odb`` with each gate named as its net
     - SCAN SHIFT FAIL, Verilator build
   * - ``checks/scan_shift.sh``
     - ``5_1_eco_grt.odb``
     - SCAN SHIFT PASS

The count takes signal cells by name. Fillers, decaps and taps have no signal
pin and are left out, since the final stage fills the rows again.

Limits of the script
--------------------

The six links, the eight banks and the urgent level of 9 words are written
into the script, as is the name that synthesis gives the new register. A
change of any of them in the RTL needs the script changed too, and the
equivalence check then fails until it is. The script stops with an error when
a register it reads is missing, when a ``write_cycle`` flop has no toggle gate
or reset input, or when a base cell moves.

Not run
-------

The detailed route, the final stage and the GDS were not run, because there
is no detail-routed base yet and a detailed route of the whole block from
``5_1_repaired.odb`` needs about 44 GB and three hours. On a routed base the
script destroys the wires of the changed nets and calls ``detailed_route`` on
the input database's own gcells, with the retry for DRT-1231 that
``flow/eco_route.tcl`` uses; neither has run on this design. The trial of
``flow/eco_route.tcl`` on the routed database of run ``r2``
(`trials_eco_route.rst`_) found guides that miss 777 nets' pins, which may
stop ``global_route -start_incremental`` there as well. The sign-off of the
revision, and its ``frozen`` check, have not run.

.. _trials_eco_route.rst: trials_eco_route.rst
