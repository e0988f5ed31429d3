# Bad input for the view check: setup and hold tables whose index is eight
# times the transition at the pin that their values were measured at, so that
# a chip driver's edge reads the entry of a much faster one.
/_constraint(input_transition) {/,/}/ {
  /index_1("/ {
    s/index_1("[^"]*"/index_1("40.00000, 80.00000, 160.00000, 320.00000, 640.00000, 1280.00000, 2560.00000"/
  }
}
