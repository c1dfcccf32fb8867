# the line of lane 3's read pointer is lost from the bus summary
/^3 *read_gray  *[0-9.]*  *[0-9.]*  *[0-9.]*  *[0-9.]*  *\(pass\|FAIL\)$/d
