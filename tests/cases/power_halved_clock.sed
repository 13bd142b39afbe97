# Macro clock rate that the timer never sees
$a\
set "::so::activity(u_snap_0.u_macro.clk0)" {7.99995e+07 0.499994}
