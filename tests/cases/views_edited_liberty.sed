# A tile Liberty edited after it was copied into the views
0,/capacitance : [0-9.]*;/s/capacitance : [0-9.]*;/capacitance : 9.9999;/
