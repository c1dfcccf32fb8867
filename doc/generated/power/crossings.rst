.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``a08cbe9``, run 35.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.173        2.0    0.455       6.0    pass
0     ``write_gray``  fast    0.074        2.0    0.188       6.0    pass
0     ``read_gray``   slow    0.330        2.0    0.459       6.0    pass
0     ``read_gray``   fast    0.145        2.0    0.188       6.0    pass
1     ``write_gray``  slow    0.212        2.0    0.451       6.0    pass
1     ``write_gray``  fast    0.091        2.0    0.186       6.0    pass
1     ``read_gray``   slow    0.338        2.0    0.491       6.0    pass
1     ``read_gray``   fast    0.145        2.0    0.199       6.0    pass
2     ``write_gray``  slow    0.169        2.0    0.445       6.0    pass
2     ``write_gray``  fast    0.070        2.0    0.184       6.0    pass
2     ``read_gray``   slow    0.345        2.0    0.487       6.0    pass
2     ``read_gray``   fast    0.143        2.0    0.197       6.0    pass
3     ``write_gray``  slow    0.316        2.0    0.595       6.0    pass
3     ``write_gray``  fast    0.115        2.0    0.231       6.0    pass
3     ``read_gray``   slow    0.319        2.0    0.484       6.0    pass
3     ``read_gray``   fast    0.140        2.0    0.197       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.581             +2.428            0 or more  pass
0     fast    +2.550             +2.720            0 or more  pass
1     slow    +2.791             +2.063            0 or more  pass
1     fast    +2.649             +2.553            0 or more  pass
2     slow    +2.543             +2.436            0 or more  pass
2     fast    +2.540             +2.721            0 or more  pass
3     slow    +2.641             +2.471            0 or more  pass
3     fast    +2.577             +2.737            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.345 / 0.145 ns, delay 0.595 / 0.231 ns, capture setup +2.543 / +2.540 ns, hold +2.063 / +2.553 ns (slow / fast).
