corner,start,end,slack_ps
SS,u_fec.l_err_val[3]$_DFF_P_/QN,u_fec.u_crc.c_residue[9]$_DFF_P_/D,5.1
SS,u_fec.l_err_pos[13]$_DFF_P_/QN,u_fec.u_crc.c_residue[4]$_DFF_P_/D,5.2
SS,u_seq_check.park_index[0]$_SDFF_PN0_/QN,u_seq_check.fails[7]$_SDFFE_PN0P_/D,5.2
SS,u_fec.l_err_val[5]$_DFF_P_/QN,u_fec.u_crc.c_residue[0]$_DFF_P_/D,5.3
SS,u_fec.l_err_val[10]$_DFF_P_/QN,u_fec.u_crc.c_residue[2]$_DFF_P_/D,5.3
SS,u_eb_b.rd_index[0]$_SDFFE_PN0P_/QN,u_flit_assembly.flit_b[504]$_DFFE_PP_/D,5.4
SS,u_eb_b.rd_index[0]$_SDFFE_PN0P_/QN,u_flit_assembly.flit_b[369]$_DFFE_PP_/D,5.6
SS,u_msg_out.m1_valid$_SDFF_PN0_/QN,u_msg_out.pl_msg_data[243]$_DFF_P_/D,5.9
SS,u_fec.l_err_val[3]$_DFF_P_/QN,u_fec.u_crc.c_residue[16]$_DFF_P_/D,6.2
SS,u_fec.l_err_val[3]$_DFF_P_/QN,u_fec.u_crc.c_residue[7]$_DFF_P_/D,6.3
FF,u_window.hold_slots[459]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[203],6.5
FF,u_capture_b.lane[8].data_q[8]$_DFF_P_/QN,u_eb_b.entry[8].data[136]$_DFF_P_/D,6.5
FF,u_seq_check.req[1]$_SDFFE_PP0P_/QN,u_window.hold_slots[43]$_DFF_P_/SI,6.6
FF,u_fec.s_flit[330]$_DFF_P_/QN,u_fec.s_flit[149]$_DFF_P_/SI,6.8
FF,u_capture_b.lane[8].data_q[4]$_DFF_P_/QN,u_eb_b.entry[5].data[132]$_DFF_P_/D,6.8
FF,u_capture_a.lane[8].data_q[15]$_DFF_P_/QN,u_eb_a.entry[9].data[143]$_DFF_P_/D,6.8
FF,u_capture_b.lane[2].data_q[8]$_DFF_P_/QN,u_eb_b.entry[2].data[40]$_DFF_P_/D,6.9
FF,u_capture_a.lane[0].data_q[1]$_DFF_P_/QN,u_eb_a.entry[7].data[1]$_DFF_P_/D,6.9
FF,u_fec.l_flit[391]$_DFF_P_/QN,u_msg_out.bypass_slots[66]$_DFF_P_/SI,6.9
FF,u_window.hold_slots[447]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[191],7.0
FF,u_window.hold_slots[459]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[203],6.5
FF,u_capture_b.lane[8].data_q[8]$_DFF_P_/QN,u_eb_b.entry[8].data[136]$_DFF_P_/D,6.5
FF,u_seq_check.req[1]$_SDFFE_PP0P_/QN,u_window.hold_slots[43]$_DFF_P_/SI,6.6
FF,u_fec.s_flit[330]$_DFF_P_/QN,u_fec.s_flit[149]$_DFF_P_/SI,6.8
FF,u_capture_b.lane[8].data_q[4]$_DFF_P_/QN,u_eb_b.entry[5].data[132]$_DFF_P_/D,6.8
FF,u_capture_a.lane[8].data_q[15]$_DFF_P_/QN,u_eb_a.entry[9].data[143]$_DFF_P_/D,6.8
FF,u_capture_b.lane[2].data_q[8]$_DFF_P_/QN,u_eb_b.entry[2].data[40]$_DFF_P_/D,6.9
FF,u_capture_a.lane[0].data_q[1]$_DFF_P_/QN,u_eb_a.entry[7].data[1]$_DFF_P_/D,6.9
FF,u_fec.l_flit[391]$_DFF_P_/QN,u_msg_out.bypass_slots[66]$_DFF_P_/SI,6.9
FF,u_window.hold_slots[447]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[191],7.0
