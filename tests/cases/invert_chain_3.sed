# Turn chain 3's input buffer into an inverter
s/^\( *\)BUF[A-Za-z0-9]*_ASAP7_75t_\([A-Z]*\) scan_in_buffer_3 /\1INVx2_ASAP7_75t_\2 scan_in_buffer_3 /
