# SCAN SHIFT CASE
# The shift mode's case for plain OpenSTA, which passes no clock edge through
# a clock gate whose SE is held at 1. scan_en is held high on the pins that it
# selects and stays free at the gates, so every register behind a gate keeps
# its clock. The hand-off shift constraints take this in place of the case on
# the port.

# scan flops take SI
set scan_select_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set_case_analysis 1 $scan_select_pins

# SRAMs idle
# The SRAM wrapper holds ce_in and we_in low while scan_en is high.
set sram_enable_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256"] -filter "name == ce_in || name == we_in"]
set_case_analysis 0 $sram_enable_pins
