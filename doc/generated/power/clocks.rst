.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``3d9550d``, run 33, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7152   2.029          2.556        0.313      0.6    2.7              pass
``core_clk``   fast    7152   0.883          1.129        0.153      0.6    2.7              pass
``lane0_clk``  slow    312    1.258          1.459        0.068      0.5    2.7              pass
``lane0_clk``  fast    312    0.526          0.609        0.027      0.5    2.7              pass
``lane1_clk``  slow    312    0.755          0.889        0.055      0.5    2.7              pass
``lane1_clk``  fast    312    0.324          0.382        0.023      0.5    2.7              pass
``lane2_clk``  slow    312    0.741          0.879        0.060      0.5    2.7              pass
``lane2_clk``  fast    312    0.317          0.377        0.027      0.5    2.7              pass
``lane3_clk``  slow    312    0.707          0.824        0.043      0.5    2.7              pass
``lane3_clk``  fast    312    0.295          0.354        0.028      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.345 ns at the slow corner and 1.026 ns at the fast corner.
The scan shift mode differs in these rows:

=============  ======  =====  =============  ===========  =========
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)
=============  ======  =====  =============  ===========  =========
``lane1_clk``  slow    312    0.754          0.889        0.055
=============  ======  =====  =============  ===========  =========
