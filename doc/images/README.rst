Layout pictures
===============

The pictures are generated. ``make top-eco-picture`` and ``make tile-eco-picture``
draw each post-ECO level's final DEF with ``flow/picture.tcl`` into
``build/flow/LEVEL_eco/final.png`` (``make top-picture`` and ``tile-picture``
draw the frozen levels), and ImageMagick scales them down::

    convert build/flow/rosehip_eco/final.png -resize 1400x doc/images/rosehip_final.png
    convert build/flow/rosehip_tile_eco/final.png -resize 300x doc/images/rosehip_tile_final.png

The tile's post-ECO DEF of the clean run at 6db4a1c is byte-identical to
that of 02375be, so its two pictures were not drawn again. The placed
pictures were drawn the same way from ``place.def`` before the
flow had a clock tree.

.. list-table::
   :header-rows: 1

   * - Picture
     - Database
     - Commit
   * - ``rosehip_final.png``
     - Top, routed, after the Vt ECO of release 2.0.1 (release 2.0.1 clean run)
     - 6db4a1c
   * - ``rosehip_tile_final.png``
     - Tile, routed, after the Vt ECO of release 2.0.1 (release 2.0.1 clean run)
     - 02375be
   * - ``rosehip_spares.png``
     - Post-ECO top of release 2.0.1 with the spare clusters marked, drawn by
       ``flow/spare_picture.py`` as ``make spare-pictures`` draws it
     - 6db4a1c
   * - ``rosehip_tile_spares.png``
     - Post-ECO tile of release 2.0.1 with the spare clusters marked, drawn the
       same way
     - 02375be
   * - ``rosehip_place.png``
     - Top, detailed placement
     - fd92bb3
   * - ``rosehip_tile_place.png``
     - Tile, detailed placement
     - fd92bb3
