Placement by unit against the floorplan
=======================================

``placed_units_base.png`` shows ``3_3_placed.odb`` of run ``base``, the placed
database of the frozen RTL (923ee9f) after setup repair. Every stage from the
macros on has the same input hash in the flow of commit 2af667b, and that
commit's floorplan script fixes the outline that the database already has.
The picture and the tables below come from ``make unit-picture`` and
``make unit-placement`` with ``RUN=base``. Each cell is coloured by its unit,
macros are outlined and pins are black.

Synthesis is flat, so only the 34,825 flops, clock gates and macros keep the
name of their unit. ``flow/units.tcl`` gives every other cell the unit of the
nearest named cell that it drives, counted in logic levels. Cells that drive
a bank's address, chip enable or write enable belong to that bank's arbiter,
and the other macro inputs count for the macro's unit. A cell that drives no
named cell takes the unit of the nearest named cell that drives it. On this
database 260 of 217,156 cells reach no named cell at all. With the reset
synchronizers they make up ``other``. Logic is counted by where its outputs
go, not by its RTL module. The bank read mux therefore counts as egress, and
the write mux of each bank pair as buffer manager.

Regions
-------

The regions are found from the core and the bank row of the database, as the
floorplan of the specification places the units. The north band lies above
the banks, the south band below them. The middle is half the core width.

.. list-table:: Planned regions, free area without macros and halos
   :header-rows: 1

   * - Unit
     - Region
     - Free area (um2)
   * - ingress
     - north band west of the middle, and the west column beside B0
     - 13,240
   * - lookup
     - north band west of the middle
     - 12,315
   * - bank arbiters
     - each pair in the channel between its banks
     - 3,308 to 3,313 a channel
   * - buffer manager
     - the four channels, extended north and south to the core edges
     - 39,983
   * - queue manager
     - north band, and south band west of three quarters of the width
     - 44,271
   * - schedulers
     - south band east of the middle
     - 12,482
   * - egress
     - south band east of the middle, and the east column beside B7
     - 13,404
   * - feedthrough
     - the two fences of eight rows along the north and south edges
     - 1,332
   * - AHB
     - south band, west quarter
     - 5,422

Units
-----

Coordinates are in um and count cell centres. The spans hold the middle 80%
of the cells in x and in y. Area is cell area.

.. list-table:: Units of ``base`` after setup repair
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Bounding box
     - Centroid
     - x span
     - y span
     - In region
   * - ingress
     - 47,049
     - 8,048
     - (7.8, 6.6) to (276.3, 246.9)
     - (131.4, 200.6)
     - 39.7 to 216.5
     - 171.0 to 234.5
     - 69.4%
   * - lookup
     - 1,800
     - 223
     - (17.7, 62.8) to (193.2, 246.4)
     - (66.5, 204.1)
     - 51.0 to 90.6
     - 174.8 to 222.6
     - 90.9%
   * - bank arbiters
     - 2,727
     - 317
     - (54.0, 50.1) to (313.3, 228.6)
     - (224.5, 166.9)
     - 216.5 to 233.8
     - 155.1 to 180.5
     - 39.5%
   * - buffer manager
     - 15,821
     - 2,279
     - (15.8, 13.1) to (339.0, 238.5)
     - (251.0, 196.8)
     - 149.6 to 317.6
     - 149.7 to 227.7
     - 66.9%
   * - queue manager
     - 66,045
     - 8,420
     - (9.5, 7.7) to (344.7, 226.7)
     - (102.6, 80.3)
     - 45.4 to 160.5
     - 23.4 to 152.7
     - 62.7%
   * - schedulers
     - 35,728
     - 4,494
     - (58.1, 7.7) to (345.0, 205.9)
     - (210.9, 70.3)
     - 167.4 to 248.6
     - 30.9 to 122.4
     - 57.4%
   * - egress
     - 42,468
     - 6,374
     - (70.4, 7.7) to (346.8, 245.6)
     - (296.6, 108.7)
     - 255.0 to 337.8
     - 31.2 to 185.4
     - 45.0%
   * - feedthrough
     - 4,262
     - 850
     - (23.4, 5.5) to (342.9, 247.7)
     - (185.1, 127.9)
     - 61.5 to 307.8
     - 7.2 to 246.9
     - 24.8%
   * - AHB
     - 953
     - 138
     - (11.0, 5.5) to (346.3, 186.4)
     - (25.7, 68.3)
     - 15.0 to 39.6
     - 8.2 to 83.6
     - 84.7%
   * - other
     - 303
     - 28
     - (7.8, 5.8) to (343.1, 246.1)
     - (56.6, 95.4)
     - 9.2 to 158.5
     - 11.5 to 211.8
     - \-

