# Bad input of make scan-hop-timing-fault: scan_en held at its port, as the
# shift mode once held it. The case reaches the SE pin of every clock gate,
# where the timer then passes no clock edge.
set_case_analysis 1 [get_ports scan_en]
