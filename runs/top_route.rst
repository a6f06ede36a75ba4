Top clock tree and routing
==========================

The top was taken from placement through its clock tree, routing and an extracted ECO round for the first
time, with the lanes as hardened blocks on the routed lane's views. All runs below ran on the working files
between commits 70c0f3b and f943e21; the last one is the layout of f943e21. Figures at SS and FF with the 5%
derates, extracted after routing.

Clock tree
----------

The tree builder takes each lane's insertion from the ``max_clock_tree_path`` arcs of its timing view (197 to
227 ps at SS), so it balanced the top's registers to the lanes' registers without a script of its own:

.. code-block:: text

   [INFO CTS-0901]  Latency 279.8 - 512.8 ps, skew 233.0 ps, largest slew at a register 31.2 ps

The low end is the lane pins, the high end the top's registers. With the chains stitched by place, hold
repair added 6,125 buffers, most of them on the shift path of chains 32 and 33 (about 3,900 flops each).
Ordering those chains by clock leaf, latest first, as in the lane, brought that to 2,334.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-route-1
     - first route
     - global routing failed in the east strip: 2,320 nets across its middle against 1,972 tracks
   * - top-route-2
     - east strip 43.2 um, NoC pins at the middle of the east edge
     - global route passed; no access point on any of the lanes' 1,664 pins (DRT-0073)
   * - top-route-3
     - lane abstract with the shapes within 2 um of its edge
     - 1,034 pins still without access, on lanes that stood off the top's tracks
   * - top-route-4
     - lanes on a 0.576 um grid
     - 604 markers, 544 of them V6 cut spacing where the vertical channel's M6 straps met M7 straps over a lane's
       edge and pdngen stacked via arrays; 36,485 cells after 9,754 slew buffers on global routes
   * - top-route-5
     - no M5 or M6 straps in the vertical channel beside the lanes, no slew repair on global routes
     - 8 markers, 27,933 cells, setup +40.4 ps, hold +0.4 ps

The east strip had the read merge's eight gather words converging on the NoC registers at its middle:

.. code-block:: text

   [WARNING GRT-1285] 2320 nets must cross the edge of the area from (468.0, 157.3) to (490.6, 233.1) um, but at
   these settings the router counts 1972 tracks across it, so the route can't finish.

The 8 markers left in top-route-5 are M5 spacing at the same pin of every lane, where the top's wire reaches a
pin on the lane's south edge beside one of the lane's own M5 straps:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_08280_ inst:u_lane3
   	bbox = (173.7360, 19.0080) - (173.7600, 19.0920) on Layer M5
