.. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit.

These figures come from the routed layout of commit ``98670b3``, run 36.

====  ==============  ======  ===========  =====  ==========  =====  ======
Lane  Pointer         Corner  Spread (ns)  Limit  Delay (ns)  Limit  Result
====  ==============  ======  ===========  =====  ==========  =====  ======
0     ``write_gray``  slow    0.161        2.0    0.456       6.0    pass
0     ``write_gray``  fast    0.067        2.0    0.188       6.0    pass
0     ``read_gray``   slow    0.342        2.0    0.475       6.0    pass
0     ``read_gray``   fast    0.148        2.0    0.194       6.0    pass
1     ``write_gray``  slow    0.206        2.0    0.464       6.0    pass
1     ``write_gray``  fast    0.087        2.0    0.191       6.0    pass
1     ``read_gray``   slow    0.290        2.0    0.465       6.0    pass
1     ``read_gray``   fast    0.129        2.0    0.190       6.0    pass
2     ``write_gray``  slow    0.225        2.0    0.500       6.0    pass
2     ``write_gray``  fast    0.082        2.0    0.197       6.0    pass
2     ``read_gray``   slow    0.331        2.0    0.486       6.0    pass
2     ``read_gray``   fast    0.142        2.0    0.197       6.0    pass
3     ``write_gray``  slow    0.169        2.0    0.436       6.0    pass
3     ``write_gray``  fast    0.072        2.0    0.182       6.0    pass
3     ``read_gray``   slow    0.329        2.0    0.486       6.0    pass
3     ``read_gray``   fast    0.141        2.0    0.197       6.0    pass
====  ==============  ======  ===========  =====  ==========  =====  ======

====  ======  =================  ================  =========  ======
Lane  Corner  Setup margin (ns)  Hold margin (ns)  Limit      Result
====  ======  =================  ================  =========  ======
0     slow    +2.667             +2.428            0 or more  pass
0     fast    +2.582             +2.723            0 or more  pass
1     slow    +2.465             +2.481            0 or more  pass
1     fast    +2.515             +2.730            0 or more  pass
2     slow    +2.573             +2.492            0 or more  pass
2     fast    +2.552             +2.752            0 or more  pass
3     slow    +2.579             +2.482            0 or more  pass
3     fast    +2.555             +2.746            0 or more  pass
====  ======  =================  ================  =========  ======

Worst figures: spread 0.342 / 0.148 ns, delay 0.500 / 0.197 ns, capture setup +2.465 / +2.515 ns, hold +2.428 / +2.723 ns (slow / fast).