.. list-table:: Named flops placed on their own, against their unit's region
   :header-rows: 1

   * - Group
     - Flops
     - Centroid
     - x span
     - y span
     - In region
   * - feedthrough stages (``u_ft``)
     - 1,028
     - (184.0, 127.0)
     - 62.1 to 305.7
     - 6.6 to 247.5
     - 100.0%
   * - ingress write registers (``wr_*``)
     - 894
     - (160.2, 199.9)
     - 106.8 to 218.6
     - 177.8 to 226.9
     - 64.0%
   * - egress read buffers (``g_word``)
     - 6,192
     - (310.4, 104.1)
     - 285.0 to 339.5
     - 34.4 to 172.4
     - 55.1%
   * - queue credits (``credit``)
     - 1,152
     - (79.0, 139.9)
     - 43.3 to 138.2
     - 117.6 to 162.9
     - 8.7%
   * - queue configuration and bus (``cfg_*``, ``bus_*``)
     - 576
     - (87.8, 66.5)
     - 39.9 to 142.7
     - 42.3 to 97.9
     - 78.6%

.. list-table:: Links, centroid and share in the unit's region
   :header-rows: 1

   * - Link
     - Ingress
     - Scheduler
     - Egress
   * - 0
     - (146.5, 213.7), 67.5%
     - (209.2, 103.7), 14.7%
     - (286.8, 152.6), 6.2%
   * - 1
     - (197.4, 222.2), 20.2%
     - (219.4, 70.5), 82.7%
     - (290.0, 168.2), 0.4%
   * - 2
     - (135.6, 224.8), 75.6%
     - (209.3, 88.9), 18.7%
     - (302.2, 131.2), 25.6%
   * - 3
     - (133.7, 185.8), 80.8%
     - (211.7, 64.7), 69.1%
     - (315.1, 78.6), 87.0%
   * - 4
     - (112.7, 176.5), 84.1%
     - (209.2, 54.3), 79.0%
     - (301.1, 53.6), 88.0%
   * - 5
     - (63.6, 181.6), 86.5%
     - (206.8, 38.5), 81.9%
     - (288.5, 36.7), 87.3%

Reading
-------

Ingress and the lookup lie where the plan puts them, in the north band and
towards the west, with the two tables in the north-west corner. The AHB slave
sits at the west end of the south band, beside the two regfiles. The
feedthrough stages hold their fences. The rest of that unit is port buffers
and repair buffers along the 242 um crossing, which the plan does not place.

The bank arbiters are the clearest case against the plan. All eight sit
together at the north mouth of channel 2 (x from 216 to 234 um), instead of
one pair in each channel. Arbiters 0 and 1 are about 180 um and 140 um from
the address pins of their banks, which lie at the north end of each bank's
channel edge. The path from the request flops to the SRAM address and enables
has about 840 ps in the budget, and this wire comes out of it. The placer
pulls each arbiter towards its twelve requesters in ingress and the
schedulers, which outweigh the ten pins of its bank.

The queue manager, the largest unit at 8,420 um2, fills channels 0 and 1 and
the west part of the bank row. Its 1,152 credit registers lie almost entirely
in the bank row, between the feedback that the child links' ingress receives
and the schedulers that spend the credits. The channels are meant to keep
room for the arbiters and for the cells of the late change.

