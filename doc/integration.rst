Hornbill-BAP integration notes
==============================

Hornbill-BAP is a hard block closed flat on ASAP7, placed between the L1
accelerator and the memory controller. Its outline is a rectangle 1.4 times as
wide as it is high. The 512-bit cache link between those two neighbours crosses
it from north to south through two register stages on ``core_clk``. The ports and
registers are specified in the Hornbill-BAP interface specification.

Pins
----

Signal pins are 0.024 um by 0.24 um, on M4 along the west and east edges and on
M5 along the north and south edges, each on a track of its layer. Within a link
the pins run in the order ``tdata[0]`` to ``tdata[63]``, ``tkeep[0]`` to
``tkeep[7]``, ``tlast``, ``tuser[0]`` to ``tuser[4]``, ``tvalid``, ``tready``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Pins, in order
     - Placement
   * - west
     - ``rx0_*``, ``rx1_*``, ``rx2_*``, ``core_clk``, ``core_rst_n``, ``rx3_*``,
       ``rx4_*``, ``rx5_*`` (482 pins)
     - from north to south, ``core_clk`` and ``core_rst_n`` at mid height
   * - east
     - ``tx0_*`` to ``tx5_*`` (480 pins)
     - from north to south
   * - north
     - ``ft_in_data[0]`` to ``ft_in_data[511]``, ``ft_in_valid`` (513 pins)
     - from west to east
   * - south
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``,
       ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` (93 pins),
       then ``ft_out_data[0]`` to ``ft_out_data[511]``, ``ft_out_valid``
       (513 pins), then ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       (34 pins)
     - from west to east, the AHB-Lite and test groups at four tracks
       (0.192 um) a pin at the two ends of the edge

The block has 2,115 signal pins. Feedthrough bit i leaves at the x at which it
enters, so the parent routes the cache link straight across. The exact
positions are those of the block's LEF.

The port budgets assume that every input is driven by a ``BUFx2_ASAP7_75t_R``
and that each output drives 4 fF, except the feedthrough outputs, which drive
10 fF. The scan ports ``scan_in[14:0]`` and ``scan_out[14:0]`` belong to
``core_clk`` and ``scan_in[15]`` and ``scan_out[15]`` to ``hclk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Value
     - Requirement
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - Also clocks the cache-link neighbours' flops at both ends of the
       feedthrough. The port budgets count from the mean clock arrival at the
       block's registers, so the parent balances its insertion delay to them
       against the neighbours.
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - The fabric clock of the AHB-Lite master, asynchronous to ``core_clk``.
       Any frequency up to 400 MHz is accepted, and ``hclk`` may stop while the
       core runs. Forwarding goes on without it, and accesses and ``ahb_irq``
       resume once it runs again. The wait-state counts (interface
       specification, section AHB-Lite slave) hold at 2.5 ns. A core reset
       that starts less than about three ``hclk`` cycles after the previous
       one has ended can pass unseen by the fabric side when the ``hclk``
       period is above three ``core_clk`` cycles (2.83 ns) or ``hclk`` stops
       in between. An access in the first ``hclk`` cycle after it then ends
       with OKAY.
   * - ``core_rst_n``
     - active low
     - May be asserted and released asynchronously, and may be as short as one
       ``core_clk`` cycle. It is synchronized inside the block by two ``core_clk``
       flops and reaches the core registers through one or two more stages, and
       every core unit is in reset together for at least one cycle.
   * - ``hresetn``
     - active low
     - Asserted asynchronously and released on an ``hclk`` edge, as AMBA requires.
       The block takes 943 ps of the release path, and the parent's path from its
       reset flop must fit in the rest of the ``hclk`` period.
   * - ``test_mode``, ``scan_en``
     - held at 0 in function
     - ``test_mode`` at 1 holds both resets inactive. In scan shift both clocks
       run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Either reset can be applied alone and leaves the other domain running. During a
core reset ``rx{k}_tready`` and ``tx{k}_tvalid`` are low, and a packet in
progress on an egress is cut without ``tlast``. After the reset the first beat
that each ingress accepts starts a PDU. The RLC entities on both sides must
therefore treat a core reset of the router as the end of every packet in flight
and restart at a packet boundary. The feedthrough has no reset and keeps running
through a core reset. ``ft_out_valid`` is known two cycles after ``ft_in_valid``
is, so the north neighbour must drive ``ft_in_valid`` to a known level from its
own reset.

Feedthrough timing
------------------

The cache link has exactly two stages inside the block, both on ``core_clk``.
Data presented at ``ft_in_*`` at one edge leaves ``ft_out_*`` two edges later.
There is no ready and no back pressure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Outside the block
     - Inside the block
   * - north neighbour to stage 1
     - 424 ps (input delay)
     - 943 - 28 - 424 = 491 ps
   * - stage 1 to stage 2
     -
     - one cycle, 915 ps after uncertainty
   * - stage 2 to south neighbour
     - 424 ps (output delay)
     - 491 ps

Each neighbour owns 424 ps of its side of the boundary, counted from the mean
clock arrival. The data stages are clock-gated by valid, so ``ft_out_data`` is
defined only while ``ft_out_valid`` is high.

Power
-----

The block's supply pins are its M7 straps of VDD and VSS, 0.544 um wide and
running north to south over the whole core. A VDD and a VSS strap, 0.32 um
apart, repeat every 10.8 um, which gives about 22 pairs on the first floorplan's
core. Nothing above M7 is used by the block, so M8 and higher belong to the
parent. The parent's M8 straps must run east to west over the whole block, a
VDD and a VSS strap every 21.6 um (VDD 5.4 um and VSS 16.2 um above the core's
south edge, then every 21.6 um), with a via stack on every crossing with a
block strap of the same net. These crossings are the feed points. The static IR
analysis of the block assumes exactly these feed points, with 3 mW for each
256x128 bank and 2 mW for each other macro. Fed only along its north and south
edges, the block's grid dropped about 15% of the supply at the middle of the
core (run ``f1``).

The block's own static drop is held to 3% of the supply on each rail (21 mV at
the nominal 0.70 V). The drops of the levels add, so the parent must keep its
own drop up to the feed points within the part of the chip's IR budget that
remains.

Hand-off views
--------------

Two revisions are delivered. The base revision is the design as closed. The
drain-priority revision is an ECO on the routed base that changes the bank
arbiter (``bap_bank_arb``) alone, so that a remapped queue's drain reads take a
bank before new ingress writes unless a gather buffer would overflow next cycle.
Macros, power grid, clock tree and pins are the same in both, so either can be
placed in the same slot. The ECO ships because the revised reroute drain time
awaits the operator's approval after field trials.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the block, macros included
   * - LEF
     - abstract with pins, obstructions up to M7 and the M7 supply pins
   * - Liberty
     - timing model of the block's ports at the sign-off corners
   * - netlist
     - Verilog netlist after routing, scan included
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Each revision is delivered with every view, and the pair comes with a comparison
of the base and ECO netlists by connectivity, which shows every change inside the
arbiter, its scan stitching and its clock leaves. Timing in the Liberty views
that passes through an SRAM rests on the macros' typical-only models and is an
estimate.

Differences between the revisions
---------------------------------

The drain-priority revision adds one ``write_taken`` flop and 14 gates to
each of the eight bank arbiters, with 12 gates shared by them: 132 cells in
all, none of the base's cells moved (run ``eco4`` on the repaired global
routes of release run ``r4``, run record "ECO revision: layout of the
drain-priority change"). Where the base lacks an inverter on a scheduler's
top bank bit, the script adds one, as it did for two links of run ``n1``.
Each new flop hangs on the clock leaf of its arbiter's ``write_cycle`` flop and
joins a scan chain through that leaf; in ``eco4`` one chain grows by seven
flops and another by one. The layout builds the present take rule, which lets a drain
read take a write cycle only while at most one writer waits on the bank, and
is proved equivalent to the patched RTL. Ports, pin order, clock
insertion at the ports and the power grid are the same. What an integrator
sees differ is the timing of the bank grant inside the block and the drain
time of a remapped queue, 479 cycles in the failover test of the revision's
bench, as for the base, measured before the first read-data buffers
(bound 528 cycles, design specification, section "Drain time"). While queues
drain at full load, ``rx{k}_tready`` can fall for at most 10 cycles at a time
where the base keeps it high (interface specification, section "Drain reads in
the two revisions").

The revision does not meet setup yet. On the same global routes its take
logic lies ahead of every write pick and costs about 340 ps (-357.17 ps
against -13.48 ps for the base), and its detailed route and sign-off have
not run, so its views are not delivered in a closed state.
