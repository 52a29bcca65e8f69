Project checks on the c13082e placement
=======================================

Three scripts in ``checks/`` cover the targets that sign-off does not measure.
Each runs from the repository root, prints its figures, ends with a PASS or
FAIL line and exits with 1 on a miss or when it cannot run (a missing file or
tool, a build error, a table that was not written). They were run on the
placed database of the CI run at commit c13082e (``3_3_placed.odb``, chains
stitched, 209,736 standard cells) and, for the reset check, on the RTL of
commits c13082e and 889f568. Other jobs shared the machine during the timed
runs, and every tool ran on at most 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 40 24 20

   * - Check
     - Command
     - Result on c13082e
     - Time
   * - scan shift
     - ``checks/scan_shift.sh DATABASE.odb``
     - PASS, 16 chains at their lengths
     - 429 s (21 s with the simulator already built)
   * - reset X
     - ``checks/reset_x.sh``
     - PASS
     - 6 to 9 s
   * - layout targets
     - ``checks/layout_targets.sh DATABASE.odb``
     - PASS
     - 5 s

The broken inputs are made by the scripts in ``tests/cases/checks/`` and were kept
in ``build/chk/bad/`` only.

Scan shift
----------

``checks/scan_chains.tcl`` first traces each chain in the database from
``scan_in`` through ``SI`` and ``QN`` to ``scan_out``, across buffers and
inverters, and gives its length and polarity. It fails a chain that forks,
breaks or loops, that holds flops of more than one clock root (chains 0 to 14
on ``core_clk``, chain 15 on ``hclk``), or whose last flop takes data from
another domain or from an asynchronous reset. That last rule follows the fan-in
cone of the flop's ``D`` pin through combinational cells to the registers,
macros and ports that feed it, so it finds the first stage of a synchronizer by
structure. The name of such a stage is checked as well.

The script then writes the netlist with ``write_verilog`` and simulates it in
Verilator, in the shift mode with ``test_mode`` and ``scan_en`` at 1 and both
clocks at 10 ns, ``hclk`` 3 ns behind. The combinational cells are the kit's
Verilog models, renamed from the RVT models to the flavor in the netlist. The
SDFH flops and the ICG cells are built on UDP tables there, which Verilator
does not read, so ``checks/cell_models.sv`` models them from their Liberty
functions. Every flop starts at a random value. A random bit stream enters
each ``scan_in``, and each ``scan_out`` must repeat it after exactly the traced
length, inverted when the path inverts an odd number of times (once at each
flop's ``QN``), over at least 256 further cycles.
The run is made three times: with both clocks, with ``core_clk`` alone and with
``hclk`` alone. A stopped domain's ``scan_out`` must hold, so a flop of the
wrong domain anywhere in a chain breaks it.

::

    chain  0:  2255 flops on core_clk, inverted at scan_out, last u_ft.ft_out_data\[4\]$_DFF_P_
    chain  2:  2256 flops on core_clk, true at scan_out, last u_ft.ft_out_data\[74\]$_DFF_P_
    chain 15:    95 flops on hclk, inverted at scan_out, last u_ahb.ahb_irq$_SDFF_PP0_
    every one of 33925 scan flops on a chain
    both clocks: chain 2 shows scan_in after 2256 cycles
    core_clk alone: chain 14 shows scan_in after 2256 cycles
    core_clk alone: scan_out[15] holds with its clock stopped
    hclk alone: chain 15 shows scan_in after 95 cycles
    SCAN SHIFT PASS

Of the 429 s, the trace and the netlist took 19 s, the Verilator build 406 s
(180 s to convert, 202 s to compile with ``-O2`` on 4 jobs) and the simulation
5 s for 5,400 cycles. The script keeps the built simulator in
``build/chk/scan_shift/NAME/obj_dir`` with a hash of its sources and builds it
again only when one of them changes. Icarus compiled the same netlist and
testbench in 30 s but took 128 s for 1,000 cycles, about 12 minutes for the
whole run, so the check uses Verilator.

.. list-table:: Broken inputs
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Lines (exit 1 in every case)
   * - netlist with the ``SI`` of the 1000th scan flop tied to 0
       (``chain_open.v``)
     - ``FAIL chain 7: broken after 1385 flops (0 scan inputs and 0 scan_out[7] reached)``,
       ``FAIL 31670 of 33925 scan flops on the chains``,
       ``FAIL both clocks: chain 7 (length unknown) never shows scan_in at scan_out``
   * - netlist with the test enable of the first clock gate tied to 0
       (``gate_test_low.v``)
     - structure passes, then ``FAIL both clocks: chain 7 (2255 flops, inverted) never shows scan_in at scan_out``
       and the same for chains 8 to 11, which hold the gate's owned-cell flops, in both
       phases with ``core_clk``
   * - database with the last flop of chain 15 and the first stage of the
       acknowledge synchronizer traded (``sync_last.odb``, trace only)
     - ``FAIL chain 15: ends on u_ahb.u_sync_ack.stage1$_SDFF_PP0_, which takes {u_ahb.ack$_SDFFE_PP0P_ (core_clk)} from another domain``,
       ``FAIL chain 15: ends on the first stage of a synchronizer, u_ahb.u_sync_ack.stage1$_SDFF_PP0_``
   * - database with the 50th flop of chain 15 and the 1000th flop of
       chain 3 traded (``cross_domain.odb``)
     - ``FAIL chain 3: clocked from 'core_clk hclk', not core_clk alone``,
       ``FAIL chain 15: clocked from 'hclk core_clk', not hclk alone``,
       ``FAIL both clocks: chain 3 (2255 flops, inverted) shows scan_in after 2254 cycles, inverted``,
       ``FAIL core_clk alone: chain 3 (2255 flops, inverted) never shows scan_in at scan_out``,
       ``FAIL hclk alone: chain 15 (95 flops, inverted) never shows scan_in at scan_out``

The netlists come from ``tests/cases/checks/broken_chain.sh`` and the databases
from ``tests/cases/checks/sync_last.tcl`` and ``tests/cases/checks/cross_domain.tcl``.
With both clocks running, each of the two chains is one cycle short. Where a
chain passes from a ``core_clk`` flop to an ``hclk`` flop, the ``hclk`` flop
takes the bit that the other loaded 3 ns earlier in the same cycle. The gate case is the one that
only the simulation finds, because the chains are whole but a gated flop sees
an edge only while its functional enable happens to be high.

Reset X
-------

``checks/reset_x.sh`` builds the RTL that ``design.json`` lists with the macro
models of ``tb/models`` in Icarus and runs ``checks/reset_x_tb.sv`` twice. The
clocks run at 943 ps and 2.5 ns, every other input is idle and defined, and
every register starts unknown. Both resets are asserted at power-up and
released one after the other, ``core_rst_n`` first with the egress sinks ready,
then ``hresetn`` first with them stalled. Each reset is then applied alone, and
``core_rst_n`` once for a single cycle. From eight edges of each clock after
power-up to the end, no ``rx{k}_tready``, ``tx{k}_tvalid``, ``ft_out_valid``,
``ahb_hreadyout``, ``ahb_hresp`` or ``ahb_irq`` may be unknown at a falling
edge of its clock. The interface specification calls no other port a control.
Data outputs are counted and not judged. ``ft_out_data`` keeps its 512 unknown
bits, since the feedthrough data stages load only with valid.

The ICG model gives a rising edge only while its latch surely holds 1. A gate
whose enable is unknown in reset therefore leaves its registers unknown, which
is the case of DR-9.

::

    unknown bits left in data outputs: tx*_tdata 0, ahb_hrdata 0, ft_out_data 512, scan_out 0
    RESET X PASS (order core, tx tready 1)
    RESET X PASS (order fabric, tx tready 0)
    RESET X PASS

``tests/cases/checks/unreset_flop.sh`` copies the sources and deletes the reset
value of the AHB slave's ready flop (``bus_ready <= 1'b1;`` in the reset
branch of ``bap_ahb``). Both runs fail::

    FAIL ahb_hreadyout is x at 22.500 ns (power-up, both resets asserted)
    FAIL ahb_hreadyout is x at 32.500 ns (core_rst_n released at power-up, hresetn still asserted)
    RESET X FAIL: 539 samples of a control output unknown (order fabric, tx tready 0)
    RESET X FAIL: a control output is unknown after a reset, or the run did not finish