Egress links 0 to 2 stand in the east column and channel 3 at the height of
their pins, which run down the whole east edge with link 0 northmost. Only
links 3 to 5 sit in the south band. Schedulers 0 and 2 climb into channel 2.
The read buffers of the egress (2,252 um2) lie along the east edge from y = 34
to 172 um, so read data from bank 0 crosses about 280 um to reach them.

Several of these departures follow from size, not from the placer. The plan
was drawn for 50,000 cells, and the schedulers and egress alone (10,868 um2)
need 87% of the free area of the south band's east half, against a target
density of 60%. The bands and side columns cannot hold the whole design
either. With the channels taken out in trial ``u1`` below, the placer found a
minimum feasible density of 0.63 and warned that 0.60 was too low
(GPL-0302), so some logic other than the arbiters must lie in the channels.
The plan also lists write-data and address registers of both banks in the
channels, but the RTL has none. The write registers are the ingress's own
``wr_*`` flops, and the read data goes straight from the bank mux into the
egress read buffers.

Regions for the arbiters
------------------------

``flow/unit_regions.tcl`` holds the proposal. Its proc ``unit_regions`` finds
the arbiters' cells with the same labelling, including the logic that drives
each bank's address and enables, and puts each pair in a region at the north
end of its channel, beside those pins. The box spans the channel between the
halos, and its height is that of a 30% fill of the pair's cells, about 6.5
um. ``global_place.tcl`` would call it before ``global_placement``.

Two trials ran the stage's script on ``2_6_scan.odb`` of run ``base`` at four
threads, with the regions applied. ``u1`` used the whole channels with region
type ``INCLUSIVE``. ``u2`` used the boxes above with type ``SUGGESTED``. A run
of the unchanged script at four threads gave exactly the result of ``base``
(638 iterations, HPWL 1,836,887 um), so the figures compare.

The global placer ignores the region type. Both trials took the regions'
area out of the free area of the rest of the design (GPL-1003, 63,945 um2
without regions, 51,413 with whole channels, 62,890 with the boxes). A
legalization of ``u2`` (``detailed_placement``) then left no movable cell
inside a box except the group's own, exactly as in the exclusive feedthrough
fences, so the legalizer treats ``SUGGESTED`` as exclusive too. The proc
therefore declares the regions exclusive. On the same database it gives the
four boxes and the 2,627 member cells of ``u2`` exactly. Repair buffers and
the cells of the late change stay outside the boxes unless they are added to
the group.

.. list-table:: Global placement of ``base`` with and without arbiter regions
   :header-rows: 1

   * - Figure
     - ``base``
     - ``u1``, whole channels
     - ``u2``, boxes
   * - Iterations
     - 638
     - 1,175
     - 2,052
   * - HPWL (um)
     - 1,836,887
     - 2,156,149
     - 2,209,066
   * - Routability inflation
     - 0%
     - 56.0%
     - 54.8%
   * - Final weighted congestion
     - 1.0850
     - 1.1001
     - 1.1492
   * - Arbiters in their channel
     - 0.0% to 53.1%
     - 100%
     - 100%
   * - Queue manager in region
     - 63.0%
     - 97.7%
     - 86.1%
   * - Schedulers in region
     - 57.6%
     - 57.2%
     - 17.1%
   * - Egress in region
     - 45.1%
     - 73.6%
     - 51.1%
   * - Queue credits in region
     - 8.6%
     - 99.6%
     - 63.1%
   * - Run time
     - 4 min 4 s
     - 5 min 46 s
     - 9 min 48 s

.. list-table:: Arbiter centroid x against the address pins of its bank (um)
   :header-rows: 1

   * - Arbiter
     - Pin edge
     - ``base``
     - ``u2``
   * - 0
     - 37.3
     - 223.3
     - 64.4
   * - 1
     - 80.7
     - 223.0
     - 69.2
   * - 2
     - 116.2
     - 218.7
     - 132.2
   * - 3
     - 159.6
     - 223.2
     - 148.4
   * - 4
     - 195.0
     - 223.9
     - 205.4
   * - 5
     - 238.4
     - 228.7
     - 219.3
   * - 6
     - 273.9
     - 232.6
     - 285.5
   * - 7
     - 317.3
     - 231.3
     - 291.2

