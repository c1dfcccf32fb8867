.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``a08cbe9``, run 35.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.151        2.0    0.434       6.0    pass
0     ``write_gray``  fast    0.063        2.0    0.180       6.0    pass
0     ``read_gray``   slow    0.277        2.0    0.508       6.0    pass
0     ``read_gray``   fast    0.117        2.0    0.206       6.0    pass
1     ``write_gray``  slow    0.177        2.0    0.463       6.0    pass
1     ``write_gray``  fast    0.071        2.0    0.191       6.0    pass
1     ``read_gray``   slow    0.307        2.0    0.450       6.0    pass
1     ``read_gray``   fast    0.132        2.0    0.186       6.0    pass
2     ``write_gray``  slow    0.168        2.0    0.456       6.0    pass
2     ``write_gray``  fast    0.069        2.0    0.188       6.0    pass
2     ``read_gray``   slow    0.369        2.0    0.483       6.0    pass
2     ``read_gray``   fast    0.156        2.0    0.195       6.0    pass
3     ``write_gray``  slow    0.157        2.0    0.445       6.0    pass
3     ``write_gray``  fast    0.064        2.0    0.185       6.0    pass
3     ``read_gray``   slow    0.315        2.0    0.446       6.0    pass
3     ``read_gray``   fast    0.139        2.0    0.184       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.642             +2.322            0 or more  pass
0     fast    +2.599             +2.657            0 or more  pass
1     slow    +2.591             +2.374            0 or more  pass
1     fast    +2.564             +2.691            0 or more  pass
2     slow    +2.546             +2.426            0 or more  pass
2     fast    +2.545             +2.711            0 or more  pass
3     slow    +2.654             +2.455            0 or more  pass
3     fast    +2.584             +2.728            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.369 / 0.156 ns, delay 0.508 / 0.206 ns, capture setup +2.546 / +2.545 ns, hold +2.322 / +2.657 ns (slow / fast).
