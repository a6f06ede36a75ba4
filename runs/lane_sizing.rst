Lane sizing: FFT_MULTIPLIERS
============================

The lane was synthesized and placed once for each value of ``FFT_MULTIPLIERS`` at commit 396f7bb, with only the
lane package changed (``make place-lane THREADS=4`` in three copies of the tree).

.. list-table::
   :header-rows: 1

   * - ``FFT_MULTIPLIERS``
     - Synthesized cells
     - Registers
     - Placed cells
     - Cell area (um2)
     - WNS (ps)
   * - 1
     - 24,336
     - 7,327
     - 25,907
     - 4,801.3
     - -58.1
   * - 2
     - 24,340
     - 7,186
     - 26,170
     - 4,801.4
     - +1.2
   * - 3
     - 24,168
     - 7,178
     - 26,168
     - 4,785.2
     - +10.9

The three values differ by less than 1% in placed cells and area. The general twiddle multiplier is a small
part of the FFT: 2,142 of its 4,578 flops are the delay lines of stages 3 to 8, and a constant rotator costs
about as much as the general one it replaces. ``FFT_MULTIPLIERS`` stays 1 because it places the fewest cells,
nearest the plan's 24,000, and the radix-2^4 value has the fewest general multipliers and the same SQNR. Its
setup miss of 58 ps was on the writer's bank select crossing the bank row, which the next record treats, and not
in the FFT.

Placed cells are 6 to 8% above the synthesized count, from the port buffers, repair buffers and scan-enable
tree. Hold buffers come with the clock tree and are counted again then (DR-15).
