Top placement: NoC port paths
=============================

The top is placed with the eight lanes as hardened blocks, from the placed lane's LEF and SS timing view, so
paths inside a lane are not part of these figures.

Run top-place-1 (commit 1b355d2) met setup at +41.5 ps. Its ``noc_req_ready`` was still a register, as DR-16
had made it. Run top-place-2 (commit 5f19c0d, which only clears that register a cycle ahead of a core reset)
missed by 4.1 ps on the response side:

.. code-block:: text

   Startpoint: noc_rsp_ready (input port clocked by clk)
   Endpoint: u_read_merge.noc_rsp_data[7]$_DFFE_PP_
            -4.12   slack (VIOLATED)

``noc_rsp_ready`` arrives 450 ps into the cycle and enabled all 270 bits of the response word register, so its
buffer tree took the rest of the cycle. The miss moved with placement noise between runs, which shows a
structural path. The response register became two entries that are filled and shown in turn. A word is loaded
only into an entry that was empty in the cycle before, so ``noc_rsp_ready`` now reaches three control flops
and the select of the output mux. The next worst path was then the request ready (+12.6 ps in an intermediate
run), whose room flag used an adder on the late accept from the pins; it was rewritten as two gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - top-place-1
     - 1b355d2
     - +41.5
     - 0
     - AHB access register to a lane configuration register (a bounded crossing)
   * - top-place-2
     - 5f19c0d
     - -4.1
     - -8.0
     - ``noc_rsp_ready`` to the response word register
   * - top-place-3
     - 0ea2313
     - +58.5
     - 0
     - AHB access register to a lane configuration register

The top placed 23,922 cells against 15,489 synthesized. The 8,000 added cells are port buffers and repeaters
on the wires that cross the die between the strips and the lanes, which the horizontal channels carry.
