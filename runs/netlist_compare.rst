Comparison of base and ECO netlists
===================================

The block ships in two revisions, and the ECO may change only the bank
arbiters (``bap_bank_arb``, instances ``u_bufmgr.u_arb0`` to ``u_arb7``), their
scan stitching and their clock leaves. ``checks/compare_netlists.py`` compares
the two flat netlists that the flow writes and judges every change against that
rule. It uses the Python standard library only and reads the pin directions of
every master from the kit's LEF files.

Method
------

Names are not a stable identity between two netlists of the same circuit. The
placement, repair and clock tools name their cells and nets by counters
(``_326140_``, ``net9101``), so the same wire can carry another name in the
ECO netlist. "Comparing revisions", section "Why rename detection matters",
shows why a comparison by name then reports a renamed net as one net deleted
and one added, while a comparison of connectivity reports it as a rename. The
note on naming noise in netlists, section "What happened", found that renaming
every cell and net of a netlist changed every routed result it tried, while the
order of the lines changed none. The same section gives every cell and net a
name drawn from the structure of the cell and net graph alone, so that the
result depends on the circuit only. The comparison below follows that
principle.

The comparison therefore pairs cells and nets by connectivity:

1. Port bits and constants are paired by name. Macros and registers are
   paired by name where the name and the master agree, since synthesis names
   them from the RTL and the ECO keeps them.
2. Every paired net proposes the unpaired cells on it, grouped by master and
   pin. A group of one on each side is a candidate pair. Larger groups are
   split by the paired nets on the cells' other pins. Groups of more than 64
   (clock, scan enable, reset, constants) are left to the cells' other pins.
3. Candidates are taken in order of the number of pins that already agree and
   are accepted when more pins agree than disagree. A pair of cells pairs the
   nets on its outputs. It pairs the nets on its inputs only when their
   drivers can match, so a gate inserted in front of a load leaves the old net
   with its old driver.
4. Groups that no neighbour tells apart are paired one at a time, and step 2
   goes on from there. The drivers of two paired nets that are still unpaired
   are then paired when their masters agree, which keeps a gate with swapped
   inputs as one changed cell. Islands that reach no port (a tie cell and the
   buffers of kept wires) are paired last, by name where the name is shared.

A paired cell whose master or pin connections differ is changed. A paired net
whose pins differ is changed, with the pins it gained and lost, written
``+[cell.pin] -[cell.pin]`` as in "Comparing revisions", section "Read the
change taxonomy". Unpaired cells are added or removed, unpaired nets new or
deleted. Renames are counted and not listed. Cells without a signal pin (taps,
fillers, decaps) are left out.

Judgement
---------

A cell belongs to the arbiters when its name lies in ``u_bufmgr.u_arb<n>.``,
when it drives a net named there, or when it is combinational and drives only
cells of the arbiters. The last rule gives the arbiters their unnamed gates.
A cell of both revisions belongs to the arbiters as it did in the base, and an
added cell as it does in the ECO. The scan and clock nets of the arbiters are
also taken from the base, so a new flop cannot make its own clock net a leaf
of the arbiters.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - Inside the arbiters when
   * - added or removed cell
     - it belongs to the arbiters, or each of its pins lies on a net of the
       arbiters (named there, driven by an arbiter cell, or loading only
       arbiter cells and other allowed added or removed cells), on a scan net of an
       arbiter flop through ``SI`` or ``SE``, or on a clock net of an arbiter
       flop through ``CLK``
   * - changed cell
     - it belongs to the arbiters, or it changed only in ``SI``, ``SE`` or
       ``CLK`` and both the old and the new net are such scan or clock nets
   * - new, deleted or changed net
     - every pin it gained or lost is on an allowed cell, and the net is a net
       of the arbiters or, for that pin, a scan or clock net of an arbiter flop

A port that appears or disappears is always outside. The script ends with a
verdict line and exits with 0 when every change is inside, 1 when one is
outside and 2 when it cannot run (a missing file, a master or pin missing from
the LEF files, a statement it cannot parse).

Test cases
----------

