Lane clock tree and routing
===========================

The lane was taken from placement through the clock tree, routing and an extracted ECO round for the first
time. The runs below (``lane-clock-1`` to ``lane-clock-4`` and ``lane-route-1``) ran on the working files that
led to commit 1613bcd; ``lane-final-1`` ran on that commit. Setup and hold are at SS and FF together with the
5% derates, on estimated wires up to the clock stage and extracted wires after routing.

Memories on the register tree
-----------------------------

The first tree (``lane-clock-1``) was built of LVT buffers with the memories' clock pins taken off before the
tree and put back on the leaf net of the nearest register. The registers' insertion came out at 254 to 260 ps,
and a bank was clocked at 470 ps:

.. code-block:: text

   470.19 source latency u_banks.bank[3].u_bank.u_macro/clk ^
   -227.92 target latency u_reader.selected[99]$_SDFF_PP0_/CLK ^

A bank's clock pin sits at the top of its 84 um edge, 60 to 90 um from the nearest register, so the leaf
buffer drove that wire and two 25 fF pins. The memory inputs then missed hold by up to 135 ps at FF, and hold
repair added 3,394 buffers (utilization 56.1% at the clock stage).

The memory inputs have a 50 ps hold check in their views and over 300 ps of setup slack, and the paths from
the memories have over 370 ps. Clocking the memories early therefore costs nothing and saves the hold
buffers. From ``lane-clock-4`` on, each memory clock pin (or pair of pins, such as the two banks of a pair)
gets a buffer of its own fed three levels above the leaf of the nearest register on the same clock. A bank
pair's buffer stands in a short row at the top of the pair's pin gap, next to the pins, with a tap at each
end; the floorplan reserves that row with fillers until the clock stage. An earlier try fed the bank buffers
from the foot of the gap, and the 85 um of wire up the gap alone took 129 ps.

The tree itself moved to SLVT buffers (``lane-clock-2``: 215 to 223 ps from the tree builder). Its skew aim
of 40 ps in place of 20 lets the builder drop one level: 249 ps against 267 ps derated at the worst register
on estimated wires.

Scan chains and hold
--------------------

With SLVT buffers and a hold margin of 15 ps, hold repair padded almost every scan step (5,536 buffers,
57.2%), since the chains were stitched by place before the tree and crossed leaves at random. After the tree
each chain is now reordered leaf by leaf, with the latest leaf first, so that every shift step stays inside a
leaf or goes to an earlier clock; the hold margin is 5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Hold buffers
     - Cells
     - Util. (%)
     - WNS (ps)
   * - lane-clock-1
     - LVT tree, memories on the nearest leaf
     - 254 to 260 (builder)
     - 3,394
     - 29,668
     - 56.08
     - -4.0
   * - lane-clock-2
     - SLVT tree
     - 215 to 223 (builder)
     - 5,536
     - 31,713
     - 57.20
     - +6.7
   * - lane-clock-3
     - chains by leaf, hold margin 5 ps
     - 215 to 223 (builder)
     - 3,884
     - 30,076
     - 56.24
     - +0.8
   * - lane-clock-4
     - memories fed three levels up, bank buffers in the pin gaps
     - 267 derated, worst register
     - 806
     - 26,772
     - 52.96
     - +35.9

Routing
-------

``lane-route-1`` (3,982 sites) routed with two M4 spacing markers, both where a stacked west-edge memory abuts
the next one and a wire reaches a pin at the shared corner:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_08527_ inst:u_window.u_table.u_macro
   	bbox = (8.9060, 17.5200) - (9.0590, 17.5680) on Layer M4

The stacked memories now stand 1 um apart. ``lane-final-1`` widened the lane to 4,031 sites (217.67 um) for
the utilization target and routed with no marker. Its extracted figures: setup +38.7 ps, hold +7.4 ps, 27,097
cells with 1,435 taps, utilization 51.73%, SLVT 3.81%, worst register insertion 231.5 ps derated at SS.
The lane's insertion is over its 200 ps budget; the top's share is checked against the 600 ps limit.
