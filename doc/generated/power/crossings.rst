.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``e2ccdc2``, run 38.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.197        2.0    0.457       6.0    pass
0     ``write_gray``  fast    0.082        2.0    0.189       6.0    pass
0     ``read_gray``   slow    0.364        2.0    0.489       6.0    pass
0     ``read_gray``   fast    0.154        2.0    0.197       6.0    pass
1     ``write_gray``  slow    0.260        2.0    0.489       6.0    pass
1     ``write_gray``  fast    0.104        2.0    0.199       6.0    pass
1     ``read_gray``   slow    0.329        2.0    0.493       6.0    pass
1     ``read_gray``   fast    0.149        2.0    0.198       6.0    pass
2     ``write_gray``  slow    0.177        2.0    0.451       6.0    pass
2     ``write_gray``  fast    0.072        2.0    0.186       6.0    pass
2     ``read_gray``   slow    0.379        2.0    0.494       6.0    pass
2     ``read_gray``   fast    0.159        2.0    0.200       6.0    pass
3     ``write_gray``  slow    0.169        2.0    0.459       6.0    pass
3     ``write_gray``  fast    0.073        2.0    0.191       6.0    pass
3     ``read_gray``   slow    0.350        2.0    0.467       6.0    pass
3     ``read_gray``   fast    0.151        2.0    0.190       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.596             +2.403            0 or more  pass
0     fast    +2.552             +2.715            0 or more  pass
1     slow    +2.790             +2.159            0 or more  pass
1     fast    +2.648             +2.601            0 or more  pass
2     slow    +2.670             +2.471            0 or more  pass
2     fast    +2.586             +2.739            0 or more  pass
3     slow    +2.652             +2.456            0 or more  pass
3     fast    +2.575             +2.732            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.379 / 0.159 ns, delay 0.494 / 0.200 ns, capture setup +2.596 / +2.552 ns, hold +2.159 / +2.601 ns (slow / fast).
