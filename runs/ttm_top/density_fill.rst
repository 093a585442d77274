.. ----------------------------------------------------------------
.. density_fill.rst  Density fill of the chip GDS
.. ----------------------------------------------------------------

===========================
Density fill of the chip GDS
===========================

The kit's density rules ask, over the whole chip, for at least 35% of
Activ and of each of Metal1 to Metal5, 15% of GatPoly and 25% of each top
metal, and for 25% to 75% of each metal in every window of 800 x 800 um.
The merged GDS with the seal ring and no fill read as follows over the
die of 14.23 mm2::

    density Activ       30.89 %
    density GatPoly     14.87 %
    density Metal1      26.62 %
    density Metal2      17.76 %
    density Metal5      24.36 %
    density TopMetal1   25.97 %

The fill is drawn by the GDS stage in tiles of 400 um, on each layer's
filler datatype, as plain shapes of the top cell. Activ and GatPoly fill
keep 1.6 um from every cell's outline, because no device layer may lie
over a cell, so they can only use the ground between the pads, the bond
pads and the core. A band of 30 um along the pad ring takes GatPoly, the
rest Activ. Metal fill keeps 0.6 um from drawn metal, stays off the
SRAMs, and takes 5 um squares first and 5 x 2 um bars in what is left.

The first fill used the kit's metal fill bars alone, 1.0 um from drawn
metal and 1.2 um apart, through the layout tool's region fill. It left
Metal2 short and ran 15 minutes a layer. The second one places the
raster itself, finds the free area in parallel tiles, and takes about a
minute a layer.

=========  ===========  ================  ================
Layer      No fill (%)  Bars, 1.0 um (%)  Squares, 0.6 um
=========  ===========  ================  ================
Activ      30.89        32.00             32.04
GatPoly    14.87        14.98             15.12
Metal1     26.62        35.03             see below
Metal2     17.76        30.88             see below
Metal3     30.46        39.24             see below
Metal4     29.65        40.03             see below
Metal5     24.36        38.59             see below
=========  ===========  ================  ================

Activ cannot reach 35% from the top. The partitions cover 49% of the die
at 31.8% Activ, and the ground outside every cell at the top holds about
0.57 mm2, which fill at 46% coverage lifts by about 1.1 points. Reaching
35% needs about 0.43 mm2 more Activ, which only fill or decap cells
inside the partitions or in the top's rows could give, and neither is
drawn. The kit's DRC was not run on the filled GDS.
