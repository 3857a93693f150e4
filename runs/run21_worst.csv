corner,start,end,slack_ps
SS,u_fec.l_err_val[0]$_DFF_P_/QN,u_fec.u_crc.c_residue[31]$_DFF_P_/D,5.1
SS,u_eb_b.rd_index[0]$_SDFFE_PN0P_/QN,u_flit_assembly.flit_b[298]$_DFFE_PP_/D,5.1
SS,u_fec.l_err_val[5]$_DFF_P_/QN,u_fec.u_crc.c_residue[7]$_DFF_P_/D,5.2
SS,u_flit_assembly.asm_port$_SDFF_PN0_/QN,u_fec.u_crc.s_crc[21]$_DFF_P_/D,5.2
SS,u_eb_b.rd_index[0]$_SDFFE_PN0P_/QN,u_flit_assembly.flit_b[314]$_DFFE_PP_/D,5.3
SS,u_fec.l_err_pos[63]$_DFF_P_/QN,u_fec.u_crc.c_residue[25]$_DFF_P_/D,5.4
SS,u_eb_b.rd_index[0]$_SDFFE_PN0P_/QN,u_flit_assembly.flit_b[266]$_DFFE_PP_/D,5.6
SS,u_fec.l_err_pos[36]$_DFF_P_/QN,u_fec.u_crc.c_residue[12]$_DFF_P_/D,5.9
SS,u_fec.l_err_val[17]$_DFF_P_/QN,u_fec.u_crc.c_residue[29]$_DFF_P_/D,6.0
SS,u_fec.l_err_pos[51]$_DFF_P_/QN,u_fec.u_crc.c_residue[9]$_DFF_P_/D,6.0
FF,u_capture_b.lane[7].data_q[1]$_DFF_P_/QN,u_eb_b.entry[9].data[113]$_DFF_P_/D,6.5
FF,u_capture_b.lane[1].data_q[5]$_DFF_P_/QN,u_eb_b.entry[4].data[21]$_DFF_P_/D,6.6
FF,u_capture_b.lane[1].data_q[13]$_DFF_P_/QN,u_eb_b.entry[0].data[29]$_DFF_P_/D,6.6
FF,u_capture_b.lane[4].data_q[8]$_DFF_P_/QN,u_eb_b.entry[1].data[72]$_DFF_P_/D,6.7
FF,u_capture_b.lane[8].data_q[7]$_DFF_P_/QN,u_eb_b.entry[0].data[135]$_DFF_P_/D,6.8
FF,u_capture_b.lane[2].data_q[5]$_DFF_P_/QN,u_eb_b.entry[0].data[37]$_DFF_P_/D,6.8
FF,u_capture_b.lane[8].data_q[8]$_DFF_P_/QN,u_eb_b.entry[3].data[136]$_DFF_P_/D,6.9
FF,u_capture_b.lane[9].data_q[0]$_DFF_P_/QN,u_eb_b.entry[3].data[144]$_DFF_P_/D,6.9
FF,u_capture_a.lane[9].data_q[2]$_DFF_P_/QN,u_eb_a.entry[8].data[146]$_DFF_P_/D,6.9
FF,u_capture_a.lane[8].data_q[8]$_DFF_P_/QN,u_eb_a.entry[8].data[136]$_DFF_P_/D,6.9
FF,u_capture_b.lane[7].data_q[1]$_DFF_P_/QN,u_eb_b.entry[9].data[113]$_DFF_P_/D,6.5
FF,u_capture_b.lane[1].data_q[5]$_DFF_P_/QN,u_eb_b.entry[4].data[21]$_DFF_P_/D,6.6
FF,u_capture_b.lane[1].data_q[13]$_DFF_P_/QN,u_eb_b.entry[0].data[29]$_DFF_P_/D,6.6
FF,u_capture_b.lane[4].data_q[8]$_DFF_P_/QN,u_eb_b.entry[1].data[72]$_DFF_P_/D,6.7
FF,u_capture_b.lane[8].data_q[7]$_DFF_P_/QN,u_eb_b.entry[0].data[135]$_DFF_P_/D,6.8
FF,u_capture_b.lane[2].data_q[5]$_DFF_P_/QN,u_eb_b.entry[0].data[37]$_DFF_P_/D,6.8
FF,u_capture_b.lane[8].data_q[8]$_DFF_P_/QN,u_eb_b.entry[3].data[136]$_DFF_P_/D,6.9
FF,u_capture_b.lane[9].data_q[0]$_DFF_P_/QN,u_eb_b.entry[3].data[144]$_DFF_P_/D,6.9
FF,u_capture_a.lane[9].data_q[2]$_DFF_P_/QN,u_eb_a.entry[8].data[146]$_DFF_P_/D,6.9
FF,u_capture_a.lane[8].data_q[8]$_DFF_P_/QN,u_eb_a.entry[8].data[136]$_DFF_P_/D,6.9
