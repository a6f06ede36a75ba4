Runs
====

Each row is one flow run, named by the commit whose files it ran. Setup figures are at SS with the 5% derates
and 30 ps uncertainty, with ideal clocks until the clock tree is built. Utilization is the standard-cell area
over the core less the macros. Overflow, hold and DRC figures come with routing and stay empty until then.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells placed
     - Util. (%)
     - Record
   * - size-m1
     - 396f7bb
     - lane
     - placement
     - -58.1
     - -58.1
     -
     -
     -
     - 25,907
     - 51.70
     - ``lane_sizing.rst``
   * - size-m2
     - 396f7bb, ``FFT_MULTIPLIERS`` = 2
     - lane
     - placement
     - +1.2
     - 0
     -
     -
     -
     - 26,170
     - 51.70
     - ``lane_sizing.rst``
   * - size-m3
     - 396f7bb, ``FFT_MULTIPLIERS`` = 3
     - lane
     - placement
     - +10.9
     - 0
     -
     -
     -
     - 26,168
     - 51.52
     - ``lane_sizing.rst``
   * - bank-row-1
     - 143bf68
     - lane
     - placement
     - -186.3
     - -206.0
     -
     -
     -
     - 26,160
     - 51.92
     - ``lane_bank_row.rst``
   * - bank-row-2
     - adf8cfa
     - lane
     - placement
     - +63.5
     - 0
     -
     -
     -
     - 25,730
     - 51.55
     - ``lane_bank_row.rst``
   * - top-place-1
     - 1b355d2
     - top
     - placement
     - +41.5
     - 0
     -
     -
     -
     - 23,547
     - 9.47
     - ``top_response_port.rst``
   * - top-place-2
     - 5f19c0d
     - top
     - placement
     - -4.1
     - -8.0
     -
     -
     -
     - 23,376
     - 9.44
     - ``top_response_port.rst``
   * - top-place-3
     - 0ea2313
     - top
     - placement
     - +58.5
     - 0
     -
     -
     -
     - 23,922
     - 9.79
     - ``top_response_port.rst``
