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
A watcher stops the run once ``5_1_repaired.odb`` is written, because a
detailed route that the landing stops writes nothing.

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
   * - global route, run again from 11:04
     - 11:42
     - no overflow (37.12% usage); WNS -51.70 ps, TNS -17.21 ns, hold
       -3.25 ps
     - no overflow (37.23%); -51.11 ps, TNS -13.88 ns, hold -3.48 ps
   * - repair after global route, changed nets routed again
     - 12:03
     - WNS -18.56 ps, TNS -0.07 ns, hold +1.76 ps; 47,838 um2
     - -8.96 ps, TNS -0.08 ns, hold -1.03 ps; 47,806 um2

Its first global route ran from 10:00 beside ``r9``'s detailed route, whose
router then held 42 GB. At 10:24 the machine had 115 MB of memory left and the
kernel had swapped nothing out, although the 24 GB swap file was on and
free, so a guard script that watched the memory stopped ``r10`` to keep the
router alive. At 11:04 ``r9``'s route was stopped instead, since it could not
end within the session, and ``make signoff`` was started again in the clone
with the same four threads. Every stage through the clock tree was up to
date by its hash, and the global route ran again from 11:04, beside a local
run of ``.ci/run`` on a clean clone of b0d6be8 (7 passed, 0 failed).

In the repair after global route, the late clock branches to SLVT took setup
from -43.28 ps to -30.66 ps, electrical repair left 160 pins over the slew
limit (2,206 before), the setup repair reached +10.01 ps with 1,036 and then
269 cells resized (1,223 of them to another threshold) and 12 buffers, and
161 hold buffers took hold from -4.48 ps to +5.00 ps. The legalization placed
12,501 new or resized cells and held 233,588, and the global router routed
2,556 nets again with no overflow, after which the estimate reads -18.56 ps
(TNS -0.07 ns) and hold +1.76 ps.

The watcher stopped the run at 12:03, once ``5_1_repaired.odb`` was written,
and the landing followed. The build folder /var/cache/hornbill/rel10-build
holds every stage of ``r10`` through ``5_1_repaired.odb``. If it survives,
``FLOW_THREADS=4 make signoff JOBS=4 SIGNOFF_ARGS=--record`` in the clone
starts at the detailed route. Otherwise the run starts again from synthesis.
Nothing after the repair at global route has run, so ``r10`` has no
detailed route, sign-off or routed picture.