``make compare-test`` writes the netlist of ``PLACED_DB`` with
``write_verilog`` and makes six changed copies with
``tests/cases/compare/make_cases.py``. Each case is checked for its exit code
and for exactly the list of changes that the generator planted. It was run at
commit c43c2dc on two databases of the base run, as
``make compare-test PLACED_DB=.../build/flow/base/NAME.odb``:
``3_3_placed.odb`` (217,168 cells with signal pins and 9,842 tap cells,
before the clock tree) and ``5_1_repaired.odb`` (233,799 cells, after the
clock tree and repair at global route). Both gave 6 passed, 0 failed. At
commit 3f1b040, where a cell of both revisions belongs to the arbiters only as it
did in the base, both databases gave the same verdicts and lists again, in
32.3 to 43.7 s a case.

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 16 9 9

   * - Case
     - Planted
     - Expected
     - Result
     - Placed
     - Repaired
   * - renamed
     - every cell and internal net renamed at random, cells and wires shuffled
     - no change
     - PASS, 0 changes
     - 36.9 s
     - 39.3 s
   * - inside
     - in the arbiter of bank 3, a new scan flop on the clock net of its
       flops, a NOR2, an INV and an AND2 in front of ``rd_above[1]``, the chain
       re-stitched through the new flop in front of ``u_qmgr.desc_free[35]``
     - pass
     - PASS, 15 changes as planted
     - 30.7 s
     - 35.3 s
   * - clock
     - the inside case with the new flop on a clock net that clocks no
       arbiter flop (``hclk`` before the clock tree,
       ``clknet_leaf_36_core_clk_regs`` after it)
     - fail
     - FAIL, 1 of 15 outside
     - 37.2 s
     - 34.7 s
   * - outside
     - in the queue manager, a NOR2 in front of a register turned into a
       NAND2 and an input of another gate moved to a register output
     - fail
     - FAIL, 4 of 4 outside
     - 34.6 s
     - 33.6 s
   * - leak
     - an OR2 named in the arbiter of bank 3, fed by two of its flops, driving
       an input of a queue manager gate
     - fail
     - FAIL, 3 of 6 outside
     - 30.6 s
     - 33.6 s
   * - swapped
     - in the queue manager, the inputs ``A`` and ``B`` of a NAND2 in front of
       a register swapped
     - fail
     - FAIL, 3 of 3 outside
     - 37.4 s
     - 37.3 s

The outside, leak and clock cases are the check seen failing on bad input.
The leak case shows that a name in the arbiter hierarchy does not carry a
change that reaches other logic. After the clock tree, the inside case puts
the new flop on ``clknet_leaf_410_core_clk_regs``, the leaf of the arbiter's
flops, and the clock case on a leaf of other flops:

::

      [inside]  u_qmgr.desc_free[35]$_SDFF_PP1_: SI: _002736_ -> eco_drain_turn_n
      [inside]  clknet_leaf_410_core_clk_regs: +[u_bufmgr.u_arb3.drain_turn.CLK] -[]
    verdict: PASS, every change lies inside the bank arbiters, their scan stitching and clock leaves

      [outside] clknet_leaf_36_core_clk_regs: +[u_bufmgr.u_arb3.drain_turn.CLK] -[]
    verdict: FAIL, 1 of 15 changes lie outside the bank arbiters

``runs/netlist_compare_inside.txt`` holds the inside report and the end of
the clock report from the run after the clock tree.

Two faults of the comparison were found by these cases and fixed. An early
version of step 3 paired nets through loads without looking at their
drivers. It paired the register's old ``D`` net with the new one across the
inserted AND2 and listed the gate in front as changed instead of the
register, so the inside case failed on its list. Up to commit 5319fda the
clock leaves of the arbiters were found in each revision, so the new flop
made its own clock net a leaf, and that version passes the clock case.

The renamed case was also run on the synthesized netlist
(``1_2_yosys.v``, 207,745 cells with the macros, bus concatenations and
constants on pins) at commit c43c2dc. It reported no change in 36.1 s. The
inside case needs a netlist with scan chains.

Run time
--------

A comparison takes 31 to 37 s on one core for the placed netlists (217,168
cells) and 34 to 39 s for those after the clock tree (233,799 cells). It holds
875 MB at its peak (``/usr/bin/time -v`` on the renamed case after the clock
tree, 39.9 s of wall time). Other jobs shared the machine, at
a load of 11 to 14.

Not run
-------

The ECO layout script is not written, so ``build/flow/eco/6_final.v`` does not
exist and the comparison of the real revisions has not run. ``make compare``
compares ``BASE`` and ``ECO``, by default ``build/flow/base/6_final.v`` and
``build/flow/eco/6_final.v``, and writes ``build/compare/report.txt``. With
neither file present it stops with ``error: build/flow/base/6_final.v: No such
file or directory`` and exit code 2. No routed netlist (``6_final.v``) of the
base was at hand either, so the cases ran on the placed and the repaired
databases, whose netlists the flow does not write as files.

Limits
------

* A gate inserted in front of a load with the same master as the gate that
  drove the load is ambiguous. The new gate can be paired with the old driver
  before the driver's inputs are paired, and the list then names the old
  driver as added and the new gate as the changed old one. An AND2 planted
  in front of a queue manager register in this way was listed so.
* Function is not compared. A gate whose inputs are swapped between twin pins
  (``A`` and ``B`` of a NAND2) is a changed cell, as the swapped case shows.
* A new load on a net that enters the arbiters and also feeds other logic is
  outside, and so is a buffer inserted between an arbiter output and a bank
  macro, because the macros are not arbiter cells. Both change the timing of logic
  outside the arbiters, and the report names them for review.
* A register renamed by the ECO is paired by connectivity, and one given the
  name of another register of the same master is paired by that name and
  reported as changed.
