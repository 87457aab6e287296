mode,corner,scope,check,slack_ps,endpoints,failing,startpoint,endpoint
func,SS,u_stripe0,setup,17.15,20399,0,"u_stripe0/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe0/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,u_stripe1,setup,17.15,20399,0,"u_stripe1/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe1/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,u_stripe2,setup,17.15,20399,0,"u_stripe2/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe2/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,u_stripe3,setup,17.15,20399,0,"u_stripe3/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe3/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,u_stripe4,setup,17.15,20399,0,"u_stripe4/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe4/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,u_stripe5,setup,17.15,20399,0,"u_stripe5/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe5/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,u_stripe6,setup,17.15,20399,0,"u_stripe6/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe6/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,u_stripe7,setup,17.15,20399,0,"u_stripe7/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe7/u_row_banks.rd_data[252]$_DFF_P_/D"
func,SS,top,setup,37.20,7698,0,"u_reset_pix.stage1$_DFF_PN0_/QN","pix_in_ready"
func,SS,u_stripe0,hold,27.61,20397,0,"u_stripe0/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,u_stripe1,hold,27.61,20397,0,"u_stripe1/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,u_stripe2,hold,27.61,20397,0,"u_stripe2/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,u_stripe3,hold,27.61,20397,0,"u_stripe3/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,u_stripe4,hold,27.61,20397,0,"u_stripe4/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,u_stripe5,hold,27.61,20397,0,"u_stripe5/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,u_stripe6,hold,27.61,20397,0,"u_stripe6/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,u_stripe7,hold,27.61,20397,0,"u_stripe7/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
func,SS,top,hold,18.54,7689,0,"u_port_out.entry[69]$_DFFE_PP_/QN","u_merge3.u_upper_entry.out_data[69]$_DFFE_PP_/SI"
func,SS,top -> u_stripe0,setup,100.51,216,0,"u_slice0.read_side$_DFF_P_/QN","u_stripe0/in_valid_q$_SDFF_PP0_/D"
func,SS,top -> u_stripe1,setup,87.87,216,0,"u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[56]$_DFFE_PP_/D"
func,SS,top -> u_stripe2,setup,106.01,216,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe2/in_data_q[7]$_DFF_P_/D"
func,SS,top -> u_stripe3,setup,76.53,216,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[39]$_DFF_P_/D"
func,SS,top -> u_stripe4,setup,109.70,216,0,"u_slice2.entry[21]$_DFFE_PP_/QN","u_stripe4/in_data_q[9]$_DFF_P_/D"
func,SS,top -> u_stripe5,setup,110.33,216,0,"u_slice2.entry[21]$_DFFE_PP_/QN","u_stripe5/in_data_q[9]$_DFF_P_/D"
func,SS,top -> u_stripe6,setup,48.82,216,0,"u_merge3.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
func,SS,top -> u_stripe7,setup,53.58,216,0,"rst_pix_n","u_stripe7/u_reset_sync.stage1$_DFF_PN0_/RESETN"
func,SS,u_stripe0 -> top,setup,57.88,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.out_data[9]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top -> u_stripe0,setup,228.21,3,0,"u_stripe0/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,u_stripe1 -> top,setup,47.66,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[68]$_DFFE_PP_/D"
func,SS,u_stripe1 -> top -> u_stripe1,setup,227.58,3,0,"u_stripe1/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,u_stripe2 -> top,setup,102.15,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,setup,224.06,3,0,"u_stripe2/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,u_stripe3 -> top,setup,90.44,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_data[52]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,setup,228.04,3,0,"u_stripe3/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,u_stripe4 -> top,setup,128.43,151,0,"u_stripe4/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_lower_entry.out_data[52]$_DFFE_PP_/D"
func,SS,u_stripe4 -> top -> u_stripe4,setup,225.21,3,0,"u_stripe4/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,u_stripe5 -> top,setup,127.04,151,0,"u_stripe5/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_upper_entry.out_data[40]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,setup,227.98,3,0,"u_stripe5/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,u_stripe6 -> top,setup,132.75,150,0,"u_stripe6/in_ready_q$_DFF_P_/QN","u_slice3.upper_done$_DFF_P_/D"
func,SS,u_stripe6 -> top -> u_stripe6,setup,226.12,3,0,"u_stripe6/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,u_stripe7 -> top,setup,123.51,150,0,"u_stripe7/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[23]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,setup,228.03,3,0,"u_stripe7/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,SS,top -> u_stripe0,hold,164.44,214,0,"u_slice0.entry[137]$_DFFE_PP_/QN","u_stripe0/in_data_q[49]$_DFF_P_/D"
func,SS,top -> u_stripe1,hold,162.86,214,0,"u_slice0.entry[137]$_DFFE_PP_/QN","u_stripe1/in_data_q[49]$_DFF_P_/D"
func,SS,top -> u_stripe2,hold,146.75,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_eol_q$_DFF_P_/D"
func,SS,top -> u_stripe3,hold,151.48,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe3/in_valid_q$_SDFF_PP0_/D"
func,SS,top -> u_stripe4,hold,141.67,214,0,"u_slice2.lower_done$_DFF_P_/QN","u_stripe4/in_valid_q$_SDFF_PP0_/D"
func,SS,top -> u_stripe5,hold,129.39,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe6,hold,224.86,214,0,"u_slice3.entry[78]$_DFFE_PP_/QN","u_stripe6/in_eol_q$_DFF_P_/D"
func,SS,top -> u_stripe7,hold,108.03,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,u_stripe0 -> top,hold,147.38,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
func,SS,u_stripe0 -> top -> u_stripe0,hold,210.61,3,0,"u_stripe0/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,SS,u_stripe1 -> top,hold,148.35,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
func,SS,u_stripe1 -> top -> u_stripe1,hold,204.09,3,0,"u_stripe1/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,SS,u_stripe2 -> top,hold,106.81,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[18]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,hold,211.91,3,0,"u_stripe2/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,SS,u_stripe3 -> top,hold,129.51,151,0,"u_stripe3/in_ready_q$_DFF_P_/QN","u_slice1.upper_done$_DFF_P_/D"
func,SS,u_stripe3 -> top -> u_stripe3,hold,208.09,3,0,"u_stripe3/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,SS,u_stripe4 -> top,hold,88.89,151,0,"u_stripe4/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[6]$_DFFE_PP_/D"
func,SS,u_stripe4 -> top -> u_stripe4,hold,213.90,3,0,"u_stripe4/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,SS,u_stripe5 -> top,hold,92.55,151,0,"u_stripe5/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[6]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,hold,207.46,3,0,"u_stripe5/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,SS,u_stripe6 -> top,hold,95.44,150,0,"u_stripe6/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[6]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,hold,213.90,3,0,"u_stripe6/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,SS,u_stripe7 -> top,hold,97.04,150,0,"u_stripe7/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[6]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,hold,207.61,3,0,"u_stripe7/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe0,setup,142.42,20399,0,"u_stripe0/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe0/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,u_stripe1,setup,142.42,20399,0,"u_stripe1/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe1/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,u_stripe2,setup,142.42,20399,0,"u_stripe2/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe2/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,u_stripe3,setup,142.42,20399,0,"u_stripe3/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe3/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,u_stripe4,setup,142.42,20399,0,"u_stripe4/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe4/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,u_stripe5,setup,142.42,20399,0,"u_stripe5/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe5/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,u_stripe6,setup,142.42,20399,0,"u_stripe6/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe6/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,u_stripe7,setup,142.42,20399,0,"u_stripe7/u_row_banks.bank[8].u_sram.u_macro/rd_out[60]","u_stripe7/u_row_banks.rd_data[252]$_DFF_P_/D"
func,FF,top,setup,133.25,7698,0,"pix_out_ready","u_port_out.read_slot$_DFFE_PP_/D"
func,FF,u_stripe0,hold,8.64,20397,0,"u_stripe0/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe0/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,u_stripe1,hold,8.64,20397,0,"u_stripe1/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe1/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,u_stripe2,hold,8.64,20397,0,"u_stripe2/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe2/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,u_stripe3,hold,8.64,20397,0,"u_stripe3/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe3/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,u_stripe4,hold,8.64,20397,0,"u_stripe4/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe4/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,u_stripe5,hold,8.64,20397,0,"u_stripe5/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe5/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,u_stripe6,hold,8.64,20397,0,"u_stripe6/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe6/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,u_stripe7,hold,8.64,20397,0,"u_stripe7/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe7/u_line_writer.u_tiles.u_macro/wd_in[29]"
func,FF,top,hold,6.95,7689,0,"u_port_out.entry[69]$_DFFE_PP_/QN","u_merge3.u_upper_entry.out_data[69]$_DFFE_PP_/SI"
func,FF,top -> u_stripe0,setup,347.65,216,0,"u_merge0.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[56]$_DFFE_PP_/D"
func,FF,top -> u_stripe1,setup,305.67,216,0,"u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[56]$_DFFE_PP_/D"
func,FF,top -> u_stripe2,setup,354.71,216,0,"u_merge1.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
func,FF,top -> u_stripe3,setup,340.35,216,0,"u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
func,FF,top -> u_stripe4,setup,304.64,216,0,"rst_pix_n","u_stripe4/u_reset_sync.stage1$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe5,setup,302.42,216,0,"rst_pix_n","u_stripe5/u_reset_sync.stage1$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe6,setup,238.63,216,0,"rst_pix_n","u_stripe6/u_reset_sync.stage1$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe7,setup,230.03,216,0,"rst_pix_n","u_stripe7/u_reset_sync.stage1$_DFF_PN0_/RESETN"
func,FF,u_stripe0 -> top,setup,255.57,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.out_data[9]$_DFFE_PP_/D"
func,FF,u_stripe0 -> top -> u_stripe0,setup,417.90,3,0,"u_stripe0/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe1 -> top,setup,222.05,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_data[60]$_DFFE_PP_/D"
func,FF,u_stripe1 -> top -> u_stripe1,setup,421.53,3,0,"u_stripe1/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe2 -> top,setup,299.51,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,setup,417.17,3,0,"u_stripe2/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe3 -> top,setup,291.74,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_data[52]$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,setup,419.21,3,0,"u_stripe3/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe4 -> top,setup,313.63,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.full[1]$_DFF_P_/D"
func,FF,u_stripe4 -> top -> u_stripe4,setup,415.87,3,0,"u_stripe4/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe5 -> top,setup,314.64,151,0,"u_stripe5/in_ready_q$_DFF_P_/QN","u_slice2.full[1]$_DFF_P_/D"
func,FF,u_stripe5 -> top -> u_stripe5,setup,419.58,3,0,"u_stripe5/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe6 -> top,setup,291.79,150,0,"u_stripe6/in_ready_q$_DFF_P_/QN","u_slice3.upper_done$_DFF_P_/D"
func,FF,u_stripe6 -> top -> u_stripe6,setup,415.86,3,0,"u_stripe6/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,u_stripe7 -> top,setup,291.91,150,0,"u_stripe7/in_ready_q$_DFF_P_/QN","u_slice3.upper_done$_DFF_P_/D"
func,FF,u_stripe7 -> top -> u_stripe7,setup,419.50,3,0,"u_stripe7/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
func,FF,top -> u_stripe0,hold,38.39,214,0,"u_slice0.rings[2]$_DFF_P_/QN","u_stripe0/cfg_max_rings_q[2]$_DFF_P_/D"
func,FF,top -> u_stripe1,hold,41.64,214,0,"u_slice0.entry[137]$_DFFE_PP_/QN","u_stripe1/in_data_q[49]$_DFF_P_/D"
func,FF,top -> u_stripe2,hold,33.92,214,0,"u_slice1.entry[81]$_DFFE_PP_/QN","u_stripe2/in_eol_q$_DFF_P_/D"
func,FF,top -> u_stripe3,hold,35.13,214,0,"u_slice1.upper_done$_DFF_P_/QN","u_stripe3/in_valid_q$_SDFF_PP0_/D"
func,FF,top -> u_stripe4,hold,28.95,214,0,"u_slice2.lower_done$_DFF_P_/QN","u_stripe4/in_valid_q$_SDFF_PP0_/D"
func,FF,top -> u_stripe5,hold,25.58,214,0,"u_slice2.upper_done$_DFF_P_/QN","u_stripe5/in_valid_q$_SDFF_PP0_/D"
func,FF,top -> u_stripe6,hold,90.40,214,0,"u_slice3.entry[125]$_DFFE_PP_/QN","u_stripe6/in_data_q[37]$_DFF_P_/D"
func,FF,top -> u_stripe7,hold,21.90,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,FF,u_stripe0 -> top,hold,115.45,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
func,FF,u_stripe0 -> top -> u_stripe0,hold,100.97,3,0,"u_stripe0/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,FF,u_stripe1 -> top,hold,116.42,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
func,FF,u_stripe1 -> top -> u_stripe1,hold,101.26,3,0,"u_stripe1/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,FF,u_stripe2 -> top,hold,75.15,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[18]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,hold,102.90,3,0,"u_stripe2/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,FF,u_stripe3 -> top,hold,96.67,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_valid$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,hold,101.05,3,0,"u_stripe3/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,FF,u_stripe4 -> top,hold,65.09,151,0,"u_stripe4/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[6]$_DFFE_PP_/D"
func,FF,u_stripe4 -> top -> u_stripe4,hold,102.36,3,0,"u_stripe4/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,FF,u_stripe5 -> top,hold,66.03,151,0,"u_stripe5/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[37]$_DFFE_PP_/D"
func,FF,u_stripe5 -> top -> u_stripe5,hold,101.08,3,0,"u_stripe5/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,FF,u_stripe6 -> top,hold,68.09,150,0,"u_stripe6/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[48]$_DFFE_PP_/D"
func,FF,u_stripe6 -> top -> u_stripe6,hold,101.82,3,0,"u_stripe6/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
func,FF,u_stripe7 -> top,hold,70.17,150,0,"u_stripe7/u_out_fifo.u_output.out_data[45]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[67]$_DFFE_PP_/D"
func,FF,u_stripe7 -> top -> u_stripe7,hold,101.05,3,0,"u_stripe7/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe0,setup,7595.50,20399,0,"scan_in[0]","u_stripe0/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe1,setup,7621.35,20399,0,"scan_in[1]","u_stripe1/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe2,setup,7425.83,20399,0,"scan_in[2]","u_stripe2/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe3,setup,7313.22,20399,0,"scan_in[3]","u_stripe3/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe4,setup,7118.12,20399,0,"scan_in[4]","u_stripe4/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe5,setup,7079.19,20399,0,"scan_in[5]","u_stripe5/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe6,setup,6808.40,20399,0,"scan_in[6]","u_stripe6/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe7,setup,6736.43,20399,0,"scan_in[7]","u_stripe7/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top,setup,6707.34,7698,0,"u_regs.cfg_copy[0]$_DFFE_PP_/QN","scan_out[11]"
shift,SS,u_stripe0,hold,27.61,20397,0,"u_stripe0/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,u_stripe1,hold,27.61,20397,0,"u_stripe1/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,u_stripe2,hold,27.61,20397,0,"u_stripe2/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,u_stripe3,hold,27.61,20397,0,"u_stripe3/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,u_stripe4,hold,27.61,20397,0,"u_stripe4/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,u_stripe5,hold,27.61,20397,0,"u_stripe5/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,u_stripe6,hold,27.61,20397,0,"u_stripe6/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,u_stripe7,hold,27.61,20397,0,"u_stripe7/u_row_banks.lane_select[88]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[1].u_lane.s2_colour[7]$_DFF_P_/SI"
shift,SS,top,hold,18.54,7689,0,"u_port_out.entry[69]$_DFFE_PP_/QN","u_merge3.u_upper_entry.out_data[69]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe0,setup,7595.50,563,0,"scan_in[0]","u_stripe0/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top -> u_stripe1,setup,7621.35,563,0,"scan_in[1]","u_stripe1/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top -> u_stripe2,setup,7425.83,563,0,"scan_in[2]","u_stripe2/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top -> u_stripe3,setup,7313.22,563,0,"scan_in[3]","u_stripe3/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top -> u_stripe4,setup,7118.12,563,0,"scan_in[4]","u_stripe4/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top -> u_stripe5,setup,7079.19,563,0,"scan_in[5]","u_stripe5/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top -> u_stripe6,setup,6808.40,563,0,"scan_in[6]","u_stripe6/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,top -> u_stripe7,setup,6736.43,563,0,"scan_in[7]","u_stripe7/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,SS,u_stripe0 -> top,setup,6940.19,151,0,"u_stripe0/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[0]"
shift,SS,u_stripe0 -> top -> u_stripe0,setup,9603.21,3,0,"u_stripe0/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe1 -> top,setup,6717.46,151,0,"u_stripe1/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[1]"
shift,SS,u_stripe1 -> top -> u_stripe1,setup,9602.58,3,0,"u_stripe1/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe2 -> top,setup,7209.79,151,0,"u_stripe2/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[2]"
shift,SS,u_stripe2 -> top -> u_stripe2,setup,9599.06,3,0,"u_stripe2/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe3 -> top,setup,7205.56,151,0,"u_stripe3/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[3]"
shift,SS,u_stripe3 -> top -> u_stripe3,setup,9603.04,3,0,"u_stripe3/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe4 -> top,setup,7358.41,151,0,"u_stripe4/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[4]"
shift,SS,u_stripe4 -> top -> u_stripe4,setup,9600.21,3,0,"u_stripe4/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe5 -> top,setup,7452.28,151,0,"u_stripe5/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[5]"
shift,SS,u_stripe5 -> top -> u_stripe5,setup,9602.98,3,0,"u_stripe5/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe6 -> top,setup,7701.26,150,0,"u_stripe6/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[6]"
shift,SS,u_stripe6 -> top -> u_stripe6,setup,9601.12,3,0,"u_stripe6/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,u_stripe7 -> top,setup,7698.31,150,0,"u_stripe7/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[7]"
shift,SS,u_stripe7 -> top -> u_stripe7,setup,9603.03,3,0,"u_stripe7/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe0,hold,164.44,214,0,"u_slice0.entry[137]$_DFFE_PP_/QN","u_stripe0/in_data_q[49]$_DFF_P_/D"
shift,SS,top -> u_stripe1,hold,162.86,214,0,"u_slice0.entry[137]$_DFFE_PP_/QN","u_stripe1/in_data_q[49]$_DFF_P_/D"
shift,SS,top -> u_stripe2,hold,146.75,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_eol_q$_DFF_P_/D"
shift,SS,top -> u_stripe3,hold,151.48,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe3/in_valid_q$_SDFF_PP0_/D"
shift,SS,top -> u_stripe4,hold,141.67,214,0,"u_slice2.lower_done$_DFF_P_/QN","u_stripe4/in_valid_q$_SDFF_PP0_/D"
shift,SS,top -> u_stripe5,hold,129.39,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,SS,top -> u_stripe6,hold,224.86,214,0,"u_slice3.entry[78]$_DFFE_PP_/QN","u_stripe6/in_eol_q$_DFF_P_/D"
shift,SS,top -> u_stripe7,hold,108.03,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,SS,u_stripe0 -> top,hold,147.38,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
shift,SS,u_stripe0 -> top -> u_stripe0,hold,210.61,3,0,"u_stripe0/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,SS,u_stripe1 -> top,hold,148.35,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
shift,SS,u_stripe1 -> top -> u_stripe1,hold,204.09,3,0,"u_stripe1/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,SS,u_stripe2 -> top,hold,106.81,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[18]$_DFFE_PP_/D"
shift,SS,u_stripe2 -> top -> u_stripe2,hold,211.91,3,0,"u_stripe2/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,SS,u_stripe3 -> top,hold,129.51,151,0,"u_stripe3/in_ready_q$_DFF_P_/QN","u_slice1.upper_done$_DFF_P_/D"
shift,SS,u_stripe3 -> top -> u_stripe3,hold,208.09,3,0,"u_stripe3/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,SS,u_stripe4 -> top,hold,88.89,151,0,"u_stripe4/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[6]$_DFFE_PP_/D"
shift,SS,u_stripe4 -> top -> u_stripe4,hold,213.90,3,0,"u_stripe4/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,SS,u_stripe5 -> top,hold,92.55,151,0,"u_stripe5/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[6]$_DFFE_PP_/D"
shift,SS,u_stripe5 -> top -> u_stripe5,hold,207.46,3,0,"u_stripe5/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,SS,u_stripe6 -> top,hold,95.44,150,0,"u_stripe6/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[6]$_DFFE_PP_/D"
shift,SS,u_stripe6 -> top -> u_stripe6,hold,213.90,3,0,"u_stripe6/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,SS,u_stripe7 -> top,hold,97.04,150,0,"u_stripe7/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[6]$_DFFE_PP_/D"
shift,SS,u_stripe7 -> top -> u_stripe7,hold,207.61,3,0,"u_stripe7/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe0,setup,7806.25,20399,0,"scan_in[0]","u_stripe0/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe1,setup,7819.77,20399,0,"scan_in[1]","u_stripe1/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe2,setup,7714.57,20399,0,"scan_in[2]","u_stripe2/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe3,setup,7654.11,20399,0,"scan_in[3]","u_stripe3/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe4,setup,7548.68,20399,0,"scan_in[4]","u_stripe4/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe5,setup,7520.53,20399,0,"scan_in[5]","u_stripe5/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe6,setup,7382.94,20399,0,"scan_in[6]","u_stripe6/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe7,setup,7353.63,20399,0,"scan_in[7]","u_stripe7/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top,setup,7280.78,7698,0,"u_stripe1/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe0,hold,8.64,20397,0,"u_stripe0/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe0/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,u_stripe1,hold,8.64,20397,0,"u_stripe1/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe1/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,u_stripe2,hold,8.64,20397,0,"u_stripe2/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe2/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,u_stripe3,hold,8.64,20397,0,"u_stripe3/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe3/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,u_stripe4,hold,8.64,20397,0,"u_stripe4/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe4/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,u_stripe5,hold,8.64,20397,0,"u_stripe5/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe5/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,u_stripe6,hold,8.64,20397,0,"u_stripe6/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe6/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,u_stripe7,hold,8.64,20397,0,"u_stripe7/u_line_writer.tile_wdata[29]$_DFFE_PP_/QN","u_stripe7/u_line_writer.u_tiles.u_macro/wd_in[29]"
shift,FF,top,hold,6.95,7689,0,"u_port_out.entry[69]$_DFFE_PP_/QN","u_merge3.u_upper_entry.out_data[69]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe0,setup,7806.25,563,0,"scan_in[0]","u_stripe0/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top -> u_stripe1,setup,7819.77,563,0,"scan_in[1]","u_stripe1/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top -> u_stripe2,setup,7714.57,563,0,"scan_in[2]","u_stripe2/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top -> u_stripe3,setup,7654.11,563,0,"scan_in[3]","u_stripe3/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top -> u_stripe4,setup,7548.68,563,0,"scan_in[4]","u_stripe4/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top -> u_stripe5,setup,7520.53,563,0,"scan_in[5]","u_stripe5/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top -> u_stripe6,setup,7382.94,563,0,"scan_in[6]","u_stripe6/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,top -> u_stripe7,setup,7353.63,563,0,"scan_in[7]","u_stripe7/u_line_writer.g_tile[25].maximum[10]$_DFF_P_/SI"
shift,FF,u_stripe0 -> top,setup,7368.25,151,0,"u_stripe0/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[0]"
shift,FF,u_stripe0 -> top -> u_stripe0,setup,9792.91,3,0,"u_stripe0/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe1 -> top,setup,7280.78,151,0,"u_stripe1/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe1 -> top -> u_stripe1,setup,9796.53,3,0,"u_stripe1/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe2 -> top,setup,7508.35,151,0,"u_stripe2/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[2]"
shift,FF,u_stripe2 -> top -> u_stripe2,setup,9792.17,3,0,"u_stripe2/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe3 -> top,setup,7521.65,151,0,"u_stripe3/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[3]"
shift,FF,u_stripe3 -> top -> u_stripe3,setup,9794.21,3,0,"u_stripe3/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe4 -> top,setup,7606.26,151,0,"u_stripe4/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[4]"
shift,FF,u_stripe4 -> top -> u_stripe4,setup,9790.88,3,0,"u_stripe4/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe5 -> top,setup,7642.44,151,0,"u_stripe5/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[5]"
shift,FF,u_stripe5 -> top -> u_stripe5,setup,9794.58,3,0,"u_stripe5/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe6 -> top,setup,7787.26,150,0,"u_stripe6/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[6]"
shift,FF,u_stripe6 -> top -> u_stripe6,setup,9790.86,3,0,"u_stripe6/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,u_stripe7 -> top,setup,7787.46,150,0,"u_stripe7/u_out_fifo.entries[2].word[34]$_DFF_P_/QN","scan_out[7]"
shift,FF,u_stripe7 -> top -> u_stripe7,setup,9794.50,3,0,"u_stripe7/u_out_fifo.entries[29].word[48]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[25].word[41]$_DFF_P_/SI"
shift,FF,top -> u_stripe0,hold,38.39,214,0,"u_slice0.rings[2]$_DFF_P_/QN","u_stripe0/cfg_max_rings_q[2]$_DFF_P_/D"
shift,FF,top -> u_stripe1,hold,41.64,214,0,"u_slice0.entry[137]$_DFFE_PP_/QN","u_stripe1/in_data_q[49]$_DFF_P_/D"
shift,FF,top -> u_stripe2,hold,33.92,214,0,"u_slice1.entry[81]$_DFFE_PP_/QN","u_stripe2/in_eol_q$_DFF_P_/D"
shift,FF,top -> u_stripe3,hold,35.13,214,0,"u_slice1.upper_done$_DFF_P_/QN","u_stripe3/in_valid_q$_SDFF_PP0_/D"
shift,FF,top -> u_stripe4,hold,28.95,214,0,"u_slice2.lower_done$_DFF_P_/QN","u_stripe4/in_valid_q$_SDFF_PP0_/D"
shift,FF,top -> u_stripe5,hold,25.58,214,0,"u_slice2.upper_done$_DFF_P_/QN","u_stripe5/in_valid_q$_SDFF_PP0_/D"
shift,FF,top -> u_stripe6,hold,90.40,214,0,"u_slice3.entry[125]$_DFFE_PP_/QN","u_stripe6/in_data_q[37]$_DFF_P_/D"
shift,FF,top -> u_stripe7,hold,21.90,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
shift,FF,u_stripe0 -> top,hold,115.45,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
shift,FF,u_stripe0 -> top -> u_stripe0,hold,100.97,3,0,"u_stripe0/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,FF,u_stripe1 -> top,hold,116.42,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
shift,FF,u_stripe1 -> top -> u_stripe1,hold,101.26,3,0,"u_stripe1/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,FF,u_stripe2 -> top,hold,75.15,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[18]$_DFFE_PP_/D"
shift,FF,u_stripe2 -> top -> u_stripe2,hold,102.90,3,0,"u_stripe2/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,FF,u_stripe3 -> top,hold,96.67,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_valid$_DFFE_PP_/D"
shift,FF,u_stripe3 -> top -> u_stripe3,hold,101.05,3,0,"u_stripe3/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,FF,u_stripe4 -> top,hold,65.09,151,0,"u_stripe4/u_out_fifo.u_output.out_data[62]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[6]$_DFFE_PP_/D"
shift,FF,u_stripe4 -> top -> u_stripe4,hold,102.36,3,0,"u_stripe4/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,FF,u_stripe5 -> top,hold,66.03,151,0,"u_stripe5/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[37]$_DFFE_PP_/D"
shift,FF,u_stripe5 -> top -> u_stripe5,hold,101.08,3,0,"u_stripe5/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,FF,u_stripe6 -> top,hold,68.09,150,0,"u_stripe6/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[48]$_DFFE_PP_/D"
shift,FF,u_stripe6 -> top -> u_stripe6,hold,101.82,3,0,"u_stripe6/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
shift,FF,u_stripe7 -> top,hold,70.17,150,0,"u_stripe7/u_out_fifo.u_output.out_data[45]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[67]$_DFFE_PP_/D"
shift,FF,u_stripe7 -> top -> u_stripe7,hold,101.05,3,0,"u_stripe7/u_line_writer.wr_data[24]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[44]$_DFFE_PP_/SI"
