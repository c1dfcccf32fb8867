.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``41be2ec``, run 31.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.158        2.0    0.467       6.0    pass
0     ``write_gray``  fast    0.061        2.0    0.192       6.0    pass
0     ``read_gray``   slow    0.319        2.0    0.510       6.0    pass
0     ``read_gray``   fast    0.134        2.0    0.204       6.0    pass
1     ``write_gray``  slow    0.140        2.0    0.448       6.0    pass
1     ``write_gray``  fast    0.059        2.0    0.185       6.0    pass
1     ``read_gray``   slow    0.291        2.0    0.471       6.0    pass
1     ``read_gray``   fast    0.128        2.0    0.192       6.0    pass
2     ``write_gray``  slow    0.134        2.0    0.428       6.0    pass
2     ``write_gray``  fast    0.057        2.0    0.179       6.0    pass
2     ``read_gray``   slow    0.328        2.0    0.537       6.0    pass
2     ``read_gray``   fast    0.132        2.0    0.213       6.0    pass
3     ``write_gray``  slow    0.163        2.0    0.465       6.0    pass
3     ``write_gray``  fast    0.066        2.0    0.191       6.0    pass
3     ``read_gray``   slow    0.337        2.0    0.477       6.0    pass
3     ``read_gray``   fast    0.144        2.0    0.195       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.675             +2.421            0 or more  pass
0     fast    +2.584             +2.722            0 or more  pass
1     slow    +2.527             +2.452            0 or more  pass
1     fast    +2.538             +2.721            0 or more  pass
2     slow    +2.527             +2.463            0 or more  pass
2     fast    +2.538             +2.725            0 or more  pass
3     slow    +2.649             +2.484            0 or more  pass
3     fast    +2.575             +2.743            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.337 / 0.144 ns, delay 0.537 / 0.213 ns, capture setup +2.527 / +2.538 ns, hold +2.421 / +2.721 ns (slow / fast).
