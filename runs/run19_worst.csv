corner,start,end,slack_ps
SS,u_fec.l_err_val[4]$_DFF_P_/QN,u_fec.u_crc.c_residue[12]$_DFF_P_/D,5.9
SS,u_flit_assembly.asm_port$_SDFF_PN0_/QN,u_fec.s_syndrome1[18]$_DFF_P_/D,6.0
SS,u_fec.l_err_val[3]$_DFF_P_/QN,u_fec.u_crc.c_residue[18]$_DFF_P_/D,6.2
SS,u_flit_assembly.asm_port$_SDFF_PN0_/QN,u_fec.u_crc.s_crc[15]$_DFF_P_/D,6.6
SS,tl_crd_ready,u_credit.offered[0]$_SDFFE_PN0P_/D,6.7
SS,u_fec.l_err_val[23]$_DFF_P_/QN,u_fec.u_crc.c_residue[11]$_DFF_P_/D,6.8
SS,tl_crd_ready,u_credit.offered[14]$_SDFFE_PN0P_/D,7.7
SS,u_fec.l_err_val[14]$_DFF_P_/QN,u_fec.u_crc.c_residue[6]$_DFF_P_/D,7.9
SS,u_fec.c_port$_SDFF_PN0_/QN,u_seq_check.tl_rmt_crd_vn[1]$_SDFFE_PN0P_/D,8.8
SS,u_flit_assembly.asm_port$_SDFF_PN0_/QN,u_fec.u_crc.s_crc[22]$_DFF_P_/D,8.9
FF,u_window.hold_slots[496]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[240],6.7
FF,u_window.hold_slots[469]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[213],6.7
FF,u_capture_a.lane[1].data_q[11]$_DFF_P_/QN,u_eb_a.entry[5].data[27]$_DFF_P_/D,6.7
FF,u_capture_a.lane[3].data_q[10]$_DFF_P_/QN,u_eb_a.entry[3].data[58]$_DFF_P_/D,6.7
FF,u_window.hold_slots[478]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[222],6.8
FF,u_window.hold_slots[457]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[201],6.8
FF,u_window.hold_slots[252]$_DFF_P_/QN,u_window.u_pay2.u_ram/wd_in[252],6.8
FF,u_capture_a.lane[9].data_q[4]$_DFF_P_/QN,u_eb_a.entry[7].data[148]$_DFF_P_/D,6.8
FF,u_capture_a.lane[7].data_q[4]$_DFF_P_/QN,u_eb_a.entry[0].data[116]$_DFF_P_/D,6.8
FF,u_capture_a.lane[1].data_q[0]$_DFF_P_/QN,u_eb_a.entry[6].data[16]$_DFF_P_/D,6.8
FF,u_window.hold_slots[496]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[240],6.7
FF,u_window.hold_slots[469]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[213],6.7
FF,u_capture_a.lane[1].data_q[11]$_DFF_P_/QN,u_eb_a.entry[5].data[27]$_DFF_P_/D,6.7
FF,u_capture_a.lane[3].data_q[10]$_DFF_P_/QN,u_eb_a.entry[3].data[58]$_DFF_P_/D,6.7
FF,u_window.hold_slots[478]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[222],6.8
FF,u_window.hold_slots[457]$_DFF_P_/QN,u_window.u_pay3.u_ram/wd_in[201],6.8
FF,u_window.hold_slots[252]$_DFF_P_/QN,u_window.u_pay2.u_ram/wd_in[252],6.8
FF,u_capture_a.lane[9].data_q[4]$_DFF_P_/QN,u_eb_a.entry[7].data[148]$_DFF_P_/D,6.8
FF,u_capture_a.lane[7].data_q[4]$_DFF_P_/QN,u_eb_a.entry[0].data[116]$_DFF_P_/D,6.8
FF,u_capture_a.lane[1].data_q[0]$_DFF_P_/QN,u_eb_a.entry[6].data[16]$_DFF_P_/D,6.8
