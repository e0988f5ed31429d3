# SCAN SHIFT CASE
# scan_en is held high on the pins that it selects, not on its port. The timer
# passes no clock edge through a clock gate whose SE is held at 1, so a case on
# the port would leave every register behind a gate untimed.

# scan flops take SI
set scan_select_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set_case_analysis 1 $scan_select_pins

# SRAMs idle
# The SRAM wrapper holds ce_in and we_in low while scan_en is high.
set sram_enable_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256"] -filter "name == ce_in || name == we_in"]
set_case_analysis 0 $sram_enable_pins
