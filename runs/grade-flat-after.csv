mode,corner,scope,check,slack_ps,endpoints,failing,startpoint,endpoint
func,SS,u_stripe0,setup,26.93,20399,0,"u_stripe0/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe0/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,u_stripe1,setup,26.93,20399,0,"u_stripe1/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe1/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,u_stripe2,setup,26.93,20399,0,"u_stripe2/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe2/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,u_stripe3,setup,26.93,20399,0,"u_stripe3/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe3/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,u_stripe4,setup,26.93,20399,0,"u_stripe4/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe4/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,u_stripe5,setup,26.93,20399,0,"u_stripe5/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe5/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,u_stripe6,setup,26.93,20399,0,"u_stripe6/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe6/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,u_stripe7,setup,26.93,20399,0,"u_stripe7/u_normalizer.fore_digits[24]$_DFF_P_/QN","u_stripe7/u_normalizer.fore_sum[32]$_DFF_P_/D"
func,SS,top,setup,12.94,7698,0,"u_stripe1/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[64]$_DFFE_PP_/D"
func,SS,u_stripe0,hold,29.40,20397,0,"u_stripe0/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,u_stripe1,hold,29.40,20397,0,"u_stripe1/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,u_stripe2,hold,29.40,20397,0,"u_stripe2/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,u_stripe3,hold,29.40,20397,0,"u_stripe3/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,u_stripe4,hold,29.40,20397,0,"u_stripe4/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,u_stripe5,hold,29.40,20397,0,"u_stripe5/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,u_stripe6,hold,29.40,20397,0,"u_stripe6/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,u_stripe7,hold,29.40,20397,0,"u_stripe7/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
func,SS,top,hold,17.32,7689,0,"u_merge3.u_lower_entry.out_valid$_DFFE_PP_/QN","u_merge3.u_output.spare_data[60]$_DFFE_PP_/SI"
func,SS,top -> u_stripe0,setup,85.34,216,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe0/in_data_q[32]$_DFF_P_/D"
func,SS,top -> u_stripe1,setup,86.95,216,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe1/in_data_q[32]$_DFF_P_/D"
func,SS,top -> u_stripe2,setup,81.04,216,0,"u_merge1.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe3,setup,76.48,216,0,"u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.spare_valid$_DFFE_PP_/D"
func,SS,top -> u_stripe4,setup,47.19,216,0,"u_slice2.entry[65]$_DFFE_PP_/QN","u_stripe4/in_data_q[53]$_DFF_P_/D"
func,SS,top -> u_stripe5,setup,49.24,216,0,"u_slice2.entry[65]$_DFFE_PP_/QN","u_stripe5/in_data_q[53]$_DFF_P_/D"
func,SS,top -> u_stripe6,setup,28.75,216,0,"u_slice3.read_side$_DFF_P_/QN","u_stripe6/in_sof_q$_DFF_P_/D"
func,SS,top -> u_stripe7,setup,30.96,216,0,"u_slice3.entry[148]$_DFFE_PP_/QN","u_stripe7/in_data_q[60]$_DFF_P_/D"
func,SS,u_stripe0 -> top,setup,49.39,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.out_data[69]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top -> u_stripe0,setup,191.24,3,0,"u_stripe0/in_data_q[49]$_DFF_P_/QN","u_stripe0/in_data_q[55]$_DFF_P_/SI"
func,SS,u_stripe1 -> top,setup,12.94,151,0,"u_stripe1/u_out_fifo.u_output.out_data[42]$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[64]$_DFFE_PP_/D"
func,SS,u_stripe1 -> top -> u_stripe1,setup,189.79,3,0,"u_stripe1/in_data_q[49]$_DFF_P_/QN","u_stripe1/in_data_q[55]$_DFF_P_/SI"
func,SS,u_stripe2 -> top,setup,54.86,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[45]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,setup,190.30,3,0,"u_stripe2/in_data_q[49]$_DFF_P_/QN","u_stripe2/in_data_q[55]$_DFF_P_/SI"
func,SS,u_stripe3 -> top,setup,44.71,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_data[45]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,setup,194.90,3,0,"u_stripe3/in_data_q[49]$_DFF_P_/QN","u_stripe3/in_data_q[55]$_DFF_P_/SI"
func,SS,u_stripe4 -> top,setup,105.86,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.read_pixel_side$_DFF_P_/D"
func,SS,u_stripe4 -> top -> u_stripe4,setup,191.36,3,0,"u_stripe4/in_data_q[49]$_DFF_P_/QN","u_stripe4/in_data_q[55]$_DFF_P_/SI"
func,SS,u_stripe5 -> top,setup,136.58,151,0,"u_stripe5/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[30]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,setup,194.76,3,0,"u_stripe5/in_data_q[49]$_DFF_P_/QN","u_stripe5/in_data_q[55]$_DFF_P_/SI"
func,SS,u_stripe6 -> top,setup,92.60,150,0,"u_stripe6/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,SS,u_stripe6 -> top -> u_stripe6,setup,191.38,3,0,"u_stripe6/in_data_q[49]$_DFF_P_/QN","u_stripe6/in_data_q[55]$_DFF_P_/SI"
func,SS,u_stripe7 -> top,setup,81.32,150,0,"u_stripe7/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,SS,u_stripe7 -> top -> u_stripe7,setup,194.32,3,0,"u_stripe7/in_data_q[49]$_DFF_P_/QN","u_stripe7/in_data_q[55]$_DFF_P_/SI"
func,SS,top -> u_stripe0,hold,192.71,214,0,"scan_in[0]","u_stripe0/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
func,SS,top -> u_stripe1,hold,157.67,214,0,"scan_in[1]","u_stripe1/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
func,SS,top -> u_stripe2,hold,171.01,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe2/in_data_q[42]$_DFF_P_/D"
func,SS,top -> u_stripe3,hold,158.66,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[54]$_DFF_P_/D"
func,SS,top -> u_stripe4,hold,192.07,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_data[10]$_DFFE_PP_/D"
func,SS,top -> u_stripe5,hold,201.27,214,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe5/in_data_q[60]$_DFF_P_/D"
func,SS,top -> u_stripe6,hold,241.51,214,0,"u_slice3.entry[127]$_DFFE_PP_/QN","u_stripe6/in_data_q[39]$_DFF_P_/D"
func,SS,top -> u_stripe7,hold,239.52,214,0,"u_slice3.entry[127]$_DFFE_PP_/QN","u_stripe7/in_data_q[39]$_DFF_P_/D"
func,SS,u_stripe0 -> top,hold,198.11,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
func,SS,u_stripe0 -> top -> u_stripe0,hold,230.06,3,0,"u_stripe0/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,SS,u_stripe1 -> top,hold,195.66,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
func,SS,u_stripe1 -> top -> u_stripe1,hold,226.12,3,0,"u_stripe1/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,SS,u_stripe2 -> top,hold,124.82,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,hold,231.70,3,0,"u_stripe2/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,SS,u_stripe3 -> top,hold,107.11,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,hold,229.90,3,0,"u_stripe3/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,SS,u_stripe4 -> top,hold,60.06,151,0,"u_stripe4/u_out_fifo.u_output.out_data[28]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[50]$_DFFE_PP_/D"
func,SS,u_stripe4 -> top -> u_stripe4,hold,229.73,3,0,"u_stripe4/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,SS,u_stripe5 -> top,hold,64.31,151,0,"u_stripe5/u_out_fifo.u_output.out_data[28]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[50]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,hold,227.16,3,0,"u_stripe5/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,SS,u_stripe6 -> top,hold,94.93,150,0,"u_stripe6/u_out_fifo.u_output.out_data[20]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[42]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,hold,229.73,3,0,"u_stripe6/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,SS,u_stripe7 -> top,hold,92.09,150,0,"u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[14]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,hold,229.92,3,0,"u_stripe7/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe0,setup,139.80,20399,0,"u_stripe0/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe0/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,u_stripe1,setup,139.80,20399,0,"u_stripe1/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe1/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,u_stripe2,setup,139.80,20399,0,"u_stripe2/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe2/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,u_stripe3,setup,139.80,20399,0,"u_stripe3/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe3/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,u_stripe4,setup,139.80,20399,0,"u_stripe4/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe4/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,u_stripe5,setup,139.80,20399,0,"u_stripe5/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe5/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,u_stripe6,setup,139.80,20399,0,"u_stripe6/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe6/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,u_stripe7,setup,139.80,20399,0,"u_stripe7/u_row_banks.bank[3].u_sram.u_macro/rd_out[41]","u_stripe7/u_row_banks.rd_data[105]$_DFF_P_/D"
func,FF,top,setup,137.51,7698,0,"u_port_out.read_slot$_DFFE_PP_/QN","pix_out_valid"
func,FF,u_stripe0,hold,11.31,20397,0,"u_stripe0/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,u_stripe1,hold,11.31,20397,0,"u_stripe1/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,u_stripe2,hold,11.31,20397,0,"u_stripe2/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,u_stripe3,hold,11.31,20397,0,"u_stripe3/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,u_stripe4,hold,11.31,20397,0,"u_stripe4/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,u_stripe5,hold,11.31,20397,0,"u_stripe5/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,u_stripe6,hold,11.31,20397,0,"u_stripe6/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,u_stripe7,hold,11.31,20397,0,"u_stripe7/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
func,FF,top,hold,5.55,7689,0,"u_merge3.u_lower_entry.out_valid$_DFFE_PP_/QN","u_merge3.u_output.spare_data[60]$_DFFE_PP_/SI"
func,FF,top -> u_stripe0,setup,340.09,216,0,"u_merge0.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/D"
func,FF,top -> u_stripe1,setup,324.93,216,0,"u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/D"
func,FF,top -> u_stripe2,setup,328.20,216,0,"u_merge1.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/D"
func,FF,top -> u_stripe3,setup,328.70,216,0,"u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/D"
func,FF,top -> u_stripe4,setup,301.29,216,0,"rst_pix_n","u_stripe4/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe5,setup,299.09,216,0,"rst_pix_n","u_stripe5/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe6,setup,234.18,216,0,"rst_pix_n","u_stripe6/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,top -> u_stripe7,setup,224.97,216,0,"rst_pix_n","u_stripe7/u_reset_sync.stage0$_DFF_PN0_/RESETN"
func,FF,u_stripe0 -> top,setup,236.59,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.out_data[55]$_DFFE_PP_/D"
func,FF,u_stripe0 -> top -> u_stripe0,setup,379.66,3,0,"u_stripe0/in_data_q[49]$_DFF_P_/QN","u_stripe0/in_data_q[55]$_DFF_P_/SI"
func,FF,u_stripe1 -> top,setup,200.72,151,0,"u_stripe1/u_out_fifo.u_output.out_data[12]$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_data[34]$_DFFE_PP_/D"
func,FF,u_stripe1 -> top -> u_stripe1,setup,378.83,3,0,"u_stripe1/in_data_q[49]$_DFF_P_/QN","u_stripe1/in_data_q[55]$_DFF_P_/SI"
func,FF,u_stripe2 -> top,setup,265.49,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.out_data[45]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,setup,379.13,3,0,"u_stripe2/in_data_q[49]$_DFF_P_/QN","u_stripe2/in_data_q[55]$_DFF_P_/SI"
func,FF,u_stripe3 -> top,setup,258.70,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_data[45]$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,setup,381.81,3,0,"u_stripe3/in_data_q[49]$_DFF_P_/QN","u_stripe3/in_data_q[55]$_DFF_P_/SI"
func,FF,u_stripe4 -> top,setup,297.89,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.read_pixel_side$_DFF_P_/D"
func,FF,u_stripe4 -> top -> u_stripe4,setup,379.73,3,0,"u_stripe4/in_data_q[49]$_DFF_P_/QN","u_stripe4/in_data_q[55]$_DFF_P_/SI"
func,FF,u_stripe5 -> top,setup,311.63,151,0,"u_stripe5/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[37]$_DFFE_PP_/D"
func,FF,u_stripe5 -> top -> u_stripe5,setup,381.74,3,0,"u_stripe5/in_data_q[49]$_DFF_P_/QN","u_stripe5/in_data_q[55]$_DFF_P_/SI"
func,FF,u_stripe6 -> top,setup,283.24,150,0,"u_stripe6/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,FF,u_stripe6 -> top -> u_stripe6,setup,379.74,3,0,"u_stripe6/in_data_q[49]$_DFF_P_/QN","u_stripe6/in_data_q[55]$_DFF_P_/SI"
func,FF,u_stripe7 -> top,setup,268.72,150,0,"u_stripe7/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,FF,u_stripe7 -> top -> u_stripe7,setup,381.49,3,0,"u_stripe7/in_data_q[49]$_DFF_P_/QN","u_stripe7/in_data_q[55]$_DFF_P_/SI"
func,FF,top -> u_stripe0,hold,48.57,214,0,"u_slice0.rings[0]$_DFF_P_/QN","u_stripe0/cfg_max_rings_q[0]$_DFF_P_/D"
func,FF,top -> u_stripe1,hold,44.66,214,0,"u_slice0.rings[0]$_DFF_P_/QN","u_stripe1/cfg_max_rings_q[0]$_DFF_P_/D"
func,FF,top -> u_stripe2,hold,41.04,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe2/in_data_q[42]$_DFF_P_/D"
func,FF,top -> u_stripe3,hold,34.05,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[10]$_DFF_P_/D"
func,FF,top -> u_stripe4,hold,58.57,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_data[13]$_DFFE_PP_/D"
func,FF,top -> u_stripe5,hold,57.63,214,0,"u_slice2.upper_done$_DFF_P_/QN","u_stripe5/in_valid_q$_SDFF_PP0_/D"
func,FF,top -> u_stripe6,hold,80.24,214,0,"u_slice3.rings[1]$_DFF_P_/QN","u_stripe6/cfg_max_rings_q[1]$_DFF_P_/D"
func,FF,top -> u_stripe7,hold,81.15,214,0,"u_slice3.rings[1]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[1]$_DFF_P_/D"
func,FF,u_stripe0 -> top,hold,124.63,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
func,FF,u_stripe0 -> top -> u_stripe0,hold,128.86,3,0,"u_stripe0/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe1 -> top,hold,123.13,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
func,FF,u_stripe1 -> top -> u_stripe1,hold,126.81,3,0,"u_stripe1/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe2 -> top,hold,84.54,151,0,"u_stripe2/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[37]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,hold,129.81,3,0,"u_stripe2/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe3 -> top,hold,88.42,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,hold,128.78,3,0,"u_stripe3/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe4 -> top,hold,56.19,151,0,"u_stripe4/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/QN","u_merge2.u_lower_entry.out_data[30]$_DFFE_PP_/D"
func,FF,u_stripe4 -> top -> u_stripe4,hold,128.67,3,0,"u_stripe4/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe5 -> top,hold,57.95,151,0,"u_stripe5/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/QN","u_merge2.u_upper_entry.out_data[14]$_DFFE_PP_/D"
func,FF,u_stripe5 -> top -> u_stripe5,hold,127.26,3,0,"u_stripe5/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe6 -> top,hold,75.66,150,0,"u_stripe6/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[30]$_DFFE_PP_/D"
func,FF,u_stripe6 -> top -> u_stripe6,hold,128.67,3,0,"u_stripe6/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
func,FF,u_stripe7 -> top,hold,76.56,150,0,"u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[14]$_DFFE_PP_/D"
func,FF,u_stripe7 -> top -> u_stripe7,hold,128.78,3,0,"u_stripe7/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe0,setup,7618.55,20399,0,"scan_in[0]","u_stripe0/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe1,setup,7656.58,20399,0,"scan_in[1]","u_stripe1/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe2,setup,7391.04,20399,0,"scan_in[2]","u_stripe2/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe3,setup,7381.92,20399,0,"scan_in[3]","u_stripe3/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe4,setup,7006.54,20399,0,"scan_in[4]","u_stripe4/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe5,setup,7055.84,20399,0,"scan_in[5]","u_stripe5/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe6,setup,6843.97,20399,0,"scan_in[6]","u_stripe6/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe7,setup,6801.71,20399,0,"scan_in[7]","u_stripe7/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top,setup,6693.07,7698,0,"u_stripe1/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[1]"
shift,SS,u_stripe0,hold,29.40,20397,0,"u_stripe0/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe0/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,u_stripe1,hold,29.40,20397,0,"u_stripe1/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe1/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,u_stripe2,hold,29.40,20397,0,"u_stripe2/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe2/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,u_stripe3,hold,29.40,20397,0,"u_stripe3/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe3/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,u_stripe4,hold,29.40,20397,0,"u_stripe4/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe4/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,u_stripe5,hold,29.40,20397,0,"u_stripe5/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe5/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,u_stripe6,hold,29.40,20397,0,"u_stripe6/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe6/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,u_stripe7,hold,29.40,20397,0,"u_stripe7/u_gather_array.lanes[3].u_lane.back_green[5]$_DFF_P_/QN","u_stripe7/u_gather_array.lanes[3].u_lane.s3_green[4]$_DFF_P_/SI"
shift,SS,top,hold,17.32,7689,0,"u_merge3.u_lower_entry.out_valid$_DFFE_PP_/QN","u_merge3.u_output.spare_data[60]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe0,setup,7618.55,563,0,"scan_in[0]","u_stripe0/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe1,setup,7656.58,563,0,"scan_in[1]","u_stripe1/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe2,setup,7391.04,563,0,"scan_in[2]","u_stripe2/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe3,setup,7381.92,563,0,"scan_in[3]","u_stripe3/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe4,setup,7006.54,563,0,"scan_in[4]","u_stripe4/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe5,setup,7055.84,563,0,"scan_in[5]","u_stripe5/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe6,setup,6843.97,563,0,"scan_in[6]","u_stripe6/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe7,setup,6801.71,563,0,"scan_in[7]","u_stripe7/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,u_stripe0 -> top,setup,6977.94,151,0,"u_stripe0/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[0]"
shift,SS,u_stripe0 -> top -> u_stripe0,setup,9566.24,3,0,"u_stripe0/in_data_q[49]$_DFF_P_/QN","u_stripe0/in_data_q[55]$_DFF_P_/SI"
shift,SS,u_stripe1 -> top,setup,6693.07,151,0,"u_stripe1/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[1]"
shift,SS,u_stripe1 -> top -> u_stripe1,setup,9564.79,3,0,"u_stripe1/in_data_q[49]$_DFF_P_/QN","u_stripe1/in_data_q[55]$_DFF_P_/SI"
shift,SS,u_stripe2 -> top,setup,7301.34,151,0,"u_stripe2/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[2]"
shift,SS,u_stripe2 -> top -> u_stripe2,setup,9565.30,3,0,"u_stripe2/in_data_q[49]$_DFF_P_/QN","u_stripe2/in_data_q[55]$_DFF_P_/SI"
shift,SS,u_stripe3 -> top,setup,7204.13,151,0,"u_stripe3/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[3]"
shift,SS,u_stripe3 -> top -> u_stripe3,setup,9569.90,3,0,"u_stripe3/in_data_q[49]$_DFF_P_/QN","u_stripe3/in_data_q[55]$_DFF_P_/SI"
shift,SS,u_stripe4 -> top,setup,7504.71,151,0,"u_stripe4/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[4]"
shift,SS,u_stripe4 -> top -> u_stripe4,setup,9566.36,3,0,"u_stripe4/in_data_q[49]$_DFF_P_/QN","u_stripe4/in_data_q[55]$_DFF_P_/SI"
shift,SS,u_stripe5 -> top,setup,7492.51,151,0,"u_stripe5/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[5]"
shift,SS,u_stripe5 -> top -> u_stripe5,setup,9569.76,3,0,"u_stripe5/in_data_q[49]$_DFF_P_/QN","u_stripe5/in_data_q[55]$_DFF_P_/SI"
shift,SS,u_stripe6 -> top,setup,7698.26,150,0,"u_stripe6/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[6]"
shift,SS,u_stripe6 -> top -> u_stripe6,setup,9566.38,3,0,"u_stripe6/in_data_q[49]$_DFF_P_/QN","u_stripe6/in_data_q[55]$_DFF_P_/SI"
shift,SS,u_stripe7 -> top,setup,7682.36,150,0,"u_stripe7/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[7]"
shift,SS,u_stripe7 -> top -> u_stripe7,setup,9569.32,3,0,"u_stripe7/in_data_q[49]$_DFF_P_/QN","u_stripe7/in_data_q[55]$_DFF_P_/SI"
shift,SS,top -> u_stripe0,hold,192.71,214,0,"scan_in[0]","u_stripe0/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe1,hold,157.67,214,0,"scan_in[1]","u_stripe1/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe2,hold,171.01,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe2/in_data_q[42]$_DFF_P_/D"
shift,SS,top -> u_stripe3,hold,158.66,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[54]$_DFF_P_/D"
shift,SS,top -> u_stripe4,hold,192.07,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_data[10]$_DFFE_PP_/D"
shift,SS,top -> u_stripe5,hold,201.27,214,0,"u_slice2.read_pixel_side$_DFF_P_/QN","u_stripe5/in_data_q[60]$_DFF_P_/D"
shift,SS,top -> u_stripe6,hold,241.51,214,0,"u_slice3.entry[127]$_DFFE_PP_/QN","u_stripe6/in_data_q[39]$_DFF_P_/D"
shift,SS,top -> u_stripe7,hold,239.52,214,0,"u_slice3.entry[127]$_DFFE_PP_/QN","u_stripe7/in_data_q[39]$_DFF_P_/D"
shift,SS,u_stripe0 -> top,hold,198.11,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
shift,SS,u_stripe0 -> top -> u_stripe0,hold,230.06,3,0,"u_stripe0/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe1 -> top,hold,195.66,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
shift,SS,u_stripe1 -> top -> u_stripe1,hold,226.12,3,0,"u_stripe1/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe2 -> top,hold,124.82,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[0]$_DFFE_PP_/D"
shift,SS,u_stripe2 -> top -> u_stripe2,hold,231.70,3,0,"u_stripe2/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe3 -> top,hold,107.11,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/D"
shift,SS,u_stripe3 -> top -> u_stripe3,hold,229.90,3,0,"u_stripe3/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe4 -> top,hold,60.06,151,0,"u_stripe4/u_out_fifo.u_output.out_data[28]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[50]$_DFFE_PP_/D"
shift,SS,u_stripe4 -> top -> u_stripe4,hold,229.73,3,0,"u_stripe4/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe5 -> top,hold,64.31,151,0,"u_stripe5/u_out_fifo.u_output.out_data[28]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[50]$_DFFE_PP_/D"
shift,SS,u_stripe5 -> top -> u_stripe5,hold,227.16,3,0,"u_stripe5/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe6 -> top,hold,94.93,150,0,"u_stripe6/u_out_fifo.u_output.out_data[20]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[42]$_DFFE_PP_/D"
shift,SS,u_stripe6 -> top -> u_stripe6,hold,229.73,3,0,"u_stripe6/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,SS,u_stripe7 -> top,hold,92.09,150,0,"u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[14]$_DFFE_PP_/D"
shift,SS,u_stripe7 -> top -> u_stripe7,hold,229.92,3,0,"u_stripe7/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe0,setup,7792.93,20399,0,"scan_in[0]","u_stripe0/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe1,setup,7814.68,20399,0,"scan_in[1]","u_stripe1/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe2,setup,7656.71,20399,0,"scan_in[2]","u_stripe2/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe3,setup,7662.82,20399,0,"scan_in[3]","u_stripe3/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe4,setup,7450.24,20399,0,"scan_in[4]","u_stripe4/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe5,setup,7473.38,20399,0,"scan_in[5]","u_stripe5/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe6,setup,7343.56,20399,0,"scan_in[6]","u_stripe6/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe7,setup,7358.30,20399,0,"scan_in[7]","u_stripe7/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top,setup,7256.48,7698,0,"u_stripe1/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe0,hold,11.31,20397,0,"u_stripe0/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,u_stripe1,hold,11.31,20397,0,"u_stripe1/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,u_stripe2,hold,11.31,20397,0,"u_stripe2/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,u_stripe3,hold,11.31,20397,0,"u_stripe3/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,u_stripe4,hold,11.31,20397,0,"u_stripe4/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,u_stripe5,hold,11.31,20397,0,"u_stripe5/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,u_stripe6,hold,11.31,20397,0,"u_stripe6/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,u_stripe7,hold,11.31,20397,0,"u_stripe7/u_out_fifo.entries[4].word[3]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[26].word[3]$_DFF_P_/SI"
shift,FF,top,hold,5.55,7689,0,"u_merge3.u_lower_entry.out_valid$_DFFE_PP_/QN","u_merge3.u_output.spare_data[60]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe0,setup,7792.93,563,0,"scan_in[0]","u_stripe0/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe1,setup,7814.68,563,0,"scan_in[1]","u_stripe1/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe2,setup,7656.71,563,0,"scan_in[2]","u_stripe2/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe3,setup,7662.82,563,0,"scan_in[3]","u_stripe3/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe4,setup,7450.24,563,0,"scan_in[4]","u_stripe4/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe5,setup,7473.38,563,0,"scan_in[5]","u_stripe5/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe6,setup,7343.56,563,0,"scan_in[6]","u_stripe6/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe7,setup,7358.30,563,0,"scan_in[7]","u_stripe7/u_line_writer.stored_min[14]$_DFFE_PP_/SI"
shift,FF,u_stripe0 -> top,setup,7384.45,151,0,"u_stripe0/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[0]"
shift,FF,u_stripe0 -> top -> u_stripe0,setup,9754.66,3,0,"u_stripe0/in_data_q[49]$_DFF_P_/QN","u_stripe0/in_data_q[55]$_DFF_P_/SI"
shift,FF,u_stripe1 -> top,setup,7256.48,151,0,"u_stripe1/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe1 -> top -> u_stripe1,setup,9753.83,3,0,"u_stripe1/in_data_q[49]$_DFF_P_/QN","u_stripe1/in_data_q[55]$_DFF_P_/SI"
shift,FF,u_stripe2 -> top,setup,7576.96,151,0,"u_stripe2/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[2]"
shift,FF,u_stripe2 -> top -> u_stripe2,setup,9754.13,3,0,"u_stripe2/in_data_q[49]$_DFF_P_/QN","u_stripe2/in_data_q[55]$_DFF_P_/SI"
shift,FF,u_stripe3 -> top,setup,7504.88,151,0,"u_stripe3/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[3]"
shift,FF,u_stripe3 -> top -> u_stripe3,setup,9756.81,3,0,"u_stripe3/in_data_q[49]$_DFF_P_/QN","u_stripe3/in_data_q[55]$_DFF_P_/SI"
shift,FF,u_stripe4 -> top,setup,7675.23,151,0,"u_stripe4/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[4]"
shift,FF,u_stripe4 -> top -> u_stripe4,setup,9754.73,3,0,"u_stripe4/in_data_q[49]$_DFF_P_/QN","u_stripe4/in_data_q[55]$_DFF_P_/SI"
shift,FF,u_stripe5 -> top,setup,7671.21,151,0,"u_stripe5/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[5]"
shift,FF,u_stripe5 -> top -> u_stripe5,setup,9756.74,3,0,"u_stripe5/in_data_q[49]$_DFF_P_/QN","u_stripe5/in_data_q[55]$_DFF_P_/SI"
shift,FF,u_stripe6 -> top,setup,7783.81,150,0,"u_stripe6/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[6]"
shift,FF,u_stripe6 -> top -> u_stripe6,setup,9754.74,3,0,"u_stripe6/in_data_q[49]$_DFF_P_/QN","u_stripe6/in_data_q[55]$_DFF_P_/SI"
shift,FF,u_stripe7 -> top,setup,7777.57,150,0,"u_stripe7/u_out_fifo.entries[2].word[53]$_DFF_P_/QN","scan_out[7]"
shift,FF,u_stripe7 -> top -> u_stripe7,setup,9756.49,3,0,"u_stripe7/in_data_q[49]$_DFF_P_/QN","u_stripe7/in_data_q[55]$_DFF_P_/SI"
shift,FF,top -> u_stripe0,hold,48.57,214,0,"u_slice0.rings[0]$_DFF_P_/QN","u_stripe0/cfg_max_rings_q[0]$_DFF_P_/D"
shift,FF,top -> u_stripe1,hold,44.66,214,0,"u_slice0.rings[0]$_DFF_P_/QN","u_stripe1/cfg_max_rings_q[0]$_DFF_P_/D"
shift,FF,top -> u_stripe2,hold,41.04,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe2/in_data_q[42]$_DFF_P_/D"
shift,FF,top -> u_stripe3,hold,34.05,214,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[10]$_DFF_P_/D"
shift,FF,top -> u_stripe4,hold,58.57,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.spare_data[13]$_DFFE_PP_/D"
shift,FF,top -> u_stripe5,hold,57.63,214,0,"u_slice2.upper_done$_DFF_P_/QN","u_stripe5/in_valid_q$_SDFF_PP0_/D"
shift,FF,top -> u_stripe6,hold,80.24,214,0,"u_slice3.rings[1]$_DFF_P_/QN","u_stripe6/cfg_max_rings_q[1]$_DFF_P_/D"
shift,FF,top -> u_stripe7,hold,81.15,214,0,"u_slice3.rings[1]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[1]$_DFF_P_/D"
shift,FF,u_stripe0 -> top,hold,124.63,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.lower_done$_DFF_P_/D"
shift,FF,u_stripe0 -> top -> u_stripe0,hold,128.86,3,0,"u_stripe0/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe0/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe1 -> top,hold,123.13,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.upper_done$_DFF_P_/D"
shift,FF,u_stripe1 -> top -> u_stripe1,hold,126.81,3,0,"u_stripe1/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe1/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe2 -> top,hold,84.54,151,0,"u_stripe2/u_out_fifo.u_output.out_data[15]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[37]$_DFFE_PP_/D"
shift,FF,u_stripe2 -> top -> u_stripe2,hold,129.81,3,0,"u_stripe2/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe2/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe3 -> top,hold,88.42,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_valid$_DFFE_PP_/D"
shift,FF,u_stripe3 -> top -> u_stripe3,hold,128.78,3,0,"u_stripe3/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe3/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe4 -> top,hold,56.19,151,0,"u_stripe4/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/QN","u_merge2.u_lower_entry.out_data[30]$_DFFE_PP_/D"
shift,FF,u_stripe4 -> top -> u_stripe4,hold,128.67,3,0,"u_stripe4/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe4/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe5 -> top,hold,57.95,151,0,"u_stripe5/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/QN","u_merge2.u_upper_entry.out_data[14]$_DFFE_PP_/D"
shift,FF,u_stripe5 -> top -> u_stripe5,hold,127.26,3,0,"u_stripe5/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe5/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe6 -> top,hold,75.66,150,0,"u_stripe6/u_out_fifo.u_output.out_data[8]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[30]$_DFFE_PP_/D"
shift,FF,u_stripe6 -> top -> u_stripe6,hold,128.67,3,0,"u_stripe6/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe6/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
shift,FF,u_stripe7 -> top,hold,76.56,150,0,"u_stripe7/u_out_fifo.u_output.out_data[49]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[14]$_DFFE_PP_/D"
shift,FF,u_stripe7 -> top -> u_stripe7,hold,128.78,3,0,"u_stripe7/u_out_fifo.entries[1].word[63]$_DFF_P_/QN","u_stripe7/u_out_fifo.entries[29].word[14]$_DFF_P_/SI"
