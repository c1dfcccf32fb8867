.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.174        2.0    0.446       6.0    pass
0     ``write_gray``  fast    0.077        2.0    0.185       6.0    pass
0     ``read_gray``   slow    0.311        2.0    0.459       6.0    pass
0     ``read_gray``   fast    0.119        2.0    0.187       6.0    pass
1     ``write_gray``  slow    0.157        2.0    0.445       6.0    pass
1     ``write_gray``  fast    0.064        2.0    0.184       6.0    pass
1     ``read_gray``   slow    0.343        2.0    0.482       6.0    pass
1     ``read_gray``   fast    0.117        2.0    0.196       6.0    pass
2     ``write_gray``  slow    0.150        2.0    0.449       6.0    pass
2     ``write_gray``  fast    0.061        2.0    0.186       6.0    pass
2     ``read_gray``   slow    0.290        2.0    0.494       6.0    pass
2     ``read_gray``   fast    0.123        2.0    0.199       6.0    pass
3     ``write_gray``  slow    0.177        2.0    0.451       6.0    pass
3     ``write_gray``  fast    0.076        2.0    0.186       6.0    pass
3     ``read_gray``   slow    0.434        2.0    0.563       6.0    pass
3     ``read_gray``   fast    0.170        2.0    0.220       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.767             +2.194            0 or more  pass
0     fast    +2.646             +2.602            0 or more  pass
1     slow    +2.655             +2.442            0 or more  pass
1     fast    +2.573             +2.720            0 or more  pass
2     slow    +2.650             +2.473            0 or more  pass
2     fast    +2.570             +2.743            0 or more  pass
3     slow    +2.841             +2.085            0 or more  pass
3     fast    +2.679             +2.552            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.434 / 0.170 ns, delay 0.563 / 0.220 ns, capture setup +2.650 / +2.570 ns, hold +2.085 / +2.552 ns (slow / fast).
