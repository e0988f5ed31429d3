# Bad input for the view check: setup and hold tables indexed by the
# transition at the driver's input, at which they were measured, in place of
# the edge that the driver gives into the pin.
/_constraint(input_transition) {/,/}/ {
  /index_1("/ {
    s/index_1("[^,"]*/index_1("5.00000/
    s/\(index_1("[^,"]*, \)[^,"]*/\110.00000/
    s/\(index_1("[^,"]*, [^,"]*, \)[^,"]*/\120.00000/
    s/\(index_1("[^,"]*, [^,"]*, [^,"]*, \)[^,"]*/\140.00000/
    s/\(index_1("[^,"]*, [^,"]*, [^,"]*, [^,"]*, \)[^,"]*/\180.00000/
    s/\(index_1("[^,"]*, [^,"]*, [^,"]*, [^,"]*, [^,"]*, \)[^,"]*/\1160.00000/
    s/\(index_1("[^,"]*, [^,"]*, [^,"]*, [^,"]*, [^,"]*, [^,"]*, \)[^,"]*/\1320.00000/
  }
}