The regions do what they are for. Every arbiter ends within 27 um of its
bank's pins, against up to 186 um before. The cost is large, though. With
any arbiter region the placer's routability loop no longer settles at its
first pass. It inflated cells by 55% and ended with 17% (``u1``) and 20%
(``u2``) more wire than ``base``, with higher congestion, and the other units
moved around the new boxes (in ``u2`` the schedulers left the south band).
``placed_units_u2.png`` shows ``u2`` after global placement. Legalizing
``u2`` moved cells by at most 19.5 um and added 1% of wire.

``u2`` then went on through the stages ``scan_stitch``, ``resize`` and
``repair_timing`` of the flow, unchanged, at four threads. The regions stay
in the database, and after setup repair every member was still in its box
and no other cell was, repair buffers included.

.. list-table:: Placement with setup repair, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - ``base``
     - ``u2``
   * - WNS after ``resize`` (ps)
     - -315.43
     - -886.23
   * - TNS after ``resize`` (ns)
     - -281.8
     - -1,424.8
   * - Endpoints failing after the first repair
     - 937
     - 3,000 or more
   * - WNS after ``repair_timing`` (ps)
     - -0.96
     - -608.07
   * - TNS after ``repair_timing`` (ns)
     - -0.002
     - -1,021.4
   * - Design area (um2)
     - 44,660
     - 45,236

The worst path of ``u2`` is the request and grant loop of the bank read
slots. It starts at ``u_sched2.rd_bank[1]`` near (270, 190), runs west
along the north edge of the bank row to the box of arbiters 0 and 1 in
channel 0, through the grant logic of arbiter 0 at x = 58 um, and back east
to ``u_sched2.rd_row[7]``::

    Startpoint: u_sched2.rd_bank[1]$_SDFFE_PP0P_
    Endpoint: u_sched2.rd_row[7]$_SDFFE_PP0P_
      65.61 v u_sched2.rd_bank[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     641.94 ^ _224638_/Y (OR4x1_ASAP7_75t_SL)
     911.87 ^ _224695_/Y (AO22x1_ASAP7_75t_SL)
    1485.60 ^ u_sched2.rd_row[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    -608.07   slack (VIOLATED)

``_224638_`` and ``_224695_`` belong to arbiter 0 and lie at x = 78 and 60
um. Sixteen wire buffers carry the path across the row.

Each scheduler can read any bank, and the grant returns in the same cycle.
With one arbiter pair in each channel, every requester's loop spans the
whole bank row, about 200 um each way. ``base`` clusters all eight arbiters
beside the schedulers and ingress, which keeps those loops short. The
plan's placement of the arbiters in the channels is therefore in conflict
with its own same-cycle arbitration. This is a weakness of the plan, not of
the placement.

The regions are not hooked in. No region is proposed for the queue manager
or the egress links 0 to 2, because their planned regions cannot hold them
at this size, and a fence around them would only push the overflow
elsewhere. The figures of ``base`` come from its own run at eight threads.
Only global placement was shown to repeat exactly at four threads, so the
repair figures compare only roughly, but the gap is far larger than any such
difference. Neither trial was routed, so no overflow was measured.

Checks
------

``unit_regions`` stops with FLW-73 when a pair's group lacks the flops of
either arbiter. It was seen to fail on ``2_6_scan.odb`` with the 17 flops of
arbiter 3 renamed in memory (``arbiter pair 1 holds flops of 1 arbiters,
not 2``). ``plan_regions`` stops with FLW-70 unless it finds eight banks, and
``unit_placement.tcl`` with FLW-71 or FLW-72 when a unit or group has no
cells. Two runs of ``make unit-placement`` on the same database gave the same
figures.
