# lane 1's write pointer reaches its synchronizer after 6.5 ns, while the
# report's own column still says pass
s/^\(1 *write_gray *\)[0-9.]*\(  *6\.0  *[0-9.]*  *2\.0  *pass\)$/\16.500\2/
