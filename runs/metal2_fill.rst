Metal2 fill over the SRAM block
===============================

The density deck of the routed design's sign-off (record "Routed design and its sign-off") failed one rule, M2Fil.h, in three 800 x 800 um windows across the upper half of the SRAM block:

.. code-block:: text

   window_bbox_um    : (400.000,1200.000) - (1200.000,2000.000)
   ratio_percent     : 23.682
   window_bbox_um    : (800.000,1200.000) - (1600.000,2000.000)
   ratio_percent     : 24.597
   window_bbox_um    : (1200.000,1200.000) - (2000.000,2000.000)
   ratio_percent     : 23.410
   limit_percent     : 25.000 (min)

Cause
-----

We measured Metal2 (10/0) and its fill (10/22) over the top SRAM pair in the GDS of that run (``build/fowey_pre/final.gds``). The SRAMs carry 37% Metal2 of their own and the corridor 25%, with little room between the wires. The channels and the logic above the block have the room, but the kit's fill left it almost empty. The kit places 3.5 um squares at 5 um pitch and then 1 um squares at 2.5 um pitch, on one grid for the whole die. The channel wiring is short Metal2 stubs at random places, so the gaps between them seldom line up with that grid. In the channel of the top pair, 37% of the area is far enough from the wires to take fill, and the kit filled 0.7%.

Fix
---

``flow/gds.py`` now adds its own Metal2 fill after the Activ and GatPoly tiles and before the kit's fill:

- 3.5 um squares at the kit's 5 um pitch, so that open areas keep the kit's density of 49%
- then 1 x 5 um bars upright, 5 x 1 um bars across and 1 um squares, 0.42 um apart
- every size aligned to the edges of each free polygon (``fill_region`` without a fixed origin), not to one grid
- every shape 0.42 um from Metal2 and from other fill, 1 um from TRANS, off Metal2 nofill, Metal2 slit and NoMetFiller, 5 um inside the seal ring, and outside every SRAM

The rules allow fill inside the SRAMs, and a first version of the step put 9,615 um\ :sup:`2` of it into their periphery (none over the bit-cell arrays), so the final version keeps out of the macros. The free area is found in 250 um tiles on four threads. The kit's filler then runs as before and adds its own pattern where room is left. We also tried 5 um squares at 0.42 um spacing everywhere. Measured on the wires and that fill alone, before the kit's fill, it put the global Metal2 density at 55.0%, close to the 60% maximum of M2.k, so we kept the kit's pitch for the large squares.

Result
------

We rebuilt the GDS from ``build/fowey_pre/final.def`` with the commands of ``make gds``, once with the previous ``flow/gds.py`` and once with the new one, and ran the kit's density deck on both (``run_drc.py --density_only --density_thr=3``). The rebuild with the previous script gave the same densities and the same three markers as the sign-off. Only Metal2 changed:

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Previous fill
     - New fill
   * - AFil.g, Activ global
     - 35 to 55%
     - 39.41%
     - 39.41%
   * - GFil.g, GatPoly global
     - at least 15%
     - 18.36%
     - 18.36%
   * - M1.j/k, Metal1 global
     - 35 to 60%
     - 39.92%
     - 39.92%
   * - M2.j/k, Metal2 global
     - 35 to 60%
     - 35.65%
     - 43.21%
   * - M3.j/k, M4.j/k, M5.j/k
     - 35 to 60%
     - 43.76%, 45.84%, 45.79%
     - unchanged
   * - TM1.c/d, TM2.c/d
     - 25 to 70%
     - 48.51%, 41.50%
     - unchanged
   * - M2Fil.h, any 800 um window
     - at least 25%
     - 3 windows under, lowest 23.41%
     - none under
   * - Every other density rule
     -
     - passes
     - passes
   * - Deck verdict
     -
     - fails (M2Fil.h)
     - passes
   * - Deck run time, three threads
     -
     - 879 s
     - 795 s

The deck reports only failing windows. Over the same 800 um windows at 400 um steps, a KLayout measurement of Metal2 with its fill gives a lowest window of 31.24% at (1200, 1200) and a highest of 48.48% at (1600, 0), against 23.41% and 39.73% before. Over the top SRAM pair:

.. list-table::
   :header-rows: 1

   * - Area
     - Metal2 wires
     - Fill before
     - Fill after
   * - key SRAM, slot 4
     - 37.2%
     - 0.0%
     - 0.0%
   * - route SRAM, slot 4
     - 36.6%
     - 0.0%
     - 0.0%
   * - corridor beside slot 4
     - 24.9%
     - 0.3%
     - 7.2%
   * - 20 um gap between pairs 1 and 2
     - 2.3%
     - 29.8%
     - 46.7%
   * - channel of pair 2
     - 12.0%
     - 0.7%
     - 15.7%
   * - logic above the block, to y = 2,000 um
     - 10.3%
     - 5.5%
     - 21.8%

The step places 253,568 shapes, and the kit then adds 3,903 on Metal2 (140,239 before). Two runs of the step gave the same fill. Times of the two GDS commands on the same machine, with other jobs running:

.. list-table::
   :header-rows: 1

   * - Step
     - Previous
     - New
   * - ``flow/gds.py`` (cells, seal ring, Activ and GatPoly tiles, Metal2 fill)
     - 27 s
     - 128 s
   * - kit fill, Metal1 to TopMetal2
     - 528 s
     - 478 s

Fill rules
----------

M2Fil.a1, M2Fil.b and M2Fil.d are in the kit's extra-rule deck, and M2Fil.c and M2Fil.a2 in its main deck. Both decks were run on copies of the new GDS cut down to the layers that those rules read:

- the extra-rule deck (``sg13g2_maximal.drc``, deep mode, one thread) on Metal2:filler, TRANS, the seal ring and the boundary gave 0 errors in all rules, M2Fil.a1, M2Fil.b and M2Fil.d among them (537 s)
- the main deck (``run_drc.py --no_density --disable_extra_rules``, one thread) on every Metal2 datatype, TRANS, NoMetFiller, the seal ring and the boundary gave 0 errors in every Metal2 and Metal2:filler rule, off-grid and acute-angle checks of the fill included (1,169 s)

The main deck also gave 24 Seal.n markers (seal ring not enclosed by Passiv), because the cut-down copy holds no Passiv. The sign-off's back-end part on the whole GDS of the previous fill had none.

The design has no TRANS shapes, so M2Fil.d cannot fail here.

Not checked
-----------

- The full sign-off has not been run on the new GDS, so its drc, LVS and extraction verdicts are still those of the previous fill.
- Extraction works on the routed database, which holds no fill, so the coupling of the denser floating fill to the channel wires is in no timing figure.
- The fill is built on the routed design of record "Routed design and its sign-off" only. A new route changes the free area, and the windows must be checked again.
