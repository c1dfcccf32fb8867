.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``8d51bae``, run 06, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    6949   1.699          2.188        0.310      0.6    2.7              pass
``core_clk``   fast    6949   0.716          0.917        0.126      0.6    2.7              pass
``lane0_clk``  slow    312    0.742          0.916        0.096      0.5    2.7              pass
``lane0_clk``  fast    312    0.303          0.377        0.042      0.5    2.7              pass
``lane1_clk``  slow    312    0.694          0.843        0.076      0.5    2.7              pass
``lane1_clk``  fast    312    0.294          0.352        0.028      0.5    2.7              pass
``lane2_clk``  slow    312    0.690          0.830        0.067      0.5    2.7              pass
``lane2_clk``  fast    312    0.284          0.349        0.035      0.5    2.7              pass
``lane3_clk``  slow    312    0.686          0.815        0.057      0.5    2.7              pass
``lane3_clk``  fast    312    0.282          0.343        0.032      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.034 ns at the slow corner and 0.847 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
