Layout pictures
===============

The pictures are generated. ``make top-picture`` and ``make tile-picture``
draw each level's final DEF with ``flow/picture.tcl`` into
``build/flow/LEVEL/final.png``, and ImageMagick scales them down::

    convert build/flow/rosehip/final.png -resize 1400x doc/images/rosehip_final.png
    convert build/flow/rosehip_tile/final.png -resize 300x doc/images/rosehip_tile_final.png

The placed pictures were drawn the same way from ``place.def`` before the
flow had a clock tree.

.. list-table::
   :header-rows: 1

   * - Picture
     - Database
     - Commit
   * - ``rosehip_final.png``
     - Top, routed, final
     - acfa945
   * - ``rosehip_tile_final.png``
     - Tile, routed, final
     - 333c851
   * - ``rosehip_place.png``
     - Top, detailed placement
     - fd92bb3
   * - ``rosehip_tile_place.png``
     - Tile, detailed placement
     - fd92bb3
