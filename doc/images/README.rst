Layout pictures
===============

These pictures are generated. ``vix_unit_place.png`` and
``vix_unit_route.png`` are drawn by ``make image-unit`` (``flow/unit/image.tcl``) and ``vix_tile_route.png`` by
the tile flow's picture of the routed tile (``flow/tile/image.tcl``). Copy them
here again after a layout run that changes them.

``vix_tile_VDD.png`` and ``vix_tile_VSS.png`` are the tile's static drop maps
at 1.25 times power-virus power, drawn by ``make ir-maps``
(``scripts/ir_map.py``) from the tile's whole sign-off run. Blue is no drop
and red is the tile's share of the limit, 1.0% at 1.25 times virus power.

``vix_unit_VDD.png`` and ``vix_unit_VSS.png`` are the top level's maps, drawn
the same way from the top's whole sign-off run, with red at the top's share,
2.0% at 1.25 times virus power. The tiles show as their pin points.

``ir_worst_instance.png`` is the map of the tile instance and rail with the
highest drop at 1.25 times virus power, the tile's drop plus the top's drop at
that instance's feed points, copied by ``make ir-image``
(``scripts/ir_instances.py``). Red is the 3% limit, the black dots are the
feed points and the white cross is the worst point.
