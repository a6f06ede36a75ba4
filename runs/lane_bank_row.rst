Lane placement: paths across the bank row
=========================================

Run bank-row-1 (commit 143bf68) missed setup by 186.3 ps after placement:

.. code-block:: text

   Startpoint: u_reader.queue_read[0]$_SDFFE_PP0P_
   Endpoint: u_banks.bank[7].enable$_SDFF_PP0_
    75.66   75.66 ^ u_reader.queue_read[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   ...                 eight gates of queue-head and grant logic
   129.60  749.34 ^ rebuffer1259/Y (INVx1_ASAP7_75t_L)
   167.50 1007.26 v _44664_/Y (AO332x1_ASAP7_75t_L)
          1104.48   data arrival time
          -186.28   slack (VIOLATED)

The eight banks stand in a 134 um row along the north edge, and each bank's pin registers sit beside it. The
reader chose its queue head, checked the tile and computed the grant in the same cycle in which the result had
to reach the farthest bank. The run before (size-m1) showed the same shape on the writer's 3-bit bank select,
which was decoded at the banks.

Fix: every signal that crosses the row now leaves a register and passes at most two gates. The writer sends a
registered one-hot bank select, the reader holds its chosen request in an issue register, the banks share one
address register, and debug sends a one-hot select. The issue register adds a cycle, so a Doppler vector's
first beat now leaves six cycles after the request register, the limit of the interface.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - bank-row-1
     - 143bf68
     - -186.3
     - -206.0
     - reader queue to bank 7 enable
   * - bank-row-2
     - adf8cfa
     - +63.5
     - 0
     - DC removal mean to output data (a 16-bit subtract and saturation)

Run bank-row-2 was repeated twice with no change and gave identical netlists and DEF. The worst paths left are
ripple adders in DC removal, the window product and the FFT rounding, 20 to 29 cells deep, between +63.5 and
+90 ps.
