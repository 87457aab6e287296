mode,corner,scope,check,slack_ps,endpoints,failing,startpoint,endpoint
func,SS,u_stripe0,setup,19.45,20399,0,"u_stripe0/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe0/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,u_stripe1,setup,19.45,20399,0,"u_stripe1/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe1/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,u_stripe2,setup,19.45,20399,0,"u_stripe2/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe2/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,u_stripe3,setup,19.45,20399,0,"u_stripe3/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe3/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,u_stripe4,setup,19.45,20399,0,"u_stripe4/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe4/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,u_stripe5,setup,19.45,20399,0,"u_stripe5/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe5/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,u_stripe6,setup,19.45,20399,0,"u_stripe6/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe6/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,u_stripe7,setup,19.45,20399,0,"u_stripe7/u_row_banks.bank[9].u_sram.u_macro/rd_out[32]","u_stripe7/u_row_banks.rd_data[96]$_DFF_P_/D"
func,SS,top,setup,-70.44,7386,147,"u_reset_out.stage1$_DFF_PN0_/QN","pix_out_valid"
func,SS,u_stripe0,hold,27.96,20397,0,"u_stripe0/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,u_stripe1,hold,27.96,20397,0,"u_stripe1/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,u_stripe2,hold,27.96,20397,0,"u_stripe2/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,u_stripe3,hold,27.96,20397,0,"u_stripe3/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,u_stripe4,hold,27.96,20397,0,"u_stripe4/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,u_stripe5,hold,27.96,20397,0,"u_stripe5/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,u_stripe6,hold,27.96,20397,0,"u_stripe6/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,u_stripe7,hold,27.96,20397,0,"u_stripe7/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
func,SS,top,hold,22.52,7377,0,"u_merge3.u_output.out_data[21]$_DFFE_PP_/QN","u_merge3.u_output.spare_data[73]$_DFFE_PP_/SI"
func,SS,top -> u_stripe0,setup,129.49,216,0,"u_merge0.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe1,setup,130.94,216,0,"u_slice0.entry[78]$_DFFE_PP_/QN","u_stripe1/in_eof_q$_DFF_P_/D"
func,SS,top -> u_stripe2,setup,110.18,216,0,"u_slice1.entry[127]$_DFFE_PP_/QN","u_stripe2/in_data_q[39]$_DFF_P_/D"
func,SS,top -> u_stripe3,setup,136.86,216,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[23]$_DFF_P_/D"
func,SS,top -> u_stripe4,setup,31.38,216,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe4/in_data_q[12]$_DFF_P_/D"
func,SS,top -> u_stripe5,setup,33.87,216,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe5/in_data_q[12]$_DFF_P_/D"
func,SS,top -> u_stripe6,setup,73.85,216,0,"rst_pix_n","u_stripe6/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,SS,top -> u_stripe7,setup,71.57,216,0,"rst_pix_n","u_stripe7/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,SS,u_stripe0 -> top,setup,97.19,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[47]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top -> u_stripe0,setup,282.35,3,0,"u_stripe0/in_data_q[54]$_DFF_P_/QN","u_stripe0/in_data_q[56]$_DFF_P_/SI"
func,SS,u_stripe1 -> top,setup,143.88,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[11]$_DFFE_PP_/D"
func,SS,u_stripe1 -> top -> u_stripe1,setup,288.94,3,0,"u_stripe1/in_data_q[54]$_DFF_P_/QN","u_stripe1/in_data_q[56]$_DFF_P_/SI"
func,SS,u_stripe2 -> top,setup,132.60,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[51]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,setup,282.46,3,0,"u_stripe2/in_data_q[54]$_DFF_P_/QN","u_stripe2/in_data_q[56]$_DFF_P_/SI"
func,SS,u_stripe3 -> top,setup,129.33,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_data[20]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,setup,288.10,3,0,"u_stripe3/in_data_q[54]$_DFF_P_/QN","u_stripe3/in_data_q[56]$_DFF_P_/SI"
func,SS,u_stripe4 -> top,setup,93.95,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.in_ready$_DFF_P_/D"
func,SS,u_stripe4 -> top -> u_stripe4,setup,282.37,3,0,"u_stripe4/in_data_q[54]$_DFF_P_/QN","u_stripe4/in_data_q[56]$_DFF_P_/SI"
func,SS,u_stripe5 -> top,setup,121.03,151,0,"u_stripe5/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_upper_entry.out_data[20]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,setup,287.16,3,0,"u_stripe5/in_data_q[54]$_DFF_P_/QN","u_stripe5/in_data_q[56]$_DFF_P_/SI"
func,SS,u_stripe6 -> top,setup,124.44,150,0,"u_stripe6/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge3.u_lower_entry.out_data[21]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,setup,282.25,3,0,"u_stripe6/in_data_q[54]$_DFF_P_/QN","u_stripe6/in_data_q[56]$_DFF_P_/SI"
func,SS,u_stripe7 -> top,setup,141.22,150,0,"u_stripe7/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge3.u_upper_entry.out_data[15]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,setup,285.75,3,0,"u_stripe7/in_data_q[54]$_DFF_P_/QN","u_stripe7/in_data_q[56]$_DFF_P_/SI"
func,SS,top -> u_stripe0,hold,145.96,214,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe0/in_data_q[35]$_DFF_P_/D"
func,SS,top -> u_stripe1,hold,139.83,214,0,"u_slice0.entry[144]$_DFFE_PP_/QN","u_stripe1/in_data_q[56]$_DFF_P_/D"
func,SS,top -> u_stripe2,hold,160.45,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_sof_q$_DFF_P_/D"
func,SS,top -> u_stripe3,hold,128.06,214,0,"u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
func,SS,top -> u_stripe4,hold,156.77,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe4/cfg_max_rings_q[2]$_DFF_P_/D"
func,SS,top -> u_stripe5,hold,156.37,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe5/cfg_max_rings_q[2]$_DFF_P_/D"
func,SS,top -> u_stripe6,hold,177.22,214,0,"u_merge3.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
func,SS,top -> u_stripe7,hold,168.33,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top,hold,144.93,151,0,"u_stripe0/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[37]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top -> u_stripe0,hold,174.94,3,0,"u_stripe0/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,SS,u_stripe1 -> top,hold,154.27,151,0,"u_stripe1/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[37]$_DFFE_PP_/D"
func,SS,u_stripe1 -> top -> u_stripe1,hold,174.90,3,0,"u_stripe1/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,SS,u_stripe2 -> top,hold,111.87,151,0,"u_stripe2/u_out_fifo.u_output.out_data[52]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[17]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,hold,175.47,3,0,"u_stripe2/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,SS,u_stripe3 -> top,hold,109.54,151,0,"u_stripe3/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,hold,173.47,3,0,"u_stripe3/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,SS,u_stripe4 -> top,hold,109.23,151,0,"u_stripe4/u_out_fifo.u_output.out_data[64]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[8]$_DFFE_PP_/D"
func,SS,u_stripe4 -> top -> u_stripe4,hold,175.27,3,0,"u_stripe4/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,SS,u_stripe5 -> top,hold,116.14,151,0,"u_stripe5/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[0]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,hold,173.50,3,0,"u_stripe5/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,SS,u_stripe6 -> top,hold,95.36,150,0,"u_stripe6/u_out_fifo.u_output.out_data[41]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[63]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,hold,177.02,3,0,"u_stripe6/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,SS,u_stripe7 -> top,hold,96.99,150,0,"u_stripe7/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,hold,176.95,3,0,"u_stripe7/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe0,setup,162.32,20399,0,"u_stripe0/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe0/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,u_stripe1,setup,162.32,20399,0,"u_stripe1/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe1/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,u_stripe2,setup,162.31,20399,0,"u_stripe2/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe2/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,u_stripe3,setup,162.32,20399,0,"u_stripe3/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe3/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,u_stripe4,setup,162.32,20399,0,"u_stripe4/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe4/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,u_stripe5,setup,162.32,20399,0,"u_stripe5/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe5/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,u_stripe6,setup,162.32,20399,0,"u_stripe6/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe6/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,u_stripe7,setup,162.32,20399,0,"u_stripe7/u_row_banks.bank[9].u_sram.u_macro/rd_out[58]","u_stripe7/u_row_banks.rd_data[58]$_DFF_P_/D"
func,FF,top,setup,75.11,7386,0,"pix_out_ready","u_merge3.u_output.out_data[25]$_DFFE_PP_/D"
func,FF,u_stripe0,hold,7.66,20397,0,"u_stripe0/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,u_stripe1,hold,7.66,20397,0,"u_stripe1/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,u_stripe2,hold,7.66,20397,0,"u_stripe2/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,u_stripe3,hold,7.66,20397,0,"u_stripe3/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,u_stripe4,hold,7.66,20397,0,"u_stripe4/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,u_stripe5,hold,7.66,20397,0,"u_stripe5/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,u_stripe6,hold,7.66,20397,0,"u_stripe6/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,u_stripe7,hold,7.66,20397,0,"u_stripe7/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
func,FF,top,hold,-2.20,7377,2,"u_merge3.u_output.out_data[32]$_DFFE_PP_/QN","pix_out_data[4]"
func,FF,top -> u_stripe0,setup,384.30,216,0,"u_merge0.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.spare_data[30]$_DFFE_PP_/D"
func,FF,top -> u_stripe1,setup,372.24,216,0,"u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.spare_data[30]$_DFFE_PP_/D"
func,FF,top -> u_stripe2,setup,381.08,216,0,"u_merge1.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.spare_data[30]$_DFFE_PP_/D"
func,FF,top -> u_stripe3,setup,409.20,216,0,"rst_pix_n","u_stripe3/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe4,setup,330.16,216,0,"rst_pix_n","u_stripe4/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe5,setup,323.79,216,0,"rst_pix_n","u_stripe5/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe6,setup,266.65,216,0,"rst_pix_n","u_stripe6/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe7,setup,264.37,216,0,"rst_pix_n","u_stripe7/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,u_stripe0 -> top,setup,346.45,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[47]$_DFFE_PP_/D"
func,FF,u_stripe0 -> top -> u_stripe0,setup,433.31,3,0,"u_stripe0/in_data_q[54]$_DFF_P_/QN","u_stripe0/in_data_q[56]$_DFF_P_/SI"
func,FF,u_stripe1 -> top,setup,356.01,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[11]$_DFFE_PP_/D"
func,FF,u_stripe1 -> top -> u_stripe1,setup,436.91,3,0,"u_stripe1/in_data_q[54]$_DFF_P_/QN","u_stripe1/in_data_q[56]$_DFF_P_/SI"
func,FF,u_stripe2 -> top,setup,343.94,151,0,"u_stripe2/in_ready_q$_DFF_P_/QN","u_slice1.read_side$_DFF_P_/D"
func,FF,u_stripe2 -> top -> u_stripe2,setup,433.36,3,0,"u_stripe2/in_data_q[54]$_DFF_P_/QN","u_stripe2/in_data_q[56]$_DFF_P_/SI"
func,FF,u_stripe3 -> top,setup,343.91,151,0,"u_stripe3/in_ready_q$_DFF_P_/QN","u_slice1.read_side$_DFF_P_/D"
func,FF,u_stripe3 -> top -> u_stripe3,setup,436.47,3,0,"u_stripe3/in_data_q[54]$_DFF_P_/QN","u_stripe3/in_data_q[56]$_DFF_P_/SI"
func,FF,u_stripe4 -> top,setup,285.67,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.read_pixel_side$_DFF_P_/D"
func,FF,u_stripe4 -> top -> u_stripe4,setup,433.32,3,0,"u_stripe4/in_data_q[54]$_DFF_P_/QN","u_stripe4/in_data_q[56]$_DFF_P_/SI"
func,FF,u_stripe5 -> top,setup,303.94,151,0,"u_stripe5/in_ready_q$_DFF_P_/QN","u_slice2.in_ready$_DFF_P_/D"
func,FF,u_stripe5 -> top -> u_stripe5,setup,436.06,3,0,"u_stripe5/in_data_q[54]$_DFF_P_/QN","u_stripe5/in_data_q[56]$_DFF_P_/SI"
func,FF,u_stripe6 -> top,setup,331.18,150,0,"u_stripe6/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,FF,u_stripe6 -> top -> u_stripe6,setup,433.26,3,0,"u_stripe6/in_data_q[54]$_DFF_P_/QN","u_stripe6/in_data_q[56]$_DFF_P_/SI"
func,FF,u_stripe7 -> top,setup,323.84,150,0,"u_stripe7/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,FF,u_stripe7 -> top -> u_stripe7,setup,435.33,3,0,"u_stripe7/in_data_q[54]$_DFF_P_/QN","u_stripe7/in_data_q[56]$_DFF_P_/SI"
func,FF,top -> u_stripe0,hold,35.38,214,0,"u_slice0.entry[34]$_DFFE_PP_/QN","u_stripe0/in_data_q[22]$_DFF_P_/D"
func,FF,top -> u_stripe1,hold,23.04,214,0,"u_slice0.entry[144]$_DFFE_PP_/QN","u_stripe1/in_data_q[56]$_DFF_P_/D"
func,FF,top -> u_stripe2,hold,38.64,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_eol_q$_DFF_P_/D"
func,FF,top -> u_stripe3,hold,26.56,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[19]$_DFF_P_/D"
func,FF,top -> u_stripe4,hold,45.23,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe4/cfg_max_rings_q[2]$_DFF_P_/D"
func,FF,top -> u_stripe5,hold,44.74,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe5/cfg_max_rings_q[2]$_DFF_P_/D"
func,FF,top -> u_stripe6,hold,60.15,214,0,"u_slice3.lower_done$_DFF_P_/QN","u_stripe6/in_valid_q$_SDFF_PP0_/D"
func,FF,top -> u_stripe7,hold,51.82,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
func,FF,u_stripe0 -> top,hold,91.32,151,0,"u_stripe0/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[37]$_DFFE_PP_/D"
func,FF,u_stripe0 -> top -> u_stripe0,hold,76.05,3,0,"u_stripe0/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe1 -> top,hold,93.61,151,0,"u_stripe1/u_out_fifo.u_output.out_data[31]$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_data[53]$_DFFE_PP_/D"
func,FF,u_stripe1 -> top -> u_stripe1,hold,76.01,3,0,"u_stripe1/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe2 -> top,hold,71.82,151,0,"u_stripe2/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[64]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,hold,76.31,3,0,"u_stripe2/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe3 -> top,hold,72.00,151,0,"u_stripe3/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,hold,75.50,3,0,"u_stripe3/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe4 -> top,hold,70.66,151,0,"u_stripe4/u_out_fifo.u_output.out_data[16]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[38]$_DFFE_PP_/D"
func,FF,u_stripe4 -> top -> u_stripe4,hold,76.19,3,0,"u_stripe4/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe5 -> top,hold,74.32,151,0,"u_stripe5/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[0]$_DFFE_PP_/D"
func,FF,u_stripe5 -> top -> u_stripe5,hold,75.43,3,0,"u_stripe5/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe6 -> top,hold,65.02,150,0,"u_stripe6/u_out_fifo.u_output.out_data[41]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[63]$_DFFE_PP_/D"
func,FF,u_stripe6 -> top -> u_stripe6,hold,77.19,3,0,"u_stripe6/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
func,FF,u_stripe7 -> top,hold,62.02,150,0,"u_stripe7/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
func,FF,u_stripe7 -> top -> u_stripe7,hold,77.15,3,0,"u_stripe7/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe0,setup,7546.85,20399,0,"scan_in[0]","u_stripe0/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe1,setup,7577.62,20399,0,"scan_in[1]","u_stripe1/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe2,setup,7311.81,20399,0,"scan_in[2]","u_stripe2/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe3,setup,7355.53,20399,0,"scan_in[3]","u_stripe3/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe4,setup,6951.24,20399,0,"scan_in[4]","u_stripe4/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe5,setup,7087.09,20399,0,"scan_in[5]","u_stripe5/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe6,setup,6615.02,20399,0,"scan_in[6]","u_stripe6/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe7,setup,6815.59,20399,0,"scan_in[7]","u_stripe7/in_data_q[53]$_DFF_P_/SI"
shift,SS,top,setup,6733.26,7386,0,"u_stripe1/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[1]"
shift,SS,u_stripe0,hold,27.96,20397,0,"u_stripe0/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,u_stripe1,hold,27.96,20397,0,"u_stripe1/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,u_stripe2,hold,27.96,20397,0,"u_stripe2/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,u_stripe3,hold,27.96,20397,0,"u_stripe3/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,u_stripe4,hold,27.96,20397,0,"u_stripe4/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,u_stripe5,hold,27.96,20397,0,"u_stripe5/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,u_stripe6,hold,27.96,20397,0,"u_stripe6/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,u_stripe7,hold,27.96,20397,0,"u_stripe7/u_row_banks.rd_data[56]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[3].u_lane.s1_coc[2]$_DFF_P_/SI"
shift,SS,top,hold,22.52,7377,0,"u_merge3.u_output.out_data[21]$_DFFE_PP_/QN","u_merge3.u_output.spare_data[73]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe0,setup,7546.85,563,0,"scan_in[0]","u_stripe0/in_data_q[53]$_DFF_P_/SI"
shift,SS,top -> u_stripe1,setup,7577.62,563,0,"scan_in[1]","u_stripe1/in_data_q[53]$_DFF_P_/SI"
shift,SS,top -> u_stripe2,setup,7311.81,563,0,"scan_in[2]","u_stripe2/in_data_q[53]$_DFF_P_/SI"
shift,SS,top -> u_stripe3,setup,7355.53,563,0,"scan_in[3]","u_stripe3/in_data_q[53]$_DFF_P_/SI"
shift,SS,top -> u_stripe4,setup,6951.24,563,0,"scan_in[4]","u_stripe4/in_data_q[53]$_DFF_P_/SI"
shift,SS,top -> u_stripe5,setup,7087.09,563,0,"scan_in[5]","u_stripe5/in_data_q[53]$_DFF_P_/SI"
shift,SS,top -> u_stripe6,setup,6615.02,563,0,"scan_in[6]","u_stripe6/in_data_q[53]$_DFF_P_/SI"
shift,SS,top -> u_stripe7,setup,6815.59,563,0,"scan_in[7]","u_stripe7/in_data_q[53]$_DFF_P_/SI"
shift,SS,u_stripe0 -> top,setup,6889.70,151,0,"u_stripe0/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[0]"
shift,SS,u_stripe0 -> top -> u_stripe0,setup,9615.65,3,0,"u_stripe0/in_data_q[54]$_DFF_P_/QN","u_stripe0/in_data_q[56]$_DFF_P_/SI"
shift,SS,u_stripe1 -> top,setup,6733.26,151,0,"u_stripe1/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[1]"
shift,SS,u_stripe1 -> top -> u_stripe1,setup,9622.25,3,0,"u_stripe1/in_data_q[54]$_DFF_P_/QN","u_stripe1/in_data_q[56]$_DFF_P_/SI"
shift,SS,u_stripe2 -> top,setup,7124.42,151,0,"u_stripe2/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[2]"
shift,SS,u_stripe2 -> top -> u_stripe2,setup,9615.76,3,0,"u_stripe2/in_data_q[54]$_DFF_P_/QN","u_stripe2/in_data_q[56]$_DFF_P_/SI"
shift,SS,u_stripe3 -> top,setup,6918.49,151,0,"u_stripe3/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[3]"
shift,SS,u_stripe3 -> top -> u_stripe3,setup,9621.40,3,0,"u_stripe3/in_data_q[54]$_DFF_P_/QN","u_stripe3/in_data_q[56]$_DFF_P_/SI"
shift,SS,u_stripe4 -> top,setup,7320.87,151,0,"u_stripe4/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[4]"
shift,SS,u_stripe4 -> top -> u_stripe4,setup,9615.67,3,0,"u_stripe4/in_data_q[54]$_DFF_P_/QN","u_stripe4/in_data_q[56]$_DFF_P_/SI"
shift,SS,u_stripe5 -> top,setup,7296.06,151,0,"u_stripe5/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[5]"
shift,SS,u_stripe5 -> top -> u_stripe5,setup,9620.46,3,0,"u_stripe5/in_data_q[54]$_DFF_P_/QN","u_stripe5/in_data_q[56]$_DFF_P_/SI"
shift,SS,u_stripe6 -> top,setup,7584.84,150,0,"u_stripe6/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[6]"
shift,SS,u_stripe6 -> top -> u_stripe6,setup,9615.55,3,0,"u_stripe6/in_data_q[54]$_DFF_P_/QN","u_stripe6/in_data_q[56]$_DFF_P_/SI"
shift,SS,u_stripe7 -> top,setup,7548.61,150,0,"u_stripe7/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[7]"
shift,SS,u_stripe7 -> top -> u_stripe7,setup,9619.05,3,0,"u_stripe7/in_data_q[54]$_DFF_P_/QN","u_stripe7/in_data_q[56]$_DFF_P_/SI"
shift,SS,top -> u_stripe0,hold,145.96,214,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe0/in_data_q[35]$_DFF_P_/D"
shift,SS,top -> u_stripe1,hold,139.83,214,0,"u_slice0.entry[144]$_DFFE_PP_/QN","u_stripe1/in_data_q[56]$_DFF_P_/D"
shift,SS,top -> u_stripe2,hold,160.45,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_sof_q$_DFF_P_/D"
shift,SS,top -> u_stripe3,hold,128.06,214,0,"u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
shift,SS,top -> u_stripe4,hold,156.77,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe4/cfg_max_rings_q[2]$_DFF_P_/D"
shift,SS,top -> u_stripe5,hold,156.37,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe5/cfg_max_rings_q[2]$_DFF_P_/D"
shift,SS,top -> u_stripe6,hold,177.22,214,0,"u_merge3.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
shift,SS,top -> u_stripe7,hold,168.33,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
shift,SS,u_stripe0 -> top,hold,144.93,151,0,"u_stripe0/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[37]$_DFFE_PP_/D"
shift,SS,u_stripe0 -> top -> u_stripe0,hold,174.94,3,0,"u_stripe0/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe1 -> top,hold,154.27,151,0,"u_stripe1/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[37]$_DFFE_PP_/D"
shift,SS,u_stripe1 -> top -> u_stripe1,hold,174.90,3,0,"u_stripe1/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe2 -> top,hold,111.87,151,0,"u_stripe2/u_out_fifo.u_output.out_data[52]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[17]$_DFFE_PP_/D"
shift,SS,u_stripe2 -> top -> u_stripe2,hold,175.47,3,0,"u_stripe2/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe3 -> top,hold,109.54,151,0,"u_stripe3/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
shift,SS,u_stripe3 -> top -> u_stripe3,hold,173.47,3,0,"u_stripe3/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe4 -> top,hold,109.23,151,0,"u_stripe4/u_out_fifo.u_output.out_data[64]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[8]$_DFFE_PP_/D"
shift,SS,u_stripe4 -> top -> u_stripe4,hold,175.27,3,0,"u_stripe4/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe5 -> top,hold,116.14,151,0,"u_stripe5/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[0]$_DFFE_PP_/D"
shift,SS,u_stripe5 -> top -> u_stripe5,hold,173.50,3,0,"u_stripe5/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe6 -> top,hold,95.36,150,0,"u_stripe6/u_out_fifo.u_output.out_data[41]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[63]$_DFFE_PP_/D"
shift,SS,u_stripe6 -> top -> u_stripe6,hold,177.02,3,0,"u_stripe6/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,SS,u_stripe7 -> top,hold,96.99,150,0,"u_stripe7/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
shift,SS,u_stripe7 -> top -> u_stripe7,hold,176.95,3,0,"u_stripe7/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe0,setup,7742.26,20399,0,"scan_in[0]","u_stripe0/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe1,setup,7759.39,20399,0,"scan_in[1]","u_stripe1/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe2,setup,7620.17,20399,0,"scan_in[2]","u_stripe2/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe3,setup,7633.51,20399,0,"scan_in[3]","u_stripe3/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe4,setup,7407.90,20399,0,"scan_in[4]","u_stripe4/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe5,setup,7499.61,20399,0,"scan_in[5]","u_stripe5/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe6,setup,7220.23,20399,0,"scan_in[6]","u_stripe6/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe7,setup,7339.17,20399,0,"scan_in[7]","u_stripe7/in_data_q[53]$_DFF_P_/SI"
shift,FF,top,setup,7285.25,7386,0,"u_stripe1/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe0,hold,7.66,20397,0,"u_stripe0/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,u_stripe1,hold,7.66,20397,0,"u_stripe1/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,u_stripe2,hold,7.66,20397,0,"u_stripe2/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,u_stripe3,hold,7.66,20397,0,"u_stripe3/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,u_stripe4,hold,7.66,20397,0,"u_stripe4/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,u_stripe5,hold,7.66,20397,0,"u_stripe5/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,u_stripe6,hold,7.66,20397,0,"u_stripe6/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,u_stripe7,hold,7.66,20397,0,"u_stripe7/u_row_banks.rd_data[49]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[0].u_lane.s1_own_weight[4]$_DFF_P_/SI"
shift,FF,top,hold,-2.20,7377,2,"u_merge3.u_output.out_data[32]$_DFFE_PP_/QN","pix_out_data[4]"
shift,FF,top -> u_stripe0,setup,7742.26,563,0,"scan_in[0]","u_stripe0/in_data_q[53]$_DFF_P_/SI"
shift,FF,top -> u_stripe1,setup,7759.39,563,0,"scan_in[1]","u_stripe1/in_data_q[53]$_DFF_P_/SI"
shift,FF,top -> u_stripe2,setup,7620.17,563,0,"scan_in[2]","u_stripe2/in_data_q[53]$_DFF_P_/SI"
shift,FF,top -> u_stripe3,setup,7633.51,563,0,"scan_in[3]","u_stripe3/in_data_q[53]$_DFF_P_/SI"
shift,FF,top -> u_stripe4,setup,7407.90,563,0,"scan_in[4]","u_stripe4/in_data_q[53]$_DFF_P_/SI"
shift,FF,top -> u_stripe5,setup,7499.61,563,0,"scan_in[5]","u_stripe5/in_data_q[53]$_DFF_P_/SI"
shift,FF,top -> u_stripe6,setup,7220.23,563,0,"scan_in[6]","u_stripe6/in_data_q[53]$_DFF_P_/SI"
shift,FF,top -> u_stripe7,setup,7339.17,563,0,"scan_in[7]","u_stripe7/in_data_q[53]$_DFF_P_/SI"
shift,FF,u_stripe0 -> top,setup,7407.36,151,0,"u_stripe0/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[0]"
shift,FF,u_stripe0 -> top -> u_stripe0,setup,9766.61,3,0,"u_stripe0/in_data_q[54]$_DFF_P_/QN","u_stripe0/in_data_q[56]$_DFF_P_/SI"
shift,FF,u_stripe1 -> top,setup,7285.25,151,0,"u_stripe1/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe1 -> top -> u_stripe1,setup,9770.21,3,0,"u_stripe1/in_data_q[54]$_DFF_P_/QN","u_stripe1/in_data_q[56]$_DFF_P_/SI"
shift,FF,u_stripe2 -> top,setup,7489.64,151,0,"u_stripe2/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[2]"
shift,FF,u_stripe2 -> top -> u_stripe2,setup,9766.66,3,0,"u_stripe2/in_data_q[54]$_DFF_P_/QN","u_stripe2/in_data_q[56]$_DFF_P_/SI"
shift,FF,u_stripe3 -> top,setup,7387.40,151,0,"u_stripe3/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[3]"
shift,FF,u_stripe3 -> top -> u_stripe3,setup,9769.77,3,0,"u_stripe3/in_data_q[54]$_DFF_P_/QN","u_stripe3/in_data_q[56]$_DFF_P_/SI"
shift,FF,u_stripe4 -> top,setup,7614.58,151,0,"u_stripe4/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[4]"
shift,FF,u_stripe4 -> top -> u_stripe4,setup,9766.62,3,0,"u_stripe4/in_data_q[54]$_DFF_P_/QN","u_stripe4/in_data_q[56]$_DFF_P_/SI"
shift,FF,u_stripe5 -> top,setup,7591.30,151,0,"u_stripe5/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[5]"
shift,FF,u_stripe5 -> top -> u_stripe5,setup,9769.36,3,0,"u_stripe5/in_data_q[54]$_DFF_P_/QN","u_stripe5/in_data_q[56]$_DFF_P_/SI"
shift,FF,u_stripe6 -> top,setup,7755.63,150,0,"u_stripe6/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[6]"
shift,FF,u_stripe6 -> top -> u_stripe6,setup,9766.56,3,0,"u_stripe6/in_data_q[54]$_DFF_P_/QN","u_stripe6/in_data_q[56]$_DFF_P_/SI"
shift,FF,u_stripe7 -> top,setup,7745.19,150,0,"u_stripe7/u_out_fifo.entries[13].word[21]$_DFF_P_/QN","scan_out[7]"
shift,FF,u_stripe7 -> top -> u_stripe7,setup,9768.63,3,0,"u_stripe7/in_data_q[54]$_DFF_P_/QN","u_stripe7/in_data_q[56]$_DFF_P_/SI"
shift,FF,top -> u_stripe0,hold,35.38,214,0,"u_slice0.entry[34]$_DFFE_PP_/QN","u_stripe0/in_data_q[22]$_DFF_P_/D"
shift,FF,top -> u_stripe1,hold,23.04,214,0,"u_slice0.entry[144]$_DFFE_PP_/QN","u_stripe1/in_data_q[56]$_DFF_P_/D"
shift,FF,top -> u_stripe2,hold,38.64,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_eol_q$_DFF_P_/D"
shift,FF,top -> u_stripe3,hold,26.56,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[19]$_DFF_P_/D"
shift,FF,top -> u_stripe4,hold,45.23,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe4/cfg_max_rings_q[2]$_DFF_P_/D"
shift,FF,top -> u_stripe5,hold,44.74,214,0,"u_slice2.rings[2]$_DFF_P_/QN","u_stripe5/cfg_max_rings_q[2]$_DFF_P_/D"
shift,FF,top -> u_stripe6,hold,60.15,214,0,"u_slice3.lower_done$_DFF_P_/QN","u_stripe6/in_valid_q$_SDFF_PP0_/D"
shift,FF,top -> u_stripe7,hold,51.82,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/D"
shift,FF,u_stripe0 -> top,hold,91.32,151,0,"u_stripe0/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[37]$_DFFE_PP_/D"
shift,FF,u_stripe0 -> top -> u_stripe0,hold,76.04,3,0,"u_stripe0/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe1 -> top,hold,93.61,151,0,"u_stripe1/u_out_fifo.u_output.out_data[31]$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_data[53]$_DFFE_PP_/D"
shift,FF,u_stripe1 -> top -> u_stripe1,hold,76.00,3,0,"u_stripe1/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe2 -> top,hold,71.82,151,0,"u_stripe2/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[64]$_DFFE_PP_/D"
shift,FF,u_stripe2 -> top -> u_stripe2,hold,76.30,3,0,"u_stripe2/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe3 -> top,hold,72.00,151,0,"u_stripe3/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
shift,FF,u_stripe3 -> top -> u_stripe3,hold,75.49,3,0,"u_stripe3/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe4 -> top,hold,70.66,151,0,"u_stripe4/u_out_fifo.u_output.out_data[16]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[38]$_DFFE_PP_/D"
shift,FF,u_stripe4 -> top -> u_stripe4,hold,76.18,3,0,"u_stripe4/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe5 -> top,hold,74.32,151,0,"u_stripe5/u_out_fifo.u_output.out_data[69]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[0]$_DFFE_PP_/D"
shift,FF,u_stripe5 -> top -> u_stripe5,hold,75.42,3,0,"u_stripe5/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe6 -> top,hold,65.02,150,0,"u_stripe6/u_out_fifo.u_output.out_data[41]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[63]$_DFFE_PP_/D"
shift,FF,u_stripe6 -> top -> u_stripe6,hold,77.18,3,0,"u_stripe6/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
shift,FF,u_stripe7 -> top,hold,62.02,150,0,"u_stripe7/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[64]$_DFFE_PP_/D"
shift,FF,u_stripe7 -> top -> u_stripe7,hold,77.14,3,0,"u_stripe7/u_line_writer.wr_data[76]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[43]$_DFFE_PP_/SI"
