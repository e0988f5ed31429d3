# Bad input for the view check: an early model whose hold values for a rising
# input are zero, and whose clock-to-output at the smallest load lies far above
# the late model's on every arc.
/timing_type : hold_rising;/,/}/{/values("/s/-\{0,1\}[0-9][0-9.]*/0.00000/g}
/timing_type : rising_edge;/,/values(/s/values("[0-9.]*,/values("9999.00000,/
