# Bad input for the pin capacitance check: ring_in_data[18] with the 25.3 fF
# of a long port wire, as the first hand-off views had at ring_in_data[13].
/pin("ring_in_data\[18\]") {/,/capacitance :/s/capacitance : [0-9.]*;/capacitance : 25.3000;/
