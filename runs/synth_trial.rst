Trial synthesis at NUM_QUEUES = 32
==================================

The first synthesis of the whole RTL, at full size and with ``NUM_QUEUES`` at its
default of 32, gives 223,255 cells. The plan expects about 50,000, so the design
is about 4.5 times its planned size. The count was taken from the RTL of commit
a259abd (queue manager, schedulers and egress formatters just added), with the
working copy of ``bap_ingress.sv`` as it stood at that moment.

The run used ``flow/run.sh synth``: ORFS synthesis at the slow corner, flat, with
LVT, RVT and SLVT, no adder map, ``SYNTH_ARGS = -noabc`` and DFFHQx4 barred.
It took 10 min 23 s of Yosys and 4.4 GB. From the report::

     223255 3.99E+04 cells
      28320 8.26E+03   DFFHQNx1_ASAP7_75t_L
         14    3.674   ICGx1_ASAP7_75t_R
   Chip area for module '\hornbill_bap': 39870.629280
     of which used for sequential elements: 8258.112000 (20.71%)

Of the 39,871 um2, 13,202 um2 are the twelve macros, so the cells take 26,669
um2 against the plan's 7,800. SLVT is 17.2% of the cells (LVT 14.3%, RVT 68.5%),
inside the limit of 25%. Every flop is a DFFHQN, so the scan swap needs no other
twin. ABC left 36,200 buffers in the netlist.

Flops by unit, from the register names of the flat netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Largest registers
   * - ``u_qmgr``
     - 6,673
     - ``credit`` 1,152, ``head_rid`` 640, ``counter`` 480, ``cfg_limit`` 288, ``cells`` 288
   * - ``u_ingress0`` to ``u_ingress5``
     - 1,723 to 1,789 each, 10,540 in all
     - ``slot_word`` 896, ``wr_data`` 128, ``slot_tag`` 91
   * - ``u_bufmgr``
     - 2,050
     - ``owned`` 1,536, ``free_map`` 256
   * - ``u_egress0`` to ``u_egress5``
     - 709 to 877 each, 4,902 in all
     - ``words`` 512, ``pk_rid`` 80, ``tx_tdata`` 64
   * - ``u_sched0`` to ``u_sched5``
     - 389 to 479 each, 2,762 in all
     -
   * - ``u_ft``
     - 1,026
     - two stages of 513
   * - ``u_ahb``, ``u_lookup``, ``u_reset_sync``, ``u_regs``
     - 184, 180, 2, 1
     -

The flops are 12.7% of the cells. The other 195,000 are logic, which ABC's flat
netlist no longer assigns to units. The queue count alone cannot bring the
design back to its plan, because the queue manager's flops are under a quarter
of the total and the ingress gather buffers, owned-cell bitmaps and read buffers
do not depend on it. ``NUM_QUEUES`` therefore stays at 32, as in the RTL, until
the units are resized.

A second synthesis with every module kept (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``) gives the logic by unit. It read a later RTL
(commit 90a46c4 with the working copies of the queue manager, egress and
scheduler as they stood), which has 213,539 cells and 32,233 flops, so its
figures show where the size lies rather than repeat the count above.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Area (um2)
   * - ``bap_qmgr``
     - 1
     - 58,802
     - 7,085
   * - ``bap_ingress``
     - 6
     - 50,325
     - 7,362
   * - ``bap_egress``
     - 6
     - 44,460
     - 5,383
   * - ``bap_egress_sched``
     - 6
     - 33,975
     - 3,883
   * - ``bap_bufmgr`` with its eight ``bap_bank_arb``
     - 1
     - 20,869
     - 2,683
   * - ``bap_ft_pipe``
     - 1
     - 2,052
     - 344
   * - ``bap_lookup``
     - 1
     - 1,979
     - 226
   * - ``bap_ahb``
     - 1
     - 856
     - 108
