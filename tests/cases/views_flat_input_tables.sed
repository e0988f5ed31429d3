# Bad input for the view check: setup and hold tables that keep their 5 ps
# value at every input transition, as a model taken at an ideal edge would.
/_constraint(input_transition) {/,/}/ {
  /values("/ {
    s/values("\([^,"]*\)\(.*\)");$/values("\1\2");#\1/
    :next
    s/, [-0-9.][-0-9.]*\(.*#\(.*\)\)$/,@\2\1/
    t next
    s/,@/, /g
    s/#.*$//
  }
}
