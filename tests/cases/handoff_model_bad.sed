# deliberate test bug: the early clock-to-output arc of s_axis_tready is about 350 ps too fast
/^    pin("s_axis_tready") {$/,/^    }$/ {
    /cell_rise\|cell_fall/,/values/ s/values("[^"]*")/values("100.0,100.0,100.0,100.0,100.0,100.0,100.0")/
}
