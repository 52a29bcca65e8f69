Release run r10: the change set with every mend
===============================================

Run ``r10`` lays out the RTL of 949e39f, which holds every mend of the change
set: the port faults and the parking register of fa16440, the remapped
queues' precedence (71e1d1a) and the first beat of a lone packet of a
remapped queue (2f24282). Main's RTL has not changed since, so it is the RTL
that both revisions are to be signed off on. Its clone was taken from main at
949e39f into /var/cache/hornbill/rel10, with ``build`` a link to a folder
beside it, and ``FLOW_THREADS=4 make signoff JOBS=4 SIGNOFF_ARGS=--record``
started at 08:10 on an empty build folder, at a lower priority than the
detailed route of ``r9`` (release_r9.rst), which had the machine's memory.
A watcher stopped the run once ``5_1_repaired.odb`` was written, so that its
detailed route, which needs about 45 GB, does not start beside ``r9``'s.

.. list-table:: Stage results, slow corner, placement estimate unless stated
   :header-rows: 1

   * - Stage
     - End
     - r10
     - r9 (RTL of 7214d0e)
   * - synthesis
     - 08:24
     - 215,836 cells, 41,054 um2
     - 216,024 cells, 41,071 um2
   * - floorplan to electrical repair
     - 08:34
     - WNS -421.04 ps
     - -484.33 ps
   * - setup repair
     - 09:17
     - WNS -0.80 ps; 45,886 um2 (the repair's last pass ends at +0.22 ps)
     - +0.12 ps; 45,880 um2
   * - clock tree and its repair
     - 10:00
     - WNS -39.84 ps, TNS -1.87 ns, hold +1.27 ps, 2,754 hold buffers;
       47,708 um2
     - -49.57 ps, TNS -4.11 ns, hold -8.36 ps, 4,633 hold buffers; 47,671 um2

Its global route ran from 10:00 beside ``r9``'s detailed route, whose router
then held 42 GB. At 10:24 the machine had 115 MB of memory left and the
kernel had swapped nothing out, although the 24 GB swap file was on and
free, so a guard script that watched the memory stopped ``r10`` to keep the
router alive. The build folder holds every stage of ``r10`` through
``4_cts.odb``. Its global route must run again, and no stage of ``r10`` after
the clock tree has a result.
