.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``8d51bae``, run 06.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.160        2.0    0.437       6.0    pass
0     ``write_gray``  fast    0.059        2.0    0.181       6.0    pass
0     ``read_gray``   slow    0.263        2.0    0.476       6.0    pass
0     ``read_gray``   fast    0.109        2.0    0.192       6.0    pass
1     ``write_gray``  slow    0.173        2.0    0.437       6.0    pass
1     ``write_gray``  fast    0.071        2.0    0.181       6.0    pass
1     ``read_gray``   slow    0.282        2.0    0.476       6.0    pass
1     ``read_gray``   fast    0.115        2.0    0.193       6.0    pass
2     ``write_gray``  slow    0.138        2.0    0.425       6.0    pass
2     ``write_gray``  fast    0.055        2.0    0.177       6.0    pass
2     ``read_gray``   slow    0.300        2.0    0.508       6.0    pass
2     ``read_gray``   fast    0.120        2.0    0.202       6.0    pass
3     ``write_gray``  slow    0.151        2.0    0.448       6.0    pass
3     ``write_gray``  fast    0.060        2.0    0.185       6.0    pass
3     ``read_gray``   slow    0.281        2.0    0.471       6.0    pass
3     ``read_gray``   fast    0.115        2.0    0.191       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.506             +2.430            0 or more  pass
0     fast    +2.514             +2.734            0 or more  pass
1     slow    +2.465             +2.506            0 or more  pass
1     fast    +2.505             +2.756            0 or more  pass
2     slow    +2.602             +2.505            0 or more  pass
2     fast    +2.553             +2.764            0 or more  pass
3     slow    +2.569             +2.517            0 or more  pass
3     fast    +2.540             +2.768            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.300 / 0.120 ns, delay 0.508 / 0.202 ns, capture setup +2.465 / +2.505 ns, hold +2.430 / +2.734 ns (slow / fast).
