.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``9753d97``, run 38, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7344   1.926          2.584        0.455      0.6    2.7              pass
``core_clk``   fast    7344   0.848          1.133        0.196      0.6    2.7              pass
``lane0_clk``  slow    312    0.814          0.972        0.072      0.5    2.7              pass
``lane0_clk``  fast    312    0.343          0.408        0.029      0.5    2.7              pass
``lane1_clk``  slow    312    0.875          0.997        0.030      0.5    2.7              pass
``lane1_clk``  fast    312    0.377          0.433        0.017      0.5    2.7              pass
``lane2_clk``  slow    312    0.802          0.929        0.043      0.5    2.7              pass
``lane2_clk``  fast    312    0.335          0.397        0.027      0.5    2.7              pass
``lane3_clk``  slow    312    0.778          0.891        0.031      0.5    2.7              pass
``lane3_clk``  fast    312    0.328          0.386        0.024      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 352 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.379 ns at the slow corner and 1.035 ns at the fast corner.
The scan shift mode differs in these rows:

=============  ======  =====  =============  ===========  =========
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)
=============  ======  =====  =============  ===========  =========
``lane3_clk``  fast    312    0.328          0.387        0.024
=============  ======  =====  =============  ===========  =========
