# Per-engine MBIST fail flags on spare cells

source $::env(FLOW_DIR)/eco.tcl
eco_read_base

# Nets of the base
# Registers keep their names from synthesis, and the decode nets are named as the frozen base's
# synthesis wrote them: status_upper is ~(reg_addr[15:4] == 0) and status_lower is
# ~(reg_addr[4:0] == 1), both read by STATUS bit 1; shift_status is SHIFT_DR with
# instruction[2:0] == 3'b001 and the TAP out of reset; ir_high is instruction[3]; and
# capture_status_n is ~(CAPTURE_DR under MBIST_STATUS, out of reset). Bit 5 of MBIST_STATUS
# is the AND-OR cell in front of dr_shift[5], whose first product takes tdi on pin A2.
set job_fail_n       [eco_pin_net {u_job_mbist.fail$_SDFF_PP0_} QN]
set directory_fail_n [eco_pin_net {u_directory_mbist.fail$_SDFF_PP0_} QN]
set core_reset       [eco_pin_net [eco_driver [eco_pin_net {u_mbist_control.fail_flags[1]$_SDFF_PP0_} D]] B]
set tap_reset        [eco_pin_net [eco_driver [eco_pin_net {u_tap.u_status_sync.stage[11]$_SDFF_PP0_} D]] B]
set status_upper     [eco_net _20724_]
set status_lower     [eco_net _31980_]
set shift_status     [eco_net _36491_]
set ir_high          [eco_net _36485_]
set capture_status_n [eco_net _36487_]
set dr5_gate         [eco_driver [eco_pin_net {u_tap.dr_shift[5]$_SDFFE_PP0P_} D]]
set tdi              [eco_pin_net $dr5_gate A2]
set dr6_n            [eco_pin_net {u_tap.dr_shift[6]$_SDFFE_PP0P_} QN]
set dr7_n            [eco_pin_net {u_tap.dr_shift[7]$_SDFFE_PP0P_} QN]
set job_ack_n        [eco_pin_net {u_table_access.job_ack$_SDFF_PP0_} QN]
set reg_write_n      [eco_pin_net {u_station.reg_write$_SDFFE_PP0P_} QN]
set reg_req_n        [eco_pin_net {u_station.reg_req$_SDFF_PP0_} QN]

# Carry the engines' fail bits to the MBIST control
# Each engine's fail flop sits in the lookup, some 130 um from the MBIST control, and the scan
# flop's QN drove that wire with 534 ps of slew at SS. A spare buffer beside each flop drives
# the long net instead.
eco_gate job_fail_far buf {A $job_fail_n} {u_job_mbist.fail$_SDFF_PP0_}
eco_gate directory_fail_far buf {A $directory_fail_n} {u_directory_mbist.fail$_SDFF_PP0_}

# Register the engines' fail bits in the clk domain
# Each flop resets as its neighbours in fail_flags do, by a NOR of the inverted reset, and sits
# beside them.
eco_gate job_flag_d nor {A job_fail_far B $core_reset} {u_mbist_control.fail_flags[0]$_SDFF_PP0_}
eco_flop job_flag clk job_flag_d
eco_gate directory_flag_d nor {A directory_fail_far B $core_reset} {u_mbist_control.fail_flags[0]$_SDFF_PP0_}
eco_flop directory_flag clk directory_flag_d

# Synchronize both bits into tck
# Both stages sit beside the TAP's own status synchronizer.
eco_gate job_sync0_d nor {A job_flag_n B $tap_reset} {u_tap.u_status_sync.stage[5]$_SDFF_PP0_}
eco_flop job_sync0 tck job_sync0_d
eco_gate job_sync1_d nor {A job_sync0_n B $tap_reset} {u_tap.u_status_sync.stage[11]$_SDFF_PP0_}
eco_flop job_sync1 tck job_sync1_d
eco_gate directory_sync0_d nor {A directory_flag_n B $tap_reset} {u_tap.u_status_sync.stage[5]$_SDFF_PP0_}
eco_flop directory_sync0 tck directory_sync0_d
eco_gate directory_sync1_d nor {A directory_sync0_n B $tap_reset} {u_tap.u_status_sync.stage[11]$_SDFF_PP0_}
eco_flop directory_sync1 tck directory_sync1_d

# Lengthen MBIST_STATUS to eight bits
# Under MBIST_STATUS, bit 5 shifts from bit 6 in place of tdi, bit 6 from bit 7, and bit 7
# from tdi. Capture loads the synchronized flags into bits 6 and 7.
eco_gate shift_mbist_n nand {A $shift_status B $ir_high}
eco_gate shift_mbist inv {A shift_mbist_n}
eco_gate dr6 inv {A $dr6_n}
eco_rewire {u_tap.dr_shift[5]$_SDFFE_PP0P_} D A2 dr6
eco_gate capture_job nor {A job_sync1_n B $capture_status_n}
eco_gate shift_dr7 nor {A $dr7_n B shift_mbist_n}
eco_merge {u_tap.dr_shift[6]$_SDFFE_PP0P_} capture_job shift_dr7
eco_gate capture_directory nor {A directory_sync1_n B $capture_status_n}
eco_gate shift_tdi and {A $tdi B shift_mbist}
eco_merge {u_tap.dr_shift[7]$_SDFFE_PP0P_} capture_directory shift_tdi

# Read the flags as STATUS bits 3 and 4
# A read of STATUS answers at once, so the flags join reg_rdata's next state on a read without
# a job acknowledge, whose own value at STATUS is 0 in these bits.
eco_gate status_address nor {A $status_upper B $status_lower}
eco_gate status_read_idle and {A $job_ack_n B $reg_write_n}
eco_gate status_read_partial_n nand {A status_read_idle B status_address}
eco_gate status_read_n or {A $reg_req_n B status_read_partial_n}
eco_gate status_job nor {A status_read_n B job_flag_n}
eco_gate status_directory nor {A status_read_n B directory_flag_n}
eco_merge {u_registers.reg_rdata[3]$_DFFE_PP_} status_job
eco_merge {u_registers.reg_rdata[4]$_DFFE_PP_} status_directory

eco_write
