Lane abstract: the lane's wires at its pins
===========================================

The last routing items of both tops. All runs below ran on the working files between commits 12ec186 and the
commit that adds this record, on the lane and top layouts of that work (the lane's layout is unchanged).

Report lines
------------

The routing check of the closing run (505c42c) at the base top, and of run top-final-lvs at the final top:

.. code-block:: text

   FAIL  routing      ...
        fail rules/Lef58EolKeepOut/M4: 566 markers
        fail rules/Lef58EolKeepOut/M5: 856 markers
   Lef58EolKeepOut/M4: _07902_ and inst:u_lane0 at 238.884 363.840 um

Every marker lies at the inner end of a lane pin (238.884 um is the lane's x = 216.996 um, where the east pins of
``u_lane0`` end), between a top net and the lane instance.

Cause
-----

The layout tool's abstract of the lane (``write_abstract_lef``) keeps every shape within 2 um of the lane's
edge as an obstruction, and that includes the lane's own wire from each pin inwards and, on the south pins,
a copy of the pin shape itself. In the abstract of the base lane, 201 of the 208 signal pins had an obstruction
on top of or touching their port. The top's wire that ends on a pin therefore ends against an obstruction
that continues the same metal inwards; the check takes it as another shape in the wire's end-of-line keep-out
(``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048`` on M4 and M5). In the merged GDS the two are one net,
and the deck found nothing there.

Fix
---

``flow/abstract_pins.py`` builds the abstract from two that the layout tool writes of the same lane: one with
its obstructions grown by one spacing (as before), one with the exact shapes. On each layer that holds signal
pins, the exact shapes within the 2 um edge band that touch a pin, directly or through others on the same
layer, are the lane's wire at that pin and join its port. Around those wires, the grown obstructions give way
to the exact shapes of the other nets within a clearance; the closed interior stays as it was. The script then
checks its output (no obstruction in the edge band touches a signal pin's port) and fails otherwise;
``make abstract-pins-selftest`` sees that check fail on the layout tool's own abstract (201 pins).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - abstract-1
     - pin wires in the ports, clearance 0.05 um
     - the top's router left 24 spacing markers (16 on M5, 8 on M4) at three pins of every lane, e.g. at
       ``cfg_addr[5]``: a remnant of the grown obstruction of a 0.12 um wide M5 shape, 0.05 um from the pin,
       where the M5 spacing table asks 0.072 um next to metal wider than 0.025 um
   * - abstract-2
     - clearance 0.1 um, above the widest spacing (0.072 um) and the keep-out's extension (0.048 um)
     - the top's router ends with 0 markers; run top-abs (``--only routing,lvs``): the routing check has no
       end-of-line marker left, and fails only on its two pending rows, which now cover nothing

.. code-block:: text

   FAIL  routing      6 of 8 items passed, 1254 s
        fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row rfft_top:routing:rules/Lef58EolKeepOut/M4: remove the row
        fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row rfft_top:routing:rules/Lef58EolKeepOut/M5: remove the row

The LVS item of run top-abs ran against the previous GDS (the merge had not been run again) and is not a result;
run top-abs-lvs (``--only lvs``) on the merged GDS of this layout passes, 7 of 7 items.

The final top
-------------

With the pins carrying the lanes' own wires, the final top's ECO could no longer extract the base top's routes
on the final lanes: the base's wires meet the final lanes' pin wires, which differ from the base lanes', and the
extraction stopped with ``RCX-0577 28 faults of the layout; no parasitics are kept`` (opens and touches at lane
pins). The same wires had made the 39 shorts of the merged layout that the ECO's reroute removes. The ECO now
takes its before figures from the base top's extracted parasitics, with the final lanes' timing views, and
extracts once after the reroute, which ends with 0 markers.

The GDS merge reads every LEF in a results folder; the two abstracts now stay in ``abstract/`` below it, since
the merge stopped on the lane macro defined twice.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run)
     - After (run)
   * - Base top, end-of-line markers at the lane pins
     - 566 on M4, 856 on M5 (closing run, 505c42c)
     - 0 (top-abs)
   * - Final top, end-of-line markers at the lane pins
     - 650 on M4, 556 on M5 (top-final-lvs)
     - 0 (topf-abs: ``--only lvs,routing,frozen`` on the final top's ECO of these files; LVS and frozen pass)

Cut layers (closing-2)
----------------------

The closing run of cd8fd06 (closing-2) found two markers of the deck at the base top, in the sampled windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4117 s
        fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (194.12, 132.95) in rfft_top, (238.93, 360.20) in rfft_top; stock blocks have none

Both lie at a lane pin: (194.12, 132.95) is ``u_lane2``'s south pin ``cfg_rdata[31]`` at its inner end, where
the lane's own V4 joins the pin to its M4 wire, and (238.93, 360.20) is ``u_lane0``'s east pin
``dma_req_ready``, where the lane's V4 takes the pin up to an M5 wire at the edge. The top's router had put a
V4 of the same net beside each. The layout tool's abstract lists no cut shapes at all, so the router saw none
of the lane's vias; with the pins now carrying their wires, it also found access points deeper on them than
before, where the lane's vias are.

Fix (abstract-3): the script closes V1 to V5 over the whole lane in the abstract. The top reaches an east pin
by M4 from the east and a south pin by M5 from the south, and changes layer outside the lane. The lane has no V6
(its top layer is M6), and the top's V6 arrays feed the lanes' M6 supply pins, so V6 stays open.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - abstract-3
     - V1 to V5 closed over the lane
     - the base top's router ends with 0 markers, no pin without access; the final top's ECO reroute too
