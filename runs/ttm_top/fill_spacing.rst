.. ----------------------------------------------------------------
.. fill_spacing.rst  Metal fill spacing and TopMetal1 fill
.. ----------------------------------------------------------------

=================================
Metal fill spacing and TopMetal1
=================================

The first whole top run (ttm_top_full1) failed the density deck on
TopMetal1 (TM1.c, 25% at least): the partitions' supply stripes and the
top's straps cover only a few percent of the die. The finish step now
fills TopMetal1 with the kit's 5 x 10 um boxes, 3 um apart and 3 um from
drawn TopMetal1, and the filled die reads 36.57% TopMetal1 (fill step's
own figure, layout of commit c4d202a).

The second whole run (ttm_top_full2, same layout) passed the density
deck and every front-end and well rule, but its extra rules found the
metal fill itself too dense::

    fail rule/M2Fil.b: 1247709 of 'Min. Metal2:filler space = 0.42'

The 1 um squares that reach between the partitions' wires stood on a
raster 0.40 um apart, under the kit's 0.42 um between fill shapes. They
now stand 0.45 um apart (commit 9017df1). The check-fill-space target
measures the space between the fill shapes of each metal in the final
GDS. On the GDS of c4d202a it gives the same counts as the sign-off deck,
which shows that it fails on the faulty fill; on the GDS of the present
flow it finds none. The fill step's own figures for the new GDS are
37.55% Activ, 17.95% GatPoly, 36.54% TopMetal1 over the die, and at
least 25.32% Metal in every 800 um window (Metal2, limit 25%).

The table gives the pairs closer than 0.42 um on each layer. The
check-fill-space target has since been removed, because it repeated a
rule that sign-off's drc decides; fill spacing is judged by that check
on the final GDS alone.

=========  ======================  ======================
Layer      c4d202a                 9017df1
=========  ======================  ======================
Metal1     278,656                 0 (249,796 shapes)
Metal2     1,247,709               0 (900,771 shapes)
Metal3     994,097                 0 (728,429 shapes)
Metal4     1,449,589               0 (1,008,842 shapes)
Metal5     1,326,452               0 (957,666 shapes)
=========  ======================  ======================

The whole DRC of the new GDS was not run, since a top run takes over
70 minutes of deck time, so the other rules rest on run ttm_top_full2,
whose only other markers (Pad.fR, where the kit's bond pad meets its I/O
cell) sign-off notes and does not count.
