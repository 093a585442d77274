.. ----------------------------------------------------------------
.. output_window.rst  Output pins against out_fclk at the slow corner
.. ----------------------------------------------------------------

=====================================
Output pin window after the clock tree
=====================================

The output pins must switch within plus or minus 1.0 ns of out_fclk. With
the setup uncertainty of 0.3 ns, the hold uncertainty of 0.05 ns and 5%
derates on both sides of about 6.5 ns of pad and tree, each pin keeps only
about 0.2 ns of slack, setup and hold together, at the slow corner. Every
pin must therefore sit within about 0.1 ns of the window's centre.

The clock tree put out_fclk's delay cell on a leaf beside the out_valid
register, so the forwarded clock is balanced with the registers. The pins
still spread, because placement and repair had built each output way
differently: two register sizes, a Q net shared with the serializer and
the scan chain, and repeaters of three sizes between register and pad.
Hold repair at the slow corner then padded the narrowest pin with a delay
cell. After the tree, at the slow corner, with one corner loaded::

    out_valid      setup -0.357  hold 0.632
    out_data[8]    setup -0.251  hold 0.433
    out_data[10]   setup  0.187  hold 0.101

The clock tree stage now rebuilds every output way alike before repair:
one register kind, a Q net that carries only two buffers placed beside
the register (one to the pad, one to the register's other loads), and
the pad driver's kind set in the stage settings. These cells and nets,
and out_fclk's delay cell, are kept from repair. The pad driver and
register were chosen by swapping both on the tree database and timing all
17 pins at each corner in a session of its own.

The table gives the worst slack over the 17 pins for each choice.

==================  ==============  ==============  ==============  ==============
Register, driver    Slow setup      Slow hold       Fast setup      Fast hold
==================  ==============  ==============  ==============  ==============
sdfrbpq_1, buf_1    -0.123          0.161           0.351           0.384
sdfrbpq_1, buf_2    0.103           0.083           0.441           0.348
sdfrbpq_2, buf_2    0.084           0.104           0.433           0.357
sdfrbpq_2, buf_4    0.162           0.059           0.463           0.334
sdfrbpq_2, buf_8    0.227           0.053           0.492           0.328
sdfrbpq_2, sd1      -0.248          0.305           0.300           0.443
==================  ==============  ==============  ==============  ==============

sg13g2_sdfrbpq_2 with sg13g2_buf_2 centred the window after the tree,
but routing moved the data about 0.1 ns later against out_fclk. The
routed chip, extracted and timed one corner at a time, gave these worst
slacks over the 17 pins for the driver kinds tried on the same RTL.

==================  ==============  ==============  ==============  ==============
Driver after route  Slow setup      Slow hold       Fast setup      Fast hold
==================  ==============  ==============  ==============  ==============
sg13g2_buf_2        -0.035          0.179           0.392           0.397
sg13g2_buf_4        -0.001          0.145           0.408           0.378
sg13g2_buf_8        0.068           0.144           0.437           0.374
==================  ==============  ==============  ==============  ==============

sg13g2_buf_8 is kept. On the next netlist the same choice gave 0.238 and
0.041 ns at the slow corner and 0.498 and 0.332 ns at the fast corner,
and sign-off's slack check passed both output checks at all three
corners. The slow margin stays under 0.25 ns either way and moves by
0.1 ns or more with the rec_clk leaves from one placement to the next, so
the choice must be checked again after every new netlist.
