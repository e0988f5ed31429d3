# Bad input of make corner-timing-fault: every cell and wire five times slower
# on late paths and twenty times faster on early ones, so that both setup and
# hold fail at any corner.
set_timing_derate -late 5.0
set_timing_derate -early 0.05
