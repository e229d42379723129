/timing_type : max_clock_tree_path;/,/values/s/values("\([0-9.]*\)")/values("1\1")/
/timing_type : min_clock_tree_path;/,/values/s/values("\([0-9.]*\)")/values("\1 ps")/
