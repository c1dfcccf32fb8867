.. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit.

These figures come from the routed layout of commit ``98670b3``, run 36, in the functional mode.

=============  ======  =====  =============  ===========  =========  =====  ===============  ======
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)  Limit  Insertion limit  Result
=============  ======  =====  =============  ===========  =========  =====  ===============  ======
``core_clk``   slow    7698   2.075          2.642        0.348      0.6    2.7              pass
``core_clk``   fast    7698   0.941          1.207        0.168      0.6    2.7              pass
``lane0_clk``  slow    312    0.750          0.889        0.060      0.5    2.7              pass
``lane0_clk``  fast    312    0.314          0.378        0.031      0.5    2.7              pass
``lane1_clk``  slow    312    0.715          0.874        0.084      0.5    2.7              pass
``lane1_clk``  fast    312    0.321          0.377        0.022      0.5    2.7              pass
``lane2_clk``  slow    312    0.709          0.878        0.094      0.5    2.7              pass
``lane2_clk``  fast    312    0.302          0.376        0.043      0.5    2.7              pass
``lane3_clk``  slow    312    0.716          0.890        0.099      0.5    2.7              pass
``lane3_clk``  fast    312    0.307          0.381        0.042      0.5    2.7              pass
=============  ======  =====  =============  ===========  =========  =====  ===============  ======

The 353 ``core_clk`` registers on the north and east ports see a mean clock arrival of 2.433 ns at the slow corner and 1.100 ns at the fast corner.
The scan shift mode differs in these rows:

=============  ======  =====  =============  ===========  =========
Clock          Corner  Sinks  Earliest (ns)  Latest (ns)  Skew (ns)
=============  ======  =====  =============  ===========  =========
``lane2_clk``  fast    312    0.302          0.376        0.042
=============  ======  =====  =============  ===========  =========
