Clock skew over both levels
===========================

The requirement bounds insertion at 600 ps and skew at 100 ps across all lanes, read at SS with the 5%
derates. The project's flat timing (``make flat-timing``) reads the top's netlist with all eight lanes'
netlists and parasitics and takes the skew over every pair of the 66,290 ``clk`` registers, late arrival
less early arrival less the common path's pessimism. Three attempts were made; none meets 100 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Trees (skew aim, lane / top)
     - Skew (ps)
     - Insertion max (ps)
     - Lane pin spread (ps)
     - Top less lane registers, mean (ps)
     - Worst port pair (ps)
   * - skew-1 (f943e21)
     - 40 / 40
     - 130.8
     - 561.8
     - 38.1
     - +31.5
     - 45.3
   * - skew-2 (working files before e751a2f)
     - 40 / 15
     - 108.3
     - 524.6
     - 29.3
     - +10.7
     - 31.1
   * - skew-3 (working files before e751a2f)
     - 20 / 15, top with skew-2's lanes
     - 100.6
     - 524.6
     - 28.2
     - +5.5
     - 22.0
   * - skew-4 (e751a2f)
     - 20 / 15, lanes and top rebuilt
     - 106.7
     - 531.9
     - 29.9
     - +20.9
     - 41.6

In skew-1 the latest register was a read-merge register of the top and the earliest a lane register:

.. code-block:: text

   MISS skew clk func/SS: 130.8 ps > 100 ps (requirement)

The tree builder balances the top's registers to each lane's ``max_clock_tree_path`` from its timing view,
which is the lane's latest register, so the top's registers come out later than the lanes' mean. A tighter
aim at the top brought them closer and the lane pins 9 ps nearer each other (skew-2); a tighter aim in the
lane narrowed the lanes' own spread (skew-3). Rebuilding the top on the new lanes (skew-4) left the top's
registers 21 ps late again, since its tree is built anew on each lane view. About 60 ps of the skew is the
derate on the unshared 400 to 450 ps of each path, so the remaining part is the spread of the arrivals:
within a lane 35 ps, between the lane pins 30 ps, and between the top's and the lanes' registers.

What remains open: the skew, 106.7 ps in the layout of e751a2f, and the architecture's budgets that the
same run misses (lane insertion 215.6 ps against 200, lane skew 58.8 ps against 30, lane pin spread 29.9 ps
against 20, port pairs 41.6 ps against 15). The next step is a trunk of the project's own from the southwest
corner to the die centre with matched branches to the lane pins, and the top's registers balanced to the
lanes' mean arrival rather than their latest.
