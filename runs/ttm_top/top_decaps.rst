.. ----------------------------------------------------------------
.. top_decaps.rst  Decaps in the top's rows for Activ density
.. ----------------------------------------------------------------

===========================================
Decaps in the top's rows for Activ density
===========================================

The chip's DRC asks for at least 35% Activ over the die. The filled chip
GDS had 32.0%, and the record "Density fill of the chip GDS" shows that
the fill between pads and core cannot add much more. About 1.3 mm2 of
the top's rows held filler cells, which carry 0.67 um2 of Activ per site
(sg13g2_fill_8) or less.

The routing stage now fills the free row space with sg13g2_decap_8 and
sg13g2_decap_4 before detailed routing, widest first, with about 0.9 um2
of Activ per site, and leaves sg13g2_fill_2 and sg13g2_fill_1 for gaps
under four sites. Global connect follows. Placed ahead of detailed
routing, the decaps left the router with no violation.

Activ was measured on layer 1/0 and its filler datatype 1/22 with a
short KLayout script, over the DEF's die (14.234 mm2) less the four
partitions (6.942 mm2), and over the whole die with each partition at
its own 31.78%. Before is the chip GDS of the flow of commit 1e58d9c,
after is this flow on commit c08ce2f. Both used the same partition. The
fill script's own figure for the die was 32.04% before and 33.31%
after.

=============================================  ===================  ===================
Figure                                         Before               After
=============================================  ===================  ===================
sg13g2_decap_8, sg13g2_decap_4 in the top      0, 0                 96,465, 7,758
filler cells in the top                        113,901              17,823
Activ outside the partitions, no fill          2.134 mm2, 29.26%    2.309 mm2, 31.67%
Activ outside the partitions, filled           2.337 mm2, 32.05%    2.536 mm2, 34.77%
Activ over the die, filled                     31.92%               33.31%
Metal1 over the die, filled                    42.71%               44.97%
GatPoly over the die, filled                   15.11%               15.46%
routing violations                             0                    0
=============================================  ===================  ===================

The top alone does not reach 35%. The partitions' own decaps, which
their record gives as 40.34% Activ, would bring the filled die to about
37.5% by area, since each partition copy adds 0.149 mm2. That chip has
not been built. Decaps hold no signal, so timing is unchanged, and the
static drop of the top grid, judged on the placed chip before fill,
stayed at 1.58% of 1.20 V against the budget of 2.0%. Their leakage and
their effect on the dynamic drop were not measured. The kit's DRC,
Metal1 rules (M1.b) included, was not run on the filled GDS.
