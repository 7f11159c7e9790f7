GDS merge in KLayout (slice run s23, top run t21)
==================================================

Change
------

Up to runs s23 and t21 each level's GDS came from the router's own GDS
writer, called at the end of the final stage. The project's requirements
give the GDS merge to the open tools, so ``scripts/merge_gds.py`` now writes
it in KLayout from the routed DEF. It reads the DEF with the kit's layer map
and the LEF views, empties every placed cell of the abstract shapes that its
LEF gave it, and fills it from the standard cells' GDS. At the top it brings
in the slice's own GDS as a block. A cell that the slice shares with the top
(a standard cell or a via) must then hold exactly the same shapes, or the
run fails. The SRAM views have no drawn layout and stay empty, as before.

The LEF paths are passed in full, because KLayout takes a relative LEF path
from the DEF's folder and would otherwise lose the slice's abstract without
an error. DEF placement blockages and regions are not written, since they
have no mask layer.

Comparison
----------

Before the switch, both writers were run on the same DEFs (slice run s23,
top run t21), and the two GDS files of each level were compared layer by
layer with KLayout's XOR of the flattened shapes and of the text labels.
The comparison script was a one-off and is not kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Layers compared
     - Shapes differing
     - Labels differing
   * - ``fbc_slice``
     - 172 in both
     - 34
     - 0
     - 0
   * - ``mattagami_fbc``
     - 230 in both
     - 48
     - 0
     - 397 top-level pin labels on M7, each 0.5 nm off

The M7 pin labels differ only in how the centre of each pin is rounded,
and both sets lie inside their pins. A first version of the script wrote
the top's nine placement blockages on a spare layer (31/0), and that was
the only shape difference before blockages were turned off.

What was not checked here
-------------------------

The comparison shows that the new GDS draws the same shapes as the old
one. DRC and LVS of the new files are run by the sign-off command, whose
figures are in runs/README.rst.
