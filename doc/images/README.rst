Layout pictures
===============

The pictures are generated. ``make top-picture`` and ``make tile-picture``
draw each level's placed DEF with ``flow/picture.tcl`` into
``build/flow/LEVEL/place.png``, and ImageMagick scales them down::

    convert build/flow/rosehip/place.png -resize 1400x doc/images/rosehip_place.png
    convert build/flow/rosehip_tile/place.png -resize 300x doc/images/rosehip_tile_place.png

============================ ==================================== ==========
Picture                      Database                             Commit
============================ ==================================== ==========
``rosehip_place.png``        Top, detailed placement              fd92bb3
``rosehip_tile_place.png``   Tile, detailed placement             fd92bb3
============================ ==================================== ==========
