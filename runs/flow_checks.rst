Flow checks on broken inputs
============================

Every stage of ``flow/run.sh`` now stops with a non-zero exit on an untimed
endpoint, an SDC name that matches nothing, an illegal macro, a dropped power
via or an open supply. Each check was run once on a broken copy of the
checkout, with the ``f3`` databases of the ``lead24`` netlist as input. The
copies lived in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Broken input
     - Stage
     - Message (exit 1 in every case)
   * - output delays of the feedthrough removed from ``func.sdc``
     - ``floorplan``
     - ``[ERROR FLW-0041] 513 endpoints or register clocks untimed: {ft_out_data[0]} ...``
   * - ``set_false_path -hold -to [get_ports ft_out_dta*]`` added
     - ``floorplan``
     - ``[ERROR FLW-0040] 2 warnings while reading func.sdc``
   * - map table moved onto the route table
     - ``macros``
     - ``u_lookup.u_map.u_macro overlaps u_lookup.u_route.u_macro or its halo``
   * - route table moved 10 nm east
     - ``macros``
     - ``u_lookup.u_route.u_macro off the placement grid``
   * - link regfile moved 1 um west of the core
     - ``macros``
     - ``u_bufmgr.u_link.u_macro outside the core``
   * - bank B3 turned to MX
     - ``macros``
     - ``u_bufmgr.u_bank3.u_macro is MX``
   * - route table back at the core edge (the trial's position)
     - ``pdn``
     - ``[ERROR FLW-0043] 55 power vias not inserted``
   * - M2 to M5 connection removed from the grid
     - ``pdn``
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``
   * - VDD of one tap cell disconnected after ``global_connect``
     - ``taps``
     - ``[ERROR FLW-0042] 1 supply pins unconnected: TAP_TAPCELL_ROW_883_3_9724/VDD``

The first check needed two changes before the real constraints passed it.
``check_setup`` listed 81 untimed endpoints, the ``SE`` pins of the clock gates
among them, and then the first flop of the core reset synchronizer, because the flow releases ``scan_en`` and
``test_mode`` from their case analysis and the resets have only a
``set_max_delay``. The flow now gives the test pins an arrival and a bound of
ten core periods, as their 10 ns shift clock allows, and the resets an arrival
of 0, so that their bound is timed. Until the chains are stitched, the open
``SI`` pins of the 31,933 scan flops are the only endpoints let pass. These
settings are the flow's own. The committed SDC is unchanged and sign-off still
holds the test pins by case analysis.

The dropped vias were the 55 M4 to M5 vias at the east edge of the route table
in the trial's grid. A VDD strap on M5 at x = 24.192 to 24.312 um ended 0.04 um
over the table's M4 supply pins, which end at 24.232 um, and pdngen found no
room for a via (PDN-0110, a warning only). ``flow/macros.tcl`` now moves any
macro east by whole sites until neither end of its supply pins lies under a
strap. The route table moved 0.108 um (to x = 7.668 um) and the map table with
it, and the banks and regfiles stayed where they were. The ``f3`` grid has no
PDN-0110 warning, and ``check_power_grid`` finds every shape of VDD and VSS
connected after ``pdngen``, and again on the placed database.

``check_placement`` is the tool's own. It was seen to fail (DPL-0033) on the
macro database, whose cells are not yet placed, and it runs only after each
legalization.

Stage skipping
--------------

Each stage writes the sha256 of its inputs beside its database, for example
``3_3_placed.odb.sha256``. The macro cases above ran in fresh copies, with new
file dates, and ``floorplan`` printed ``floorplan: up to date`` in each, because
the content of its inputs matched the record copied with its database. A second
``RUN=f3 flow/run.sh place`` printed ``up to date`` for all ten stages and took
0.3 s. Not checked: a change of RTL reaching the stages through the synthesis
record, since ``f3`` uses a netlist brought in from another run, which the
floorplan stage hashes by content.
