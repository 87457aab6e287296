mode,corner,scope,check,slack_ps,endpoints,failing,startpoint,endpoint
func,SS,u_stripe0,setup,20.91,20399,0,"u_stripe0/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,u_stripe1,setup,20.91,20399,0,"u_stripe1/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,u_stripe2,setup,20.91,20399,0,"u_stripe2/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,u_stripe3,setup,20.91,20399,0,"u_stripe3/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,u_stripe4,setup,20.91,20399,0,"u_stripe4/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,u_stripe5,setup,20.91,20399,0,"u_stripe5/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,u_stripe6,setup,20.91,20399,0,"u_stripe6/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,u_stripe7,setup,20.91,20399,0,"u_stripe7/u_gather_array.lanes[1].u_lane.s2_weight[1]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[1].u_lane.s3_blue[14]$_DFF_P_/D"
func,SS,top,setup,-14.45,7698,2,"u_reset_out.stage1$_DFF_PN0_/QN","pix_out_valid"
func,SS,u_stripe0,hold,31.16,20397,0,"u_stripe0/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,u_stripe1,hold,31.16,20397,0,"u_stripe1/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,u_stripe2,hold,31.16,20397,0,"u_stripe2/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,u_stripe3,hold,31.16,20397,0,"u_stripe3/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,u_stripe4,hold,31.16,20397,0,"u_stripe4/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,u_stripe5,hold,31.16,20397,0,"u_stripe5/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,u_stripe6,hold,31.16,20397,0,"u_stripe6/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,u_stripe7,hold,31.16,20397,0,"u_stripe7/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
func,SS,top,hold,17.45,7689,0,"pix_out_ready","u_port_out.read_slot$_DFFE_PP_/D"
func,SS,top -> u_stripe0,setup,154.63,216,0,"u_slice0.entry[3]$_DFFE_PP_/QN","u_stripe0/in_sof_q$_DFF_P_/D"
func,SS,top -> u_stripe1,setup,113.06,216,0,"u_slice0.entry[78]$_DFFE_PP_/QN","u_stripe1/in_eof_q$_DFF_P_/D"
func,SS,top -> u_stripe2,setup,115.76,216,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe2/in_data_q[23]$_DFF_P_/D"
func,SS,top -> u_stripe3,setup,117.45,216,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[23]$_DFF_P_/D"
func,SS,top -> u_stripe4,setup,52.40,216,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe4/in_data_q[47]$_DFF_P_/D"
func,SS,top -> u_stripe5,setup,53.56,216,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe5/in_data_q[47]$_DFF_P_/D"
func,SS,top -> u_stripe6,setup,103.20,216,0,"u_slice3.read_side$_DFF_P_/QN","u_stripe6/in_valid_q$_SDFF_PP0_/D"
func,SS,top -> u_stripe7,setup,108.31,216,0,"u_slice3.entry[54]$_DFFE_PP_/QN","u_stripe7/in_data_q[42]$_DFF_P_/D"
func,SS,u_stripe0 -> top,setup,144.10,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.out_data[19]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top -> u_stripe0,setup,292.70,3,0,"u_stripe0/in_data_q[35]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,u_stripe1 -> top,setup,150.77,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[35]$_DFFE_PP_/D"
func,SS,u_stripe1 -> top -> u_stripe1,setup,290.90,3,0,"u_stripe1/in_data_q[35]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,u_stripe2 -> top,setup,148.36,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[55]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,setup,292.72,3,0,"u_stripe2/in_data_q[35]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,u_stripe3 -> top,setup,150.31,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[28]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,setup,296.47,3,0,"u_stripe3/in_data_q[35]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,u_stripe4 -> top,setup,172.80,151,0,"u_stripe4/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_lower_entry.out_data[68]$_DFFE_PP_/D"
func,SS,u_stripe4 -> top -> u_stripe4,setup,292.71,3,0,"u_stripe4/in_data_q[35]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,u_stripe5 -> top,setup,155.04,151,0,"u_stripe5/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_upper_entry.out_data[21]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,setup,290.73,3,0,"u_stripe5/in_data_q[35]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,u_stripe6 -> top,setup,150.87,150,0,"u_stripe6/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge3.u_lower_entry.out_data[26]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,setup,291.58,3,0,"u_stripe6/in_data_q[35]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,u_stripe7 -> top,setup,133.81,150,0,"u_stripe7/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[54]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,setup,294.89,3,0,"u_stripe7/in_data_q[35]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,SS,top -> u_stripe0,hold,173.06,214,0,"scan_in[0]","u_stripe0/in_data_q[54]$_DFF_P_/SI"
func,SS,top -> u_stripe1,hold,137.24,214,0,"scan_in[1]","u_stripe1/in_data_q[54]$_DFF_P_/SI"
func,SS,top -> u_stripe2,hold,168.82,214,0,"u_slice1.entry[133]$_DFFE_PP_/QN","u_stripe2/in_data_q[45]$_DFF_P_/D"
func,SS,top -> u_stripe3,hold,162.45,214,0,"u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe4,hold,150.70,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe5,hold,165.03,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe6,hold,195.12,214,0,"u_merge3.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe7,hold,196.58,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[0]$_DFF_P_/D"
func,SS,u_stripe0 -> top,hold,99.66,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
func,SS,u_stripe0 -> top -> u_stripe0,hold,209.39,3,0,"u_stripe0/in_data_q[56]$_DFF_P_/QN","u_stripe0/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,SS,u_stripe1 -> top,hold,103.04,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
func,SS,u_stripe1 -> top -> u_stripe1,hold,207.31,3,0,"u_stripe1/in_data_q[56]$_DFF_P_/QN","u_stripe1/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,SS,u_stripe2 -> top,hold,85.03,151,0,"u_stripe2/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,hold,209.37,3,0,"u_stripe2/in_data_q[56]$_DFF_P_/QN","u_stripe2/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,SS,u_stripe3 -> top,hold,85.48,151,0,"u_stripe3/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,hold,211.69,3,0,"u_stripe3/in_data_q[56]$_DFF_P_/QN","u_stripe3/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,SS,u_stripe4 -> top,hold,86.34,151,0,"u_stripe4/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[20]$_DFFE_PP_/D"
func,SS,u_stripe4 -> top -> u_stripe4,hold,209.39,3,0,"u_stripe4/in_data_q[56]$_DFF_P_/QN","u_stripe4/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,SS,u_stripe5 -> top,hold,76.50,151,0,"u_stripe5/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,hold,207.70,3,0,"u_stripe5/in_data_q[56]$_DFF_P_/QN","u_stripe5/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,SS,u_stripe6 -> top,hold,119.88,150,0,"u_stripe6/u_out_fifo.u_output.out_data[68]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[12]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,hold,209.42,3,0,"u_stripe6/in_data_q[56]$_DFF_P_/QN","u_stripe6/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,SS,u_stripe7 -> top,hold,126.57,150,0,"u_stripe7/u_out_fifo.u_output.out_data[68]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[12]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,hold,209.19,3,0,"u_stripe7/in_data_q[56]$_DFF_P_/QN","u_stripe7/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe0,setup,168.41,20399,0,"u_stripe0/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe0/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,u_stripe1,setup,168.41,20399,0,"u_stripe1/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe1/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,u_stripe2,setup,168.41,20399,0,"u_stripe2/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe2/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,u_stripe3,setup,168.41,20399,0,"u_stripe3/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe3/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,u_stripe4,setup,168.41,20399,0,"u_stripe4/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe4/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,u_stripe5,setup,168.41,20399,0,"u_stripe5/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe5/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,u_stripe6,setup,168.41,20399,0,"u_stripe6/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe6/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,u_stripe7,setup,168.41,20399,0,"u_stripe7/u_row_banks.bank[10].u_sram.u_macro/rd_out[56]","u_stripe7/u_row_banks.rd_data[120]$_DFF_P_/D"
func,FF,top,setup,123.51,7698,0,"pix_out_ready","u_order.stripe_end$_SDFF_PP0_/D"
func,FF,u_stripe0,hold,12.69,20397,0,"u_stripe0/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe0/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,u_stripe1,hold,12.69,20397,0,"u_stripe1/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe1/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,u_stripe2,hold,12.69,20397,0,"u_stripe2/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe2/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,u_stripe3,hold,12.69,20397,0,"u_stripe3/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe3/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,u_stripe4,hold,12.69,20397,0,"u_stripe4/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe4/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,u_stripe5,hold,12.69,20397,0,"u_stripe5/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe5/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,u_stripe6,hold,12.69,20397,0,"u_stripe6/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe6/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,u_stripe7,hold,12.69,20397,0,"u_stripe7/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe7/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
func,FF,top,hold,7.08,7689,0,"u_port_out.full[1]$_DFFE_PP_/QN","u_port_out.write_slot$_DFFE_PP_/SI"
func,FF,top -> u_stripe0,setup,407.83,216,0,"u_merge0.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[18]$_DFFE_PP_/D"
func,FF,top -> u_stripe1,setup,379.98,216,0,"u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[17]$_DFFE_PP_/D"
func,FF,top -> u_stripe2,setup,393.10,216,0,"u_merge1.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[17]$_DFFE_PP_/D"
func,FF,top -> u_stripe3,setup,420.53,216,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[23]$_DFF_P_/D"
func,FF,top -> u_stripe4,setup,366.20,216,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe4/in_data_q[47]$_DFF_P_/D"
func,FF,top -> u_stripe5,setup,367.28,216,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe5/in_data_q[47]$_DFF_P_/D"
func,FF,top -> u_stripe6,setup,291.95,216,0,"rst_pix_n","u_stripe6/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe7,setup,290.03,216,0,"rst_pix_n","u_stripe7/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,u_stripe0 -> top,setup,347.07,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.out_data[19]$_DFFE_PP_/D"
func,FF,u_stripe0 -> top -> u_stripe0,setup,451.83,3,0,"u_stripe0/in_data_q[56]$_DFF_P_/QN","u_stripe0/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe1 -> top,setup,347.60,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[35]$_DFFE_PP_/D"
func,FF,u_stripe1 -> top -> u_stripe1,setup,453.06,3,0,"u_stripe1/in_data_q[56]$_DFF_P_/QN","u_stripe1/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe2 -> top,setup,348.62,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[0]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,setup,451.84,3,0,"u_stripe2/in_data_q[56]$_DFF_P_/QN","u_stripe2/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe3 -> top,setup,350.42,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[28]$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,setup,450.73,3,0,"u_stripe3/in_data_q[56]$_DFF_P_/QN","u_stripe3/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe4 -> top,setup,333.87,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.in_ready$_DFF_P_/D"
func,FF,u_stripe4 -> top -> u_stripe4,setup,451.83,3,0,"u_stripe4/in_data_q[56]$_DFF_P_/QN","u_stripe4/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe5 -> top,setup,327.62,151,0,"u_stripe5/in_ready_q$_DFF_P_/QN","u_slice2.in_ready$_DFF_P_/D"
func,FF,u_stripe5 -> top -> u_stripe5,setup,452.84,3,0,"u_stripe5/in_data_q[56]$_DFF_P_/QN","u_stripe5/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe6 -> top,setup,331.96,150,0,"u_stripe6/in_ready_q$_DFF_P_/QN","u_slice3.upper_done$_DFF_P_/D"
func,FF,u_stripe6 -> top -> u_stripe6,setup,451.81,3,0,"u_stripe6/in_data_q[56]$_DFF_P_/QN","u_stripe6/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,u_stripe7 -> top,setup,323.17,150,0,"u_stripe7/in_ready_q$_DFF_P_/QN","u_slice3.upper_done$_DFF_P_/D"
func,FF,u_stripe7 -> top -> u_stripe7,setup,452.06,3,0,"u_stripe7/in_data_q[56]$_DFF_P_/QN","u_stripe7/u_gather_array.position_stage[166]$_DFF_P_/SI"
func,FF,top -> u_stripe0,hold,47.74,214,0,"u_slice0.entry[113]$_DFFE_PP_/QN","u_stripe0/in_data_q[25]$_DFF_P_/D"
func,FF,top -> u_stripe1,hold,42.23,214,0,"u_slice0.entry[62]$_DFFE_PP_/QN","u_stripe1/in_data_q[50]$_DFF_P_/D"
func,FF,top -> u_stripe2,hold,38.69,214,0,"u_slice1.entry[133]$_DFFE_PP_/QN","u_stripe2/in_data_q[45]$_DFF_P_/D"
func,FF,top -> u_stripe3,hold,36.48,214,0,"u_slice1.entry[133]$_DFFE_PP_/QN","u_stripe3/in_data_q[45]$_DFF_P_/D"
func,FF,top -> u_stripe4,hold,36.79,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,FF,top -> u_stripe5,hold,50.94,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,FF,top -> u_stripe6,hold,54.14,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe6/cfg_max_rings_q[0]$_DFF_P_/D"
func,FF,top -> u_stripe7,hold,53.92,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[0]$_DFF_P_/D"
func,FF,u_stripe0 -> top,hold,89.61,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
func,FF,u_stripe0 -> top -> u_stripe0,hold,112.59,3,0,"u_stripe0/in_data_q[35]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,FF,u_stripe1 -> top,hold,89.25,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
func,FF,u_stripe1 -> top -> u_stripe1,hold,113.44,3,0,"u_stripe1/in_data_q[35]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,FF,u_stripe2 -> top,hold,62.59,151,0,"u_stripe2/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,hold,112.50,3,0,"u_stripe2/in_data_q[35]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,FF,u_stripe3 -> top,hold,62.42,151,0,"u_stripe3/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,hold,110.90,3,0,"u_stripe3/in_data_q[35]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,FF,u_stripe4 -> top,hold,64.84,151,0,"u_stripe4/u_out_fifo.u_output.out_data[37]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[59]$_DFFE_PP_/D"
func,FF,u_stripe4 -> top -> u_stripe4,hold,112.51,3,0,"u_stripe4/in_data_q[35]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,FF,u_stripe5 -> top,hold,61.21,151,0,"u_stripe5/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
func,FF,u_stripe5 -> top -> u_stripe5,hold,113.52,3,0,"u_stripe5/in_data_q[35]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,FF,u_stripe6 -> top,hold,81.57,150,0,"u_stripe6/u_out_fifo.u_output.out_data[24]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[46]$_DFFE_PP_/D"
func,FF,u_stripe6 -> top -> u_stripe6,hold,113.07,3,0,"u_stripe6/in_data_q[35]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
func,FF,u_stripe7 -> top,hold,85.18,150,0,"u_stripe7/u_out_fifo.u_output.out_data[56]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[21]$_DFFE_PP_/D"
func,FF,u_stripe7 -> top -> u_stripe7,hold,111.62,3,0,"u_stripe7/in_data_q[35]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe0,setup,7583.50,20399,0,"scan_in[0]","u_stripe0/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe1,setup,7622.46,20399,0,"scan_in[1]","u_stripe1/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe2,setup,7345.77,20399,0,"scan_in[2]","u_stripe2/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe3,setup,7388.77,20399,0,"scan_in[3]","u_stripe3/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe4,setup,7185.16,20399,0,"scan_in[4]","u_stripe4/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe5,setup,7114.05,20399,0,"scan_in[5]","u_stripe5/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe6,setup,6919.85,20399,0,"scan_in[6]","u_stripe6/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe7,setup,6990.03,20399,0,"scan_in[7]","u_stripe7/in_data_q[54]$_DFF_P_/SI"
shift,SS,top,setup,6616.35,7698,0,"u_regs.cfg_copy[16]$_DFFE_PP_/QN","scan_out[11]"
shift,SS,u_stripe0,hold,31.16,20397,0,"u_stripe0/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,u_stripe1,hold,31.16,20397,0,"u_stripe1/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,u_stripe2,hold,31.16,20397,0,"u_stripe2/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,u_stripe3,hold,31.16,20397,0,"u_stripe3/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,u_stripe4,hold,31.16,20397,0,"u_stripe4/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,u_stripe5,hold,31.16,20397,0,"u_stripe5/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,u_stripe6,hold,31.16,20397,0,"u_stripe6/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,u_stripe7,hold,31.16,20397,0,"u_stripe7/u_row_banks.rd_data[125]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[2].u_lane.s1_coc[4]$_DFF_P_/SI"
shift,SS,top,hold,17.45,7689,0,"pix_out_ready","u_port_out.read_slot$_DFFE_PP_/D"
shift,SS,top -> u_stripe0,setup,7583.50,563,0,"scan_in[0]","u_stripe0/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe1,setup,7622.46,563,0,"scan_in[1]","u_stripe1/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe2,setup,7345.77,563,0,"scan_in[2]","u_stripe2/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe3,setup,7388.77,563,0,"scan_in[3]","u_stripe3/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe4,setup,7185.16,563,0,"scan_in[4]","u_stripe4/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe5,setup,7114.05,563,0,"scan_in[5]","u_stripe5/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe6,setup,6919.85,563,0,"scan_in[6]","u_stripe6/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe7,setup,6990.03,563,0,"scan_in[7]","u_stripe7/in_data_q[54]$_DFF_P_/SI"
shift,SS,u_stripe0 -> top,setup,6910.05,151,0,"u_stripe0/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[0]"
shift,SS,u_stripe0 -> top -> u_stripe0,setup,9626.00,3,0,"u_stripe0/in_data_q[35]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe1 -> top,setup,6837.39,151,0,"u_stripe1/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[1]"
shift,SS,u_stripe1 -> top -> u_stripe1,setup,9624.20,3,0,"u_stripe1/in_data_q[35]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe2 -> top,setup,7078.19,151,0,"u_stripe2/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[2]"
shift,SS,u_stripe2 -> top -> u_stripe2,setup,9626.02,3,0,"u_stripe2/in_data_q[35]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe3 -> top,setup,7185.40,151,0,"u_stripe3/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[3]"
shift,SS,u_stripe3 -> top -> u_stripe3,setup,9629.77,3,0,"u_stripe3/in_data_q[35]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe4 -> top,setup,7380.01,151,0,"u_stripe4/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[4]"
shift,SS,u_stripe4 -> top -> u_stripe4,setup,9626.01,3,0,"u_stripe4/in_data_q[35]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe5 -> top,setup,7419.91,151,0,"u_stripe5/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[5]"
shift,SS,u_stripe5 -> top -> u_stripe5,setup,9624.03,3,0,"u_stripe5/in_data_q[35]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe6 -> top,setup,7621.08,150,0,"u_stripe6/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[6]"
shift,SS,u_stripe6 -> top -> u_stripe6,setup,9624.88,3,0,"u_stripe6/in_data_q[35]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,u_stripe7 -> top,setup,7612.07,150,0,"u_stripe7/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[7]"
shift,SS,u_stripe7 -> top -> u_stripe7,setup,9628.19,3,0,"u_stripe7/in_data_q[35]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe0,hold,173.06,214,0,"scan_in[0]","u_stripe0/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe1,hold,137.24,214,0,"scan_in[1]","u_stripe1/in_data_q[54]$_DFF_P_/SI"
shift,SS,top -> u_stripe2,hold,168.82,214,0,"u_slice1.entry[133]$_DFFE_PP_/QN","u_stripe2/in_data_q[45]$_DFF_P_/D"
shift,SS,top -> u_stripe3,hold,162.45,214,0,"u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,SS,top -> u_stripe4,hold,150.70,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,SS,top -> u_stripe5,hold,165.03,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,SS,top -> u_stripe6,hold,195.12,214,0,"u_merge3.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,SS,top -> u_stripe7,hold,196.58,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[0]$_DFF_P_/D"
shift,SS,u_stripe0 -> top,hold,99.66,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
shift,SS,u_stripe0 -> top -> u_stripe0,hold,209.39,3,0,"u_stripe0/in_data_q[56]$_DFF_P_/QN","u_stripe0/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,SS,u_stripe1 -> top,hold,103.04,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
shift,SS,u_stripe1 -> top -> u_stripe1,hold,207.31,3,0,"u_stripe1/in_data_q[56]$_DFF_P_/QN","u_stripe1/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,SS,u_stripe2 -> top,hold,85.03,151,0,"u_stripe2/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
shift,SS,u_stripe2 -> top -> u_stripe2,hold,209.37,3,0,"u_stripe2/in_data_q[56]$_DFF_P_/QN","u_stripe2/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,SS,u_stripe3 -> top,hold,85.48,151,0,"u_stripe3/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
shift,SS,u_stripe3 -> top -> u_stripe3,hold,211.69,3,0,"u_stripe3/in_data_q[56]$_DFF_P_/QN","u_stripe3/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,SS,u_stripe4 -> top,hold,86.34,151,0,"u_stripe4/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[20]$_DFFE_PP_/D"
shift,SS,u_stripe4 -> top -> u_stripe4,hold,209.39,3,0,"u_stripe4/in_data_q[56]$_DFF_P_/QN","u_stripe4/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,SS,u_stripe5 -> top,hold,76.50,151,0,"u_stripe5/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
shift,SS,u_stripe5 -> top -> u_stripe5,hold,207.70,3,0,"u_stripe5/in_data_q[56]$_DFF_P_/QN","u_stripe5/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,SS,u_stripe6 -> top,hold,119.88,150,0,"u_stripe6/u_out_fifo.u_output.out_data[68]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[12]$_DFFE_PP_/D"
shift,SS,u_stripe6 -> top -> u_stripe6,hold,209.42,3,0,"u_stripe6/in_data_q[56]$_DFF_P_/QN","u_stripe6/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,SS,u_stripe7 -> top,hold,126.57,150,0,"u_stripe7/u_out_fifo.u_output.out_data[68]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[12]$_DFFE_PP_/D"
shift,SS,u_stripe7 -> top -> u_stripe7,hold,209.19,3,0,"u_stripe7/in_data_q[56]$_DFF_P_/QN","u_stripe7/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe0,setup,7747.95,20399,0,"scan_in[0]","u_stripe0/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe1,setup,7771.59,20399,0,"scan_in[1]","u_stripe1/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe2,setup,7625.85,20399,0,"scan_in[2]","u_stripe2/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe3,setup,7634.70,20399,0,"scan_in[3]","u_stripe3/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe4,setup,7536.63,20399,0,"scan_in[4]","u_stripe4/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe5,setup,7497.92,20399,0,"scan_in[5]","u_stripe5/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe6,setup,7399.45,20399,0,"scan_in[6]","u_stripe6/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe7,setup,7425.28,20399,0,"scan_in[7]","u_stripe7/in_data_q[54]$_DFF_P_/SI"
shift,FF,top,setup,7278.89,7698,0,"u_regs.cfg_copy[16]$_DFFE_PP_/QN","scan_out[11]"
shift,FF,u_stripe0,hold,12.69,20397,0,"u_stripe0/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe0/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,u_stripe1,hold,12.69,20397,0,"u_stripe1/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe1/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,u_stripe2,hold,12.69,20397,0,"u_stripe2/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe2/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,u_stripe3,hold,12.69,20397,0,"u_stripe3/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe3/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,u_stripe4,hold,12.69,20397,0,"u_stripe4/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe4/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,u_stripe5,hold,12.69,20397,0,"u_stripe5/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe5/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,u_stripe6,hold,12.69,20397,0,"u_stripe6/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe6/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,u_stripe7,hold,12.69,20397,0,"u_stripe7/u_line_writer.wr_data[45]$_DFFE_PP_/QN","u_stripe7/u_row_banks.bank[19].u_sram.u_macro/wd_in[45]"
shift,FF,top,hold,7.08,7689,0,"u_port_out.full[1]$_DFFE_PP_/QN","u_port_out.write_slot$_DFFE_PP_/SI"
shift,FF,top -> u_stripe0,setup,7747.95,563,0,"scan_in[0]","u_stripe0/in_data_q[54]$_DFF_P_/SI"
shift,FF,top -> u_stripe1,setup,7771.59,563,0,"scan_in[1]","u_stripe1/in_data_q[54]$_DFF_P_/SI"
shift,FF,top -> u_stripe2,setup,7625.85,563,0,"scan_in[2]","u_stripe2/in_data_q[54]$_DFF_P_/SI"
shift,FF,top -> u_stripe3,setup,7634.70,563,0,"scan_in[3]","u_stripe3/in_data_q[54]$_DFF_P_/SI"
shift,FF,top -> u_stripe4,setup,7536.63,563,0,"scan_in[4]","u_stripe4/in_data_q[54]$_DFF_P_/SI"
shift,FF,top -> u_stripe5,setup,7497.92,563,0,"scan_in[5]","u_stripe5/in_data_q[54]$_DFF_P_/SI"
shift,FF,top -> u_stripe6,setup,7399.45,563,0,"scan_in[6]","u_stripe6/in_data_q[54]$_DFF_P_/SI"
shift,FF,top -> u_stripe7,setup,7425.28,563,0,"scan_in[7]","u_stripe7/in_data_q[54]$_DFF_P_/SI"
shift,FF,u_stripe0 -> top,setup,7405.85,151,0,"u_stripe0/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[0]"
shift,FF,u_stripe0 -> top -> u_stripe0,setup,9785.13,3,0,"u_stripe0/in_data_q[56]$_DFF_P_/QN","u_stripe0/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe1 -> top,setup,7349.77,151,0,"u_stripe1/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe1 -> top -> u_stripe1,setup,9786.36,3,0,"u_stripe1/in_data_q[56]$_DFF_P_/QN","u_stripe1/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe2 -> top,setup,7484.78,151,0,"u_stripe2/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[2]"
shift,FF,u_stripe2 -> top -> u_stripe2,setup,9785.14,3,0,"u_stripe2/in_data_q[56]$_DFF_P_/QN","u_stripe2/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe3 -> top,setup,7538.99,151,0,"u_stripe3/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[3]"
shift,FF,u_stripe3 -> top -> u_stripe3,setup,9784.03,3,0,"u_stripe3/in_data_q[56]$_DFF_P_/QN","u_stripe3/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe4 -> top,setup,7644.74,151,0,"u_stripe4/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[4]"
shift,FF,u_stripe4 -> top -> u_stripe4,setup,9785.13,3,0,"u_stripe4/in_data_q[56]$_DFF_P_/QN","u_stripe4/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe5 -> top,setup,7674.54,151,0,"u_stripe5/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[5]"
shift,FF,u_stripe5 -> top -> u_stripe5,setup,9786.14,3,0,"u_stripe5/in_data_q[56]$_DFF_P_/QN","u_stripe5/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe6 -> top,setup,7785.12,150,0,"u_stripe6/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[6]"
shift,FF,u_stripe6 -> top -> u_stripe6,setup,9785.11,3,0,"u_stripe6/in_data_q[56]$_DFF_P_/QN","u_stripe6/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,u_stripe7 -> top,setup,7789.01,150,0,"u_stripe7/u_out_fifo.entries[2].word[54]$_DFF_P_/QN","scan_out[7]"
shift,FF,u_stripe7 -> top -> u_stripe7,setup,9785.36,3,0,"u_stripe7/in_data_q[56]$_DFF_P_/QN","u_stripe7/u_gather_array.position_stage[166]$_DFF_P_/SI"
shift,FF,top -> u_stripe0,hold,47.74,214,0,"u_slice0.entry[113]$_DFFE_PP_/QN","u_stripe0/in_data_q[25]$_DFF_P_/D"
shift,FF,top -> u_stripe1,hold,42.23,214,0,"u_slice0.entry[62]$_DFFE_PP_/QN","u_stripe1/in_data_q[50]$_DFF_P_/D"
shift,FF,top -> u_stripe2,hold,38.69,214,0,"u_slice1.entry[133]$_DFFE_PP_/QN","u_stripe2/in_data_q[45]$_DFF_P_/D"
shift,FF,top -> u_stripe3,hold,36.48,214,0,"u_slice1.entry[133]$_DFFE_PP_/QN","u_stripe3/in_data_q[45]$_DFF_P_/D"
shift,FF,top -> u_stripe4,hold,36.79,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,FF,top -> u_stripe5,hold,50.94,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,FF,top -> u_stripe6,hold,54.14,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe6/cfg_max_rings_q[0]$_DFF_P_/D"
shift,FF,top -> u_stripe7,hold,53.92,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[0]$_DFF_P_/D"
shift,FF,u_stripe0 -> top,hold,89.61,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
shift,FF,u_stripe0 -> top -> u_stripe0,hold,112.59,3,0,"u_stripe0/in_data_q[35]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,FF,u_stripe1 -> top,hold,89.25,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
shift,FF,u_stripe1 -> top -> u_stripe1,hold,113.44,3,0,"u_stripe1/in_data_q[35]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,FF,u_stripe2 -> top,hold,62.59,151,0,"u_stripe2/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
shift,FF,u_stripe2 -> top -> u_stripe2,hold,112.50,3,0,"u_stripe2/in_data_q[35]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,FF,u_stripe3 -> top,hold,62.42,151,0,"u_stripe3/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
shift,FF,u_stripe3 -> top -> u_stripe3,hold,110.90,3,0,"u_stripe3/in_data_q[35]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,FF,u_stripe4 -> top,hold,64.84,151,0,"u_stripe4/u_out_fifo.u_output.out_data[37]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[59]$_DFFE_PP_/D"
shift,FF,u_stripe4 -> top -> u_stripe4,hold,112.51,3,0,"u_stripe4/in_data_q[35]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,FF,u_stripe5 -> top,hold,61.21,151,0,"u_stripe5/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
shift,FF,u_stripe5 -> top -> u_stripe5,hold,113.52,3,0,"u_stripe5/in_data_q[35]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,FF,u_stripe6 -> top,hold,81.57,150,0,"u_stripe6/u_out_fifo.u_output.out_data[24]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[46]$_DFFE_PP_/D"
shift,FF,u_stripe6 -> top -> u_stripe6,hold,113.07,3,0,"u_stripe6/in_data_q[35]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
shift,FF,u_stripe7 -> top,hold,85.18,150,0,"u_stripe7/u_out_fifo.u_output.out_data[56]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[21]$_DFFE_PP_/D"
shift,FF,u_stripe7 -> top -> u_stripe7,hold,111.62,3,0,"u_stripe7/in_data_q[35]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/SI"
