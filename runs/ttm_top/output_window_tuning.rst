.. ----------------------------------------------------------------
.. output_window_tuning.rst  Output window set on the built tree
.. ----------------------------------------------------------------

===================================
Output window set on the built tree
===================================

The output pins must switch within plus or minus 1.0 ns of the out_fclk
edge at the pins. The cells of the output ways were chosen once by hand
(record "Output pin window after the clock tree"). The next placement,
with the lane cells kept, moved the rec_clk leaves, and the same cells
then put every pin's falling edge early at the slow corner::

    out_data[7]   fall     -1.165    +0.218    -0.165     0.392    -0.087  FAIL

The tree gave out_fclk's delay cell a leaf buffer of its own, which
reached the cell 0.1 ns after the output registers' leaves, and the
window drifted with that leaf.

The clock tree stage now sets the window on the built tree, with the
slow corner loaded alone. out_fclk's delay cell is tried on its own leaf
and on each leaf that clocks an output register, and for each leaf with
sg13g2_dlygate4sd1_1, sd2_1 and sd3_1. For each of these each pin's pad
driver takes the kind (sg13g2_buf_1, _2, _4 or _8) that leaves that pin
the most margin. The margin of a pin is the least of its setup slack,
its hold slack and its distance from both edges of the window, where
the shared rec_clk buffers earn no credit. The best choice is kept, and
a leaf buffer left without a load is removed. On commit c08ce2f the
delay cell joined the leaf of out_data[8] to [11] as sd1_1, with 11 pad
drivers of kind buf_2 and 6 of kind buf_4, and the stage read a least
margin of 0.038 ns.

The table gives the least figure over the 17 pins from the pin margin
check on the routed chip, window margin, setup slack and hold slack.
Before is the flow of commit a9d9fc9, after is this flow on commit
c08ce2f.

======================  ==========  ==========  ==========  ==========
Figure (ns)             Before,     After,      Before,     After,
                        slow        slow        fast        fast
======================  ==========  ==========  ==========  ==========
window margin           0.009       0.085       0.343       0.387
setup slack             0.095       0.044       0.420       0.423
hold slack              0.138       0.162       0.363       0.387
======================  ==========  ==========  ==========  ==========

The least of the three at the slow corner rose from 0.009 to 0.044 ns.
The pad drivers move the data by 0.04 ns a step and the delay cells the
clock by 0.09 ns, so the window cannot be centred more finely. A pin's
fall at the output pad comes about 0.25 ns ahead of its rise, and the
setup side carries 0.3 ns of uncertainty, which leaves about 0.05 ns to
share at best. Routing moved the data about 0.01 ns later than the
stage had estimated. The window was not set at the typical corner,
where sign-off gave +0.306 ns of output setup slack.
