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
rest Activ. Metal fill stays off the SRAMs and takes 5 um squares first,
then 5 x 2 um bars, then 1 um squares 0.45 um from drawn metal.

The first fill used the kit's metal fill bars alone, 1.0 um from drawn
metal and 1.2 um apart, through the layout tool's region fill, and ran
15 minutes a layer. The second placed its own raster, found the free area
in parallel tiles and added 5 um squares. Both left windows of 800 um over
u_beam0 under 25% on Metal1 and Metal2, where the partition's wires leave
only narrow gaps, which the 1 um squares of the third fill reach. The
table gives the global density and the least window.

=========  ===========  ================  ==================  ==================
Layer      No fill (%)  Bars (%)          Squares (%)         With 1 um (%)
=========  ===========  ================  ==================  ==================
Activ      30.89        32.00             32.02, 25.95        32.02, 25.95
GatPoly    14.87        14.98             15.15               15.15
Metal1     26.62        35.03             38.77, 19.06        42.75, 28.83
Metal2     17.76        30.88             36.26, 19.04        42.10, 26.54
Metal3     30.46        39.24             42.49, 22.18        47.42, 28.82
Metal4     29.65        40.03             42.94, 24.78        49.56, 34.98
Metal5     24.36        38.59             40.23, 23.11        46.30, 28.97
=========  ===========  ================  ==================  ==================

No window passes 57.6% on any metal, against the limit of 75%. The last
fill adds about 3.9 million shapes, and the GDS grows from 190 to 440 MB.

Activ cannot reach 35% from the top. The partitions cover 49% of the die
at 31.8% Activ, and the ground outside every cell at the top holds about
0.57 mm2, which fill at 46% coverage lifts by about 1.1 points. Reaching
35% needs about 0.43 mm2 more Activ, which only fill in the top's rows in
place of filler cells, or fill or decap cells inside the partitions, could
give, and none of these is drawn. The kit's DRC was not run on the filled
GDS.
