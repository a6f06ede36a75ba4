Rebuild from an empty build folder
==================================

Closing-3 ran ``make signoff`` on a clean checkout of b94445c but with the build folder of closing-2, so make
redid only the stages whose inputs had changed. This record shows that the layouts and hand-off views it signed
off are what make builds from the committed files alone.

Run rebuild-1
-------------

A clean checkout of 7ac5d3f (design, scripts, patches and limits as in b94445c), with ``build`` a link to a new,
empty folder, and an empty environment:

.. code-block:: text

   env -i PATH=$PATH HOME=<new folder> PYTHON_EXE=$PYTHON_EXE make handoff handoff-final THREADS=13

It ran synthesis, the layout of both levels of both revisions (the final top as the ECO on the base top's routed
database), GDS and the SS, TT and FF views, and exited 0. Its results were compared with closing-3's build folder:

- ``final.def`` and ``final.odb`` of the base lane, base top, final lane and final top: byte-identical (``cmp``).
- The hand-off views of both revisions at both levels (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC; 28
  files): byte-identical (``cmp``).
- The four GDS files differ in 1,312, 1,672, 1,360 and 1,260 bytes (base lane, base top, final lane, final top);
  the first differences are in the library's and the structures' date fields. KLayout's ``LayoutDiff`` finds
  each pair the same (167, 212, 173 and 213 cells). The same comparison reports the base lane's GDS against
  the final lane's as different (167 and 173 cells), so it does fail on unlike layouts.

The comparison was made with ``cmp`` and a few lines of KLayout's Python module in a scratch folder; it is not
a project check and is not in the repository. The sign-off command was not run on the rebuilt folder: its inputs
are the same bytes as those of closing-3 and the release runs, apart from the GDS date fields.
