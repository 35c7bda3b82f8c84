Layout pictures
===============

These pictures are generated. ``vix_unit_place.png`` is drawn by
``make image-unit`` (``flow/unit/image.tcl``) and ``vix_tile_route.png`` by
the tile flow's picture of the routed tile (``flow/tile/image.tcl``). Copy them
here again after a layout run that changes them.
