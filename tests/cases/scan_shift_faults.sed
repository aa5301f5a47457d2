# Scan shift faults

# Turn the scan output buffer of chain 1 into an inverter
s/^\( *\)BUFx[0-9a-z]*_ASAP7_75t_[RL] scan_out_buffer_1 /\1INVx2_ASAP7_75t_R scan_out_buffer_1 /
