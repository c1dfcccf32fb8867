.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``a08cbe9``, run 35, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7656   1.950          2.547        0.391      0.6    2.7              pass
``core_clk``   fast    7656   0.877          1.139        0.170      0.6    2.7              pass
``lane0_clk``  slow    312    0.768          0.898        0.049      0.5    2.7              pass
``lane0_clk``  fast    312    0.326          0.381        0.020      0.5    2.7              pass
``lane1_clk``  slow    312    1.107          1.266        0.043      0.5    2.7              pass
``lane1_clk``  fast    312    0.478          0.549        0.022      0.5    2.7              pass
``lane2_clk``  slow    312    0.754          0.867        0.034      0.5    2.7              pass
``lane2_clk``  fast    312    0.322          0.376        0.020      0.5    2.7              pass
``lane3_clk``  slow    312    0.719          0.851        0.057      0.5    2.7              pass
``lane3_clk``  fast    312    0.305          0.368        0.032      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 353 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.343 ns at the slow corner and 1.028 ns at the fast corner.
The scan shift mode gives the same figures at both corners.