Not caught: a copy in which the reset term was taken out of the ingress
datapath gate's enable passed. The gated registers stay unknown, but no
control output depends on them while the links are idle.

Layout targets
--------------

``checks/layout_targets.sh`` reads the database alone and prints one table.
Utilization follows the core size rule of the design specification, the cells
of the scan netlist, the taps and the macros over the core area, and is held to
52% within the floorplan check's tolerance of one point. Cells that repair and
the clock tree add (by their instance names) are shown on top, and so is the
standard-cell area over the core less the macros and their halos. The SLVT
share counts standard cells without taps, fill and decap, and fails above 25%.
A lower limit can be given with ``--slvt-limit``, and a higher one is refused.
The cell count is an estimate in the specification and is only shown. A
database with unplaced cells, no core or a cell that is not an ASAP7 standard
cell fails.

.. list-table:: c13082e placement
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Value
     - Target
   * - utilization, scan netlist, taps and macros over the core
     - 52.36%
     - 52% within 1 point, pass
   * - utilization with repair and tree cells
     - 54.19%
     - shown
   * - standard cells over the core less macros and halos
     - 47.24%
     - shown
   * - SLVT share of standard cells
     - 13.95% (29,256)
     - at most 25%, pass
   * - standard cells placed
     - 209,736
     - about 50,000, 4.19 times
   * - buffers among them
     - 31,644
     - shown
   * - added by repair and the tree
     - 8,296
     - shown

The core is 80,841.7 um2, the macros 13,202.1 um2 and the macros with their
halos 16,663.2 um2. The check failed on ``slvt_swapped.odb``, a copy written by
``tests/cases/checks/swap_slvt.tcl`` with every second standard cell swapped to
SLVT (``SLVT share of standard cells 56.97% (119496) at most 25% FAIL``), on
the placed database with ``--slvt-limit 10`` (``13.95% (29256) at most 10%
FAIL``), and on ``2_6_scan.odb``, whose cells are not placed
(``201480 standard cells, 201384 of them not placed``).

Not run
-------

No routed database exists yet, so none of the checks has read
``6_final.odb``. Its fill and decap cells have the kit's empty models, and a
cell without a model stops the scan check. The shift simulation has no delays,
so shift hold is left to sign-off's timing of the ``shift`` mode.
