# make worst-paths (scripts/worst_ten.tcl) on run15's final netlist with the views' extraction, one corner a session; slack in ps
mode,corner,start,end,slack_ps
func,SS,u_fec.l_err_val[5]$_DFF_P_/QN,u_fec.u_crc.c_residue[12]$_DFF_P_/D,5.1
func,SS,u_fec.l_err_val[12]$_DFF_P_/QN,u_fec.u_crc.c_residue[17]$_DFF_P_/D,5.2
func,SS,u_fec.l_err_pos[43]$_DFF_P_/QN,u_fec.u_crc.c_residue[26]$_DFF_P_/D,5.5
func,SS,u_fec.l_err_val[1]$_DFF_P_/QN,u_fec.u_crc.c_residue[3]$_DFF_P_/D,5.6
func,SS,u_fec.l_err_val[6]$_DFF_P_/QN,u_fec.u_crc.c_residue[28]$_DFF_P_/D,5.8
func,SS,u_fec.l_err_val[12]$_DFF_P_/QN,u_fec.u_crc.c_residue[0]$_DFF_P_/D,5.9
func,SS,u_fec.l_err_val[6]$_DFF_P_/QN,u_fec.u_crc.c_residue[25]$_DFF_P_/D,6.0
func,SS,u_fec.l_err_pos[13]$_DFF_P_/QN,u_fec.u_crc.c_residue[7]$_DFF_P_/D,6.1
func,SS,u_fec.l_err_val[12]$_DFF_P_/QN,u_fec.u_crc.c_residue[27]$_DFF_P_/D,6.5
func,SS,u_fec.l_err_pos[42]$_DFF_P_/QN,u_fec.u_crc.c_residue[8]$_DFF_P_/D,7.3
func,FF,u_capture_a.lane[1].data_q[11]$_DFF_P_/QN,u_eb_a.entry[8].data[27]$_DFF_P_/D,5.6
func,FF,u_capture_b.lane[9].data_q[3]$_DFF_P_/QN,u_eb_b.entry[7].data[147]$_DFF_P_/D,5.7
func,FF,u_capture_a.lane[8].data_q[5]$_DFF_P_/QN,u_eb_a.entry[5].data[133]$_DFF_P_/D,5.7
func,FF,u_capture_a.lane[2].data_q[2]$_DFF_P_/QN,u_eb_a.entry[8].data[34]$_DFF_P_/D,5.8
func,FF,u_capture_b.lane[0].data_q[1]$_DFF_P_/QN,u_eb_b.entry[3].data[1]$_DFF_P_/D,5.9
func,FF,u_seq_check.tl_replay_seq[11]$_SDFFE_PN0P_/QN,u_msg_out.pl_msg_data[245]$_DFF_P_/SI,6.0
func,FF,u_capture_b.lane[9].data_q[10]$_DFF_P_/QN,u_eb_b.entry[7].data[154]$_DFF_P_/D,6.2
func,FF,scan_in[12],u_flit_assembly.flit_a[467]$_DFFE_PP_/SI,6.2
func,FF,u_capture_a.lane[2].data_q[0]$_DFF_P_/QN,u_eb_a.entry[8].data[32]$_DFF_P_/D,6.3
func,FF,u_capture_a.lane[2].data_q[4]$_DFF_P_/QN,u_eb_a.entry[8].data[36]$_DFF_P_/D,6.3
shift,FF,u_capture_a.lane[1].data_q[11]$_DFF_P_/QN,u_eb_a.entry[8].data[27]$_DFF_P_/D,5.6
shift,FF,u_capture_b.lane[9].data_q[3]$_DFF_P_/QN,u_eb_b.entry[7].data[147]$_DFF_P_/D,5.7
shift,FF,u_capture_a.lane[8].data_q[5]$_DFF_P_/QN,u_eb_a.entry[5].data[133]$_DFF_P_/D,5.7
shift,FF,u_capture_a.lane[2].data_q[2]$_DFF_P_/QN,u_eb_a.entry[8].data[34]$_DFF_P_/D,5.8
shift,FF,u_capture_b.lane[0].data_q[1]$_DFF_P_/QN,u_eb_b.entry[3].data[1]$_DFF_P_/D,5.9
shift,FF,u_seq_check.tl_replay_seq[11]$_SDFFE_PN0P_/QN,u_msg_out.pl_msg_data[245]$_DFF_P_/SI,6.0
shift,FF,u_capture_b.lane[9].data_q[10]$_DFF_P_/QN,u_eb_b.entry[7].data[154]$_DFF_P_/D,6.2
shift,FF,scan_in[12],u_flit_assembly.flit_a[467]$_DFFE_PP_/SI,6.2
shift,FF,u_capture_a.lane[2].data_q[0]$_DFF_P_/QN,u_eb_a.entry[8].data[32]$_DFF_P_/D,6.3
shift,FF,u_capture_a.lane[2].data_q[4]$_DFF_P_/QN,u_eb_a.entry[8].data[36]$_DFF_P_/D,6.3
