.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``657953c``, run 37.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.203        2.0    0.437       6.0    pass
0     ``write_gray``  fast    0.081        2.0    0.181       6.0    pass
0     ``read_gray``   slow    0.284        2.0    0.444       6.0    pass
0     ``read_gray``   fast    0.125        2.0    0.183       6.0    pass
1     ``write_gray``  slow    0.163        2.0    0.425       6.0    pass
1     ``write_gray``  fast    0.069        2.0    0.178       6.0    pass
1     ``read_gray``   slow    0.359        2.0    0.503       6.0    pass
1     ``read_gray``   fast    0.146        2.0    0.204       6.0    pass
2     ``write_gray``  slow    0.161        2.0    0.443       6.0    pass
2     ``write_gray``  fast    0.068        2.0    0.184       6.0    pass
2     ``read_gray``   slow    0.307        2.0    0.473       6.0    pass
2     ``read_gray``   fast    0.130        2.0    0.192       6.0    pass
3     ``write_gray``  slow    0.179        2.0    0.421       6.0    pass
3     ``write_gray``  fast    0.076        2.0    0.177       6.0    pass
3     ``read_gray``   slow    0.368        2.0    0.534       6.0    pass
3     ``read_gray``   fast    0.147        2.0    0.213       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.617             +2.406            0 or more  pass
0     fast    +2.559             +2.721            0 or more  pass
1     slow    +2.569             +2.410            0 or more  pass
1     fast    +2.550             +2.711            0 or more  pass
2     slow    +2.540             +2.414            0 or more  pass
2     fast    +2.552             +2.695            0 or more  pass
3     slow    +2.589             +2.375            0 or more  pass
3     fast    +2.558             +2.700            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.368 / 0.147 ns, delay 0.534 / 0.213 ns, capture setup +2.540 / +2.550 ns, hold +2.375 / +2.695 ns (slow / fast).
