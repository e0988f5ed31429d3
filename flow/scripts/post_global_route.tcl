set ::hold_buffer_report 5_1_grt_sram_hold_buffers.txt
source [file join [file dirname [info script]] sram_hold_buffers.tcl]
