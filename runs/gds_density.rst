GDS fill and density
====================

``flow/gds.py`` streams the DEF with the kit's cell views, adds the kit's seal ring (``sealring`` of ``SG13_dev``) the size of the die, and fills the free area inside the seal ring with tiles of 5 x 7 um: an Activ square of 3.4 um and a GatPoly bar of 3.4 x 1.4 um, 1.1 um apart, kept 2 um from every cell outline. The kit's ``filler.py`` then adds Metal1 to TopMetal2 fill (``-rd no_activ``). We ran it once on the clock-tree database, before routing, and ran the kit's density deck (``run_drc.py --density_only``) on the result.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - cells, seal ring, Activ and GatPoly tiles (29,669)
     - 8 s
   * - kit metal fill, Metal1 to TopMetal2
     - about 6 min
   * - density deck
     - 8 min

.. code-block:: text

   Activ      Density % = 31.67%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % =  7.40%  [Min = 15.00%]
   Metal1     Density % = 40.48%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 43.55%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 48.95%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 49.86%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 47.66%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 48.65%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 41.31%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'GFil.g', 'AFil.g'}

The metals pass before routing adds to them. Activ and GatPoly miss their global minimums. The tiles cover about 1.04 mm2 of the 6.35 mm2 die, since fill may not lie over a cell and the rows' gaps hold fill cells. Even at the kit's own pattern (46% Activ) that area gives Activ about 34% and GatPoly about 11%, so the tile pattern alone cannot close AFil.g and GFil.g.

Open
----

The GatPoly and Activ minimums need either more free area outside the rows (the ring between core and pads, the SRAM halos) or cells with active area in the row gaps. Decap cells would add both, but they break M1.b on this kit, so that needs a layout check of its own before the flow uses them.
