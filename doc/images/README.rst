Layout pictures
===============

The pictures are generated. ``make top-eco-picture`` and ``make tile-eco-picture``
draw each post-ECO level's final DEF with ``flow/picture.tcl`` into
``build/flow/LEVEL_eco/final.png`` (``make top-picture`` and ``tile-picture``
draw the frozen levels), and ImageMagick scales them down::

    convert build/flow/rosehip_eco/final.png -resize 1400x doc/images/rosehip_final.png
    convert build/flow/rosehip_tile_eco/final.png -resize 300x doc/images/rosehip_tile_final.png

The placed pictures were drawn the same way from ``place.def`` before the
flow had a clock tree.

.. list-table::
   :header-rows: 1

   * - Picture
     - Database
     - Commit
   * - ``rosehip_final.png``
     - Top, routed, after the Vt ECO of release 2.0 (release 2.0 clean run of the fixed flow)
     - 6a2e19a
   * - ``rosehip_tile_final.png``
     - Tile, routed, after the Vt ECO of release 2.0 (release 2.0 clean run at a9ef1cd; the
       clean run at 6a2e19a rebuilt a byte-identical DEF)
     - a9ef1cd
   * - ``rosehip_spares.png``
     - Post-ECO top of release 2.0 with the spare clusters marked, drawn by
       ``flow/spare_picture.py`` as ``make spare-pictures`` draws it
     - 6a2e19a
   * - ``rosehip_tile_spares.png``
     - Post-ECO tile of release 2.0 with the spare clusters marked, copied from
       ``build/flow/rosehip_tile_eco/final_spares.png`` of ``make spare-pictures``
     - a9ef1cd
   * - ``rosehip_place.png``
     - Top, detailed placement
     - fd92bb3
   * - ``rosehip_tile_place.png``
     - Tile, detailed placement
     - fd92bb3
