Release run r8: r7's RTL from a clean build folder
=================================================

Run ``r8`` lays out the RTL of b93c4ff again, as ``r7`` did, because the
machine that held ``r7``'s build folder was replaced and every stage had to be
rebuilt. Its clone was taken from main at d9c1667 into
/var/cache/hornbill/rel8, with ``build`` a link to a folder beside it, and
``FLOW_THREADS=8 make signoff JOBS=4 SIGNOFF_ARGS=--record`` started at 18:26
on an empty build folder. Stages run at eight threads and the detailed routes
at 12.

.. list-table:: Stage results, slow corner, placement estimate unless stated
   :header-rows: 1

   * - Stage
     - End
     - r8
     - r7
   * - synthesis
     - 18:38
     - 215,176 cells, 41,005 um2
     - the same
   * - floorplan to electrical repair
     - 18:47
     - WNS -304.26 ps, 45,851 um2
     - the same
   * - setup repair
     - 19:06
     - WNS -33.89 ps, TNS -0.03 ns, 45,861 um2
     - the same
   * - clock tree and its repair
     - 19:27
     - WNS -49.14 ps, TNS -5.15 ns, hold -4.70 ps, 3,354 hold buffers;
       47,682 um2
     - the same
   * - global route
     - 19:57
     - no overflow (36.73% usage); WNS -71.94 ps, TNS -11.73 ns, hold
       -7.44 ps
     - no overflow (36.70%); -46.32 ps, TNS -11.20 ns, hold -6.57 ps
   * - repair after global route, changed nets routed again
     - 20:13
     - WNS -5.45 ps, TNS -0.09 ns, hold +2.21 ps; 47,808 um2
     - -6.27 ps, TNS -0.08 ns, hold +5.12 ps; 47,810 um2

Every stage through the clock tree gave the same figures as ``r7``, whose
placement and clock tree ran at four threads, so those stages repeat at
eight. The global route did not repeat. At eight threads it reads 25.62 ps
lower than ``r7``'s at four, with the same overflow and nearly the same usage,
and the cause was not traced.

.. list-table:: Repair after global route, r8, global-route estimate
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Pins over the slew limit
     - Cells
   * - before repair
     - -65.93 ps
     - -4.70 ns
     - -7.62 ps
     - 1,709 (4 over the capacitance limit)
     - \-
   * - late clock branches to SLVT
     - -65.93 ps
     - -4.70 ns
     - -7.62 ps
     - 1,709
     - 213 clock cells
   * - electrical repair
     - -65.84 ps
     - -4.63 ns
     - -7.62 ps
     - 156
     - 480 buffers in 456 nets, 117 resized
   * - setup repair
     - -5.32 ps
     - -0.01 ns
     - -7.62 ps
     - 156
     - 375 resized (291 of them to another Vt), pins swapped on 19 cells
   * - hold repair
     - -5.32 ps
     - -0.01 ns
     - +5.00 ps
     - 156
     - 263 hold buffers
   * - changed nets routed again
     - -5.45 ps
     - -0.09 ns
     - +2.21 ps
     - worst 591.71 ps at ``_292485_/A2`` (count not reported)
     - no overflow; 47,808 um2 (58%)

The legalization placed 11,947 new or resized cells and held 233,778, and
the global router routed 2,242 nets again.

The detailed route started at 20:19 with pin access (6 minutes) and runs at
12 threads. Its iterations 1 and 2 took 47 minutes each, against 50 and 41 in
``r7``, with the sign-off bench, a mutant check at ``-j 3`` and a formal run of
main beside them.

.. list-table:: Violations after each iteration of the detailed route, r8 (r7 below)
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 124,225
     - 21,606
     - 20,741
     - 933
     - 168
     - 93
   * - End
     - 21:31
     - 22:18
     - 23:05
     - 23:26
     - 23:32
     - 23:35
   * - ``r7``
     - 123,104
     - 24,038
     - 21,785
     - 1,004
     - 125
     - 41

After iteration 5, 26 of the 93 are M6 shorts, and the rest are spread over
M2 to M6 (end-of-line, spacing and cut spacing on V5). Iteration 6 had run for
28 minutes at landing, at 00:03 (five in ``r7``), which ends the run. The
router's memory stood at 36 to 42 GB. The build folder holds every stage
through ``5_1_repaired.odb``, and the routed database is not written, so this
record has no layout picture (the README keeps ``r7``'s). The picture of the
repaired global route was not made, because its session would have needed
about 10 GB beside the router.

While it ran, e2ab2b9 (the changed nets' guides reach M7) was taken into the
clone as 1e75547 on top of d9c1667, so that the repair on the routed database
runs with it. Main's later RTL (the parking register mend of fa16440) was not
taken, so ``r8`` stays a layout of b93c4ff.
