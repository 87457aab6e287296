mode,corner,scope,check,slack_ps,endpoints,failing,startpoint,endpoint
func,SS,u_stripe0,setup,18.15,20400,0,"u_stripe0/u_row_banks.bank[9].u_sram.u_macro/rd_out[47]","u_stripe0/u_row_banks.rd_data[47]$_DFF_P_/D"
func,SS,u_stripe1,setup,18.15,20400,0,"u_stripe1/u_row_banks.bank[9].u_sram.u_macro/rd_out[47]","u_stripe1/u_row_banks.rd_data[47]$_DFF_P_/D"
func,SS,u_stripe2,setup,18.15,20400,0,"u_stripe2/u_row_banks.bank[9].u_sram.u_macro/rd_out[47]","u_stripe2/u_row_banks.rd_data[47]$_DFF_P_/D"
func,SS,u_stripe3,setup,18.15,20400,0,"u_stripe3/u_row_banks.bank[9].u_sram.u_macro/rd_out[47]","u_stripe3/u_row_banks.rd_data[47]$_DFF_P_/D"
func,SS,u_stripe4,setup,-30.16,20400,1,"rst_pix_n","u_stripe4/_42992_/A1"
func,SS,u_stripe5,setup,-7.44,20400,1,"rst_pix_n","u_stripe5/_42992_/A1"
func,SS,u_stripe6,setup,-158.94,20400,3,"rst_pix_n","u_stripe6/_42992_/A1"
func,SS,u_stripe7,setup,-158.12,20400,3,"rst_pix_n","u_stripe7/_42992_/A1"
func,SS,top,setup,-30.80,7387,85,"pix_in_data[54]","u_split.pixel[54]$_DFFE_PP_/D"
func,SS,u_stripe0,hold,12.31,20397,0,"u_stripe0/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,u_stripe1,hold,12.31,20397,0,"u_stripe1/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,u_stripe2,hold,12.31,20397,0,"u_stripe2/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,u_stripe3,hold,12.31,20397,0,"u_stripe3/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,u_stripe4,hold,12.31,20397,0,"u_stripe4/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,u_stripe5,hold,12.31,20397,0,"u_stripe5/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,u_stripe6,hold,12.31,20397,0,"u_stripe6/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,u_stripe7,hold,12.31,20397,0,"u_stripe7/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
func,SS,top,hold,7.99,7377,0,"pix_out_ready","u_merge3.u_output.out_data[1]$_DFFE_PP_/D"
func,SS,top -> u_stripe0,setup,119.51,217,0,"u_slice0.entry[37]$_DFFE_PP_/QN","u_stripe0/in_data_q[25]$_DFF_P_/D"
func,SS,top -> u_stripe1,setup,119.66,217,0,"u_slice0.entry[37]$_DFFE_PP_/QN","u_stripe1/in_data_q[25]$_DFF_P_/D"
func,SS,top -> u_stripe2,setup,118.26,217,0,"u_slice1.entry[124]$_DFFE_PP_/QN","u_stripe2/in_data_q[36]$_DFF_P_/D"
func,SS,top -> u_stripe3,setup,117.28,217,0,"u_slice1.entry[110]$_DFFE_PP_/QN","u_stripe3/in_data_q[22]$_DFF_P_/D"
func,SS,top -> u_stripe4,setup,-30.16,217,1,"rst_pix_n","u_stripe4/_42992_/A1"
func,SS,top -> u_stripe5,setup,-7.44,217,1,"rst_pix_n","u_stripe5/_42992_/A1"
func,SS,top -> u_stripe6,setup,-158.94,217,3,"rst_pix_n","u_stripe6/_42992_/A1"
func,SS,top -> u_stripe7,setup,-158.12,217,3,"rst_pix_n","u_stripe7/_42992_/A1"
func,SS,u_stripe0 -> top,setup,107.49,151,0,"u_stripe0/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_lower_entry.out_data[21]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top -> u_stripe0,setup,198.80,3,0,"u_stripe0/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,u_stripe1 -> top,setup,77.33,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.out_data[17]$_DFFE_PP_/D"
func,SS,u_stripe1 -> top -> u_stripe1,setup,201.20,3,0,"u_stripe1/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,u_stripe2 -> top,setup,115.70,151,0,"u_stripe2/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[33]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,setup,196.95,3,0,"u_stripe2/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,u_stripe3 -> top,setup,136.83,151,0,"u_stripe3/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge1.u_upper_entry.out_data[1]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,setup,200.78,3,0,"u_stripe3/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,u_stripe4 -> top,setup,112.43,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.read_pixel_side$_DFF_P_/D"
func,SS,u_stripe4 -> top -> u_stripe4,setup,196.90,3,0,"u_stripe4/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,u_stripe5 -> top,setup,104.70,151,0,"u_stripe5/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge2.u_upper_entry.out_data[37]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,setup,204.47,3,0,"u_stripe5/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,u_stripe6 -> top,setup,113.57,150,0,"u_stripe6/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge3.u_lower_entry.out_data[22]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,setup,200.41,3,0,"u_stripe6/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,u_stripe7 -> top,setup,117.57,150,0,"u_stripe7/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,SS,u_stripe7 -> top -> u_stripe7,setup,201.10,3,0,"u_stripe7/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,SS,top -> u_stripe0,hold,162.42,214,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe0/in_data_q[38]$_DFF_P_/D"
func,SS,top -> u_stripe1,hold,161.97,214,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe1/in_data_q[38]$_DFF_P_/D"
func,SS,top -> u_stripe2,hold,129.75,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_sof_q$_DFF_P_/D"
func,SS,top -> u_stripe3,hold,133.04,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe3/in_sof_q$_DFF_P_/D"
func,SS,top -> u_stripe4,hold,194.36,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
func,SS,top -> u_stripe5,hold,185.31,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
func,SS,top -> u_stripe6,hold,154.22,214,0,"u_merge3.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
func,SS,top -> u_stripe7,hold,139.61,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top,hold,170.31,151,0,"u_stripe0/u_out_fifo.u_output.out_data[61]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[5]$_DFFE_PP_/D"
func,SS,u_stripe0 -> top -> u_stripe0,hold,246.64,3,0,"u_stripe0/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,SS,u_stripe1 -> top,hold,200.10,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/D"
func,SS,u_stripe1 -> top -> u_stripe1,hold,247.26,3,0,"u_stripe1/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,SS,u_stripe2 -> top,hold,103.32,151,0,"u_stripe2/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[10]$_DFFE_PP_/D"
func,SS,u_stripe2 -> top -> u_stripe2,hold,249.18,3,0,"u_stripe2/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,SS,u_stripe3 -> top,hold,98.99,151,0,"u_stripe3/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[10]$_DFFE_PP_/D"
func,SS,u_stripe3 -> top -> u_stripe3,hold,244.99,3,0,"u_stripe3/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,SS,u_stripe4 -> top,hold,95.26,151,0,"u_stripe4/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[10]$_DFFE_PP_/D"
func,SS,u_stripe4 -> top -> u_stripe4,hold,248.93,3,0,"u_stripe4/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,SS,u_stripe5 -> top,hold,93.58,151,0,"u_stripe5/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[10]$_DFFE_PP_/D"
func,SS,u_stripe5 -> top -> u_stripe5,hold,246.28,3,0,"u_stripe5/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,SS,u_stripe6 -> top,hold,99.85,150,0,"u_stripe6/u_out_fifo.u_output.out_data[19]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[41]$_DFFE_PP_/D"
func,SS,u_stripe6 -> top -> u_stripe6,hold,251.48,3,0,"u_stripe6/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,SS,u_stripe7 -> top,hold,101.47,150,0,"u_stripe7/u_out_fifo.u_output.out_data[19]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[41]$_DFFE_PP_/D"
func,SS,u_stripe7 -> top -> u_stripe7,hold,246.17,3,0,"u_stripe7/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe0,setup,167.93,20400,0,"u_stripe0/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe0/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,u_stripe1,setup,167.93,20400,0,"u_stripe1/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe1/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,u_stripe2,setup,167.93,20400,0,"u_stripe2/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe2/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,u_stripe3,setup,167.93,20400,0,"u_stripe3/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe3/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,u_stripe4,setup,167.93,20400,0,"u_stripe4/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe4/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,u_stripe5,setup,167.93,20400,0,"u_stripe5/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe5/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,u_stripe6,setup,167.93,20400,0,"u_stripe6/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe6/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,u_stripe7,setup,167.93,20400,0,"u_stripe7/u_row_banks.bank[10].u_sram.u_macro/rd_out[58]","u_stripe7/u_row_banks.rd_data[122]$_DFF_P_/D"
func,FF,top,setup,87.65,7387,0,"pix_out_ready","u_merge3.u_output.out_data[0]$_DFFE_PP_/D"
func,FF,u_stripe0,hold,10.83,20397,0,"u_stripe0/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe0/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,u_stripe1,hold,10.83,20397,0,"u_stripe1/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe1/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,u_stripe2,hold,10.83,20397,0,"u_stripe2/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe2/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,u_stripe3,hold,10.83,20397,0,"u_stripe3/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe3/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,u_stripe4,hold,10.83,20397,0,"u_stripe4/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe4/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,u_stripe5,hold,10.83,20397,0,"u_stripe5/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe5/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,u_stripe6,hold,10.83,20397,0,"u_stripe6/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe6/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,u_stripe7,hold,10.83,20397,0,"u_stripe7/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe7/u_normalizer.blend_carry[15]$_DFF_P_/SI"
func,FF,top,hold,0.13,7377,0,"u_merge3.u_output.out_data[47]$_DFFE_PP_/QN","pix_out_data[19]"
func,FF,top -> u_stripe0,setup,397.00,217,0,"u_merge0.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.spare_data[63]$_DFFE_PP_/D"
func,FF,top -> u_stripe1,setup,412.24,217,0,"u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.spare_data[63]$_DFFE_PP_/D"
func,FF,top -> u_stripe2,setup,384.37,217,0,"rst_pix_n","u_stripe2/_42992_/A1"
func,FF,top -> u_stripe3,setup,402.75,217,0,"u_slice1.read_pixel_side$_DFF_P_/QN","u_stripe3/in_data_q[12]$_DFF_P_/D"
func,FF,top -> u_stripe4,setup,259.14,217,0,"rst_pix_n","u_stripe4/_42992_/A1"
func,FF,top -> u_stripe5,setup,268.71,217,0,"rst_pix_n","u_stripe5/_42992_/A1"
func,FF,top -> u_stripe6,setup,170.92,217,0,"rst_pix_n","u_stripe6/_42992_/A1"
func,FF,top -> u_stripe7,setup,171.75,217,0,"rst_pix_n","u_stripe7/_42992_/A1"
func,FF,u_stripe0 -> top,setup,323.43,151,0,"u_stripe0/in_ready_q$_DFF_P_/QN","u_slice0.full[1]$_DFF_P_/D"
func,FF,u_stripe0 -> top -> u_stripe0,setup,418.43,3,0,"u_stripe0/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,u_stripe1 -> top,setup,318.69,151,0,"u_stripe1/in_ready_q$_DFF_P_/QN","u_slice0.read_pixel_side$_DFF_P_/D"
func,FF,u_stripe1 -> top -> u_stripe1,setup,419.75,3,0,"u_stripe1/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,u_stripe2 -> top,setup,353.62,151,0,"u_stripe2/in_ready_q$_DFF_P_/QN","u_slice1.upper_done$_DFF_P_/D"
func,FF,u_stripe2 -> top -> u_stripe2,setup,417.31,3,0,"u_stripe2/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,u_stripe3 -> top,setup,362.66,151,0,"u_stripe3/in_ready_q$_DFF_P_/QN","u_slice1.in_ready$_DFF_P_/D"
func,FF,u_stripe3 -> top -> u_stripe3,setup,419.46,3,0,"u_stripe3/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,u_stripe4 -> top,setup,325.90,151,0,"u_stripe4/in_ready_q$_DFF_P_/QN","u_slice2.read_pixel_side$_DFF_P_/D"
func,FF,u_stripe4 -> top -> u_stripe4,setup,417.29,3,0,"u_stripe4/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,u_stripe5 -> top,setup,339.32,151,0,"u_stripe5/in_ready_q$_DFF_P_/QN","u_slice2.read_pixel_side$_DFF_P_/D"
func,FF,u_stripe5 -> top -> u_stripe5,setup,421.39,3,0,"u_stripe5/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,u_stripe6 -> top,setup,343.00,150,0,"u_stripe6/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,FF,u_stripe6 -> top -> u_stripe6,setup,419.34,3,0,"u_stripe6/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,u_stripe7 -> top,setup,334.85,150,0,"u_stripe7/in_ready_q$_DFF_P_/QN","u_slice3.full[1]$_DFF_P_/D"
func,FF,u_stripe7 -> top -> u_stripe7,setup,419.70,3,0,"u_stripe7/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
func,FF,top -> u_stripe0,hold,44.40,214,0,"scan_in[0]","u_stripe0/in_data_q[52]$_DFF_P_/SI"
func,FF,top -> u_stripe1,hold,38.59,214,0,"scan_in[1]","u_stripe1/in_data_q[52]$_DFF_P_/SI"
func,FF,top -> u_stripe2,hold,35.03,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_sof_q$_DFF_P_/D"
func,FF,top -> u_stripe3,hold,34.31,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe3/in_sof_q$_DFF_P_/D"
func,FF,top -> u_stripe4,hold,50.04,214,0,"u_slice2.lower_done$_DFF_P_/QN","u_stripe4/in_valid_q$_SDFF_PP0_/D"
func,FF,top -> u_stripe5,hold,45.71,214,0,"u_slice2.upper_done$_DFF_P_/QN","u_stripe5/in_valid_q$_SDFF_PP0_/D"
func,FF,top -> u_stripe6,hold,41.35,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe6/cfg_max_rings_q[0]$_DFF_P_/D"
func,FF,top -> u_stripe7,hold,40.44,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[0]$_DFF_P_/D"
func,FF,u_stripe0 -> top,hold,103.21,151,0,"u_stripe0/u_out_fifo.u_output.out_data[61]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[5]$_DFFE_PP_/D"
func,FF,u_stripe0 -> top -> u_stripe0,hold,113.89,3,0,"u_stripe0/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe1 -> top,hold,115.68,151,0,"u_stripe1/u_out_fifo.u_output.out_data[58]$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_data[2]$_DFFE_PP_/D"
func,FF,u_stripe1 -> top -> u_stripe1,hold,114.15,3,0,"u_stripe1/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe2 -> top,hold,59.66,151,0,"u_stripe2/u_out_fifo.u_output.out_data[14]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[36]$_DFFE_PP_/D"
func,FF,u_stripe2 -> top -> u_stripe2,hold,114.78,3,0,"u_stripe2/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe3 -> top,hold,65.82,151,0,"u_stripe3/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
func,FF,u_stripe3 -> top -> u_stripe3,hold,113.24,3,0,"u_stripe3/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe4 -> top,hold,61.46,151,0,"u_stripe4/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_lower_entry.out_data[20]$_DFFE_PP_/D"
func,FF,u_stripe4 -> top -> u_stripe4,hold,114.67,3,0,"u_stripe4/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe5 -> top,hold,57.52,151,0,"u_stripe5/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
func,FF,u_stripe5 -> top -> u_stripe5,hold,113.76,3,0,"u_stripe5/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe6 -> top,hold,61.48,150,0,"u_stripe6/u_out_fifo.u_output.out_data[19]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[41]$_DFFE_PP_/D"
func,FF,u_stripe6 -> top -> u_stripe6,hold,115.85,3,0,"u_stripe6/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
func,FF,u_stripe7 -> top,hold,62.66,150,0,"u_stripe7/u_out_fifo.u_output.out_data[14]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[36]$_DFFE_PP_/D"
func,FF,u_stripe7 -> top -> u_stripe7,hold,113.74,3,0,"u_stripe7/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe0,setup,7524.58,20399,0,"scan_in[0]","u_stripe0/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe1,setup,7541.22,20399,0,"scan_in[1]","u_stripe1/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe2,setup,7194.35,20399,0,"scan_in[2]","u_stripe2/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe3,setup,7291.66,20399,0,"scan_in[3]","u_stripe3/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe4,setup,7011.38,20399,0,"scan_in[4]","u_stripe4/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe5,setup,7096.13,20399,0,"scan_in[5]","u_stripe5/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe6,setup,6676.76,20399,0,"scan_in[6]","u_stripe6/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe7,setup,6845.03,20399,0,"scan_in[7]","u_stripe7/in_data_q[52]$_DFF_P_/SI"
shift,SS,top,setup,6530.86,7386,0,"u_regs.cfg_copy[6]$_DFFE_PP_/QN","scan_out[11]"
shift,SS,u_stripe0,hold,12.31,20397,0,"u_stripe0/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,u_stripe1,hold,12.31,20397,0,"u_stripe1/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,u_stripe2,hold,12.31,20397,0,"u_stripe2/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,u_stripe3,hold,12.31,20397,0,"u_stripe3/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,u_stripe4,hold,12.31,20397,0,"u_stripe4/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,u_stripe5,hold,12.31,20397,0,"u_stripe5/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,u_stripe6,hold,12.31,20397,0,"u_stripe6/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,u_stripe7,hold,12.31,20397,0,"u_stripe7/u_out_fifo.write_pointer[0]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.entries[8].word[49]$_DFF_P_/SI"
shift,SS,top,hold,7.99,7377,0,"pix_out_ready","u_merge3.u_output.out_data[1]$_DFFE_PP_/D"
shift,SS,top -> u_stripe0,setup,7524.58,563,0,"scan_in[0]","u_stripe0/in_data_q[52]$_DFF_P_/SI"
shift,SS,top -> u_stripe1,setup,7541.22,563,0,"scan_in[1]","u_stripe1/in_data_q[52]$_DFF_P_/SI"
shift,SS,top -> u_stripe2,setup,7194.35,563,0,"scan_in[2]","u_stripe2/in_data_q[52]$_DFF_P_/SI"
shift,SS,top -> u_stripe3,setup,7291.66,563,0,"scan_in[3]","u_stripe3/in_data_q[52]$_DFF_P_/SI"
shift,SS,top -> u_stripe4,setup,7011.38,563,0,"scan_in[4]","u_stripe4/in_data_q[52]$_DFF_P_/SI"
shift,SS,top -> u_stripe5,setup,7096.13,563,0,"scan_in[5]","u_stripe5/in_data_q[52]$_DFF_P_/SI"
shift,SS,top -> u_stripe6,setup,6676.76,563,0,"scan_in[6]","u_stripe6/in_data_q[52]$_DFF_P_/SI"
shift,SS,top -> u_stripe7,setup,6845.03,563,0,"scan_in[7]","u_stripe7/in_data_q[52]$_DFF_P_/SI"
shift,SS,u_stripe0 -> top,setup,6878.70,151,0,"u_stripe0/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[0]"
shift,SS,u_stripe0 -> top -> u_stripe0,setup,9532.10,3,0,"u_stripe0/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,u_stripe1 -> top,setup,6820.61,151,0,"u_stripe1/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[1]"
shift,SS,u_stripe1 -> top -> u_stripe1,setup,9534.50,3,0,"u_stripe1/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,u_stripe2 -> top,setup,7036.36,151,0,"u_stripe2/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[2]"
shift,SS,u_stripe2 -> top -> u_stripe2,setup,9530.25,3,0,"u_stripe2/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,u_stripe3 -> top,setup,7073.36,151,0,"u_stripe3/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[3]"
shift,SS,u_stripe3 -> top -> u_stripe3,setup,9534.08,3,0,"u_stripe3/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,u_stripe4 -> top,setup,7318.92,151,0,"u_stripe4/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[4]"
shift,SS,u_stripe4 -> top -> u_stripe4,setup,9530.19,3,0,"u_stripe4/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,u_stripe5 -> top,setup,7347.12,151,0,"u_stripe5/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[5]"
shift,SS,u_stripe5 -> top -> u_stripe5,setup,9537.77,3,0,"u_stripe5/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,u_stripe6 -> top,setup,7554.05,150,0,"u_stripe6/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[6]"
shift,SS,u_stripe6 -> top -> u_stripe6,setup,9533.71,3,0,"u_stripe6/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,u_stripe7 -> top,setup,7590.72,150,0,"u_stripe7/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[7]"
shift,SS,u_stripe7 -> top -> u_stripe7,setup,9534.40,3,0,"u_stripe7/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,SS,top -> u_stripe0,hold,162.42,214,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe0/in_data_q[38]$_DFF_P_/D"
shift,SS,top -> u_stripe1,hold,161.97,214,0,"u_slice0.read_pixel_side$_DFF_P_/QN","u_stripe1/in_data_q[38]$_DFF_P_/D"
shift,SS,top -> u_stripe2,hold,129.75,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_sof_q$_DFF_P_/D"
shift,SS,top -> u_stripe3,hold,133.04,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe3/in_sof_q$_DFF_P_/D"
shift,SS,top -> u_stripe4,hold,194.36,214,0,"u_merge2.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
shift,SS,top -> u_stripe5,hold,185.31,214,0,"u_merge2.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
shift,SS,top -> u_stripe6,hold,154.22,214,0,"u_merge3.u_lower_entry.spare_valid$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
shift,SS,top -> u_stripe7,hold,139.61,214,0,"u_merge3.u_upper_entry.spare_valid$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[54]$_DFFE_PP_/D"
shift,SS,u_stripe0 -> top,hold,170.31,151,0,"u_stripe0/u_out_fifo.u_output.out_data[61]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[5]$_DFFE_PP_/D"
shift,SS,u_stripe0 -> top -> u_stripe0,hold,246.64,3,0,"u_stripe0/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe1 -> top,hold,200.10,151,0,"u_stripe1/u_out_fifo.u_output.out_valid$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_valid$_DFFE_PP_/D"
shift,SS,u_stripe1 -> top -> u_stripe1,hold,247.26,3,0,"u_stripe1/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe2 -> top,hold,103.32,151,0,"u_stripe2/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[10]$_DFFE_PP_/D"
shift,SS,u_stripe2 -> top -> u_stripe2,hold,249.18,3,0,"u_stripe2/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe3 -> top,hold,98.99,151,0,"u_stripe3/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[10]$_DFFE_PP_/D"
shift,SS,u_stripe3 -> top -> u_stripe3,hold,244.99,3,0,"u_stripe3/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe4 -> top,hold,95.26,151,0,"u_stripe4/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge2.u_lower_entry.spare_data[10]$_DFFE_PP_/D"
shift,SS,u_stripe4 -> top -> u_stripe4,hold,248.93,3,0,"u_stripe4/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe5 -> top,hold,93.58,151,0,"u_stripe5/u_out_fifo.u_output.out_data[66]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[10]$_DFFE_PP_/D"
shift,SS,u_stripe5 -> top -> u_stripe5,hold,246.28,3,0,"u_stripe5/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe6 -> top,hold,99.85,150,0,"u_stripe6/u_out_fifo.u_output.out_data[19]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[41]$_DFFE_PP_/D"
shift,SS,u_stripe6 -> top -> u_stripe6,hold,251.48,3,0,"u_stripe6/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,SS,u_stripe7 -> top,hold,101.47,150,0,"u_stripe7/u_out_fifo.u_output.out_data[19]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[41]$_DFFE_PP_/D"
shift,SS,u_stripe7 -> top -> u_stripe7,hold,246.17,3,0,"u_stripe7/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe0,setup,7747.84,20399,0,"scan_in[0]","u_stripe0/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe1,setup,7754.88,20399,0,"scan_in[1]","u_stripe1/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe2,setup,7554.59,20399,0,"scan_in[2]","u_stripe2/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe3,setup,7630.29,20399,0,"scan_in[3]","u_stripe3/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe4,setup,7436.44,20399,0,"scan_in[4]","u_stripe4/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe5,setup,7512.96,20399,0,"scan_in[5]","u_stripe5/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe6,setup,7280.00,20399,0,"scan_in[6]","u_stripe6/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe7,setup,7362.59,20399,0,"scan_in[7]","u_stripe7/in_data_q[52]$_DFF_P_/SI"
shift,FF,top,setup,7268.72,7386,0,"u_regs.cfg_copy[6]$_DFFE_PP_/QN","scan_out[11]"
shift,FF,u_stripe0,hold,10.83,20397,0,"u_stripe0/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe0/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,u_stripe1,hold,10.83,20397,0,"u_stripe1/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe1/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,u_stripe2,hold,10.83,20397,0,"u_stripe2/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe2/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,u_stripe3,hold,10.83,20397,0,"u_stripe3/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe3/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,u_stripe4,hold,10.83,20397,0,"u_stripe4/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe4/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,u_stripe5,hold,10.83,20397,0,"u_stripe5/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe5/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,u_stripe6,hold,10.83,20397,0,"u_stripe6/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe6/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,u_stripe7,hold,10.83,20397,0,"u_stripe7/u_normalizer.blend_sum[12]$_DFF_P_/QN","u_stripe7/u_normalizer.blend_carry[15]$_DFF_P_/SI"
shift,FF,top,hold,0.13,7377,0,"u_merge3.u_output.out_data[47]$_DFFE_PP_/QN","pix_out_data[19]"
shift,FF,top -> u_stripe0,setup,7747.84,563,0,"scan_in[0]","u_stripe0/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe1,setup,7754.88,563,0,"scan_in[1]","u_stripe1/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe2,setup,7554.59,563,0,"scan_in[2]","u_stripe2/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe3,setup,7630.29,563,0,"scan_in[3]","u_stripe3/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe4,setup,7436.44,563,0,"scan_in[4]","u_stripe4/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe5,setup,7512.96,563,0,"scan_in[5]","u_stripe5/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe6,setup,7280.00,563,0,"scan_in[6]","u_stripe6/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe7,setup,7362.59,563,0,"scan_in[7]","u_stripe7/in_data_q[52]$_DFF_P_/SI"
shift,FF,u_stripe0 -> top,setup,7361.47,151,0,"u_stripe0/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[0]"
shift,FF,u_stripe0 -> top -> u_stripe0,setup,9751.73,3,0,"u_stripe0/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe0/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,u_stripe1 -> top,setup,7329.56,151,0,"u_stripe1/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[1]"
shift,FF,u_stripe1 -> top -> u_stripe1,setup,9753.05,3,0,"u_stripe1/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe1/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,u_stripe2 -> top,setup,7444.61,151,0,"u_stripe2/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[2]"
shift,FF,u_stripe2 -> top -> u_stripe2,setup,9750.61,3,0,"u_stripe2/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe2/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,u_stripe3 -> top,setup,7436.50,151,0,"u_stripe3/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[3]"
shift,FF,u_stripe3 -> top -> u_stripe3,setup,9752.76,3,0,"u_stripe3/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe3/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,u_stripe4 -> top,setup,7620.50,151,0,"u_stripe4/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[4]"
shift,FF,u_stripe4 -> top -> u_stripe4,setup,9750.59,3,0,"u_stripe4/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe4/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,u_stripe5 -> top,setup,7641.11,151,0,"u_stripe5/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[5]"
shift,FF,u_stripe5 -> top -> u_stripe5,setup,9754.69,3,0,"u_stripe5/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe5/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,u_stripe6 -> top,setup,7763.13,150,0,"u_stripe6/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[6]"
shift,FF,u_stripe6 -> top -> u_stripe6,setup,9752.64,3,0,"u_stripe6/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe6/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,u_stripe7 -> top,setup,7782.56,150,0,"u_stripe7/u_out_fifo.entries[17].word[60]$_DFF_P_/QN","scan_out[7]"
shift,FF,u_stripe7 -> top -> u_stripe7,setup,9753.00,3,0,"u_stripe7/u_out_fifo.entries[26].word[53]$_DFF_P_/QN","u_stripe7/u_out_fifo.u_output.out_data[59]$_DFFE_PP_/SI"
shift,FF,top -> u_stripe0,hold,44.40,214,0,"scan_in[0]","u_stripe0/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe1,hold,38.59,214,0,"scan_in[1]","u_stripe1/in_data_q[52]$_DFF_P_/SI"
shift,FF,top -> u_stripe2,hold,35.03,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe2/in_sof_q$_DFF_P_/D"
shift,FF,top -> u_stripe3,hold,34.31,214,0,"u_slice1.read_side$_DFF_P_/QN","u_stripe3/in_sof_q$_DFF_P_/D"
shift,FF,top -> u_stripe4,hold,50.04,214,0,"u_slice2.lower_done$_DFF_P_/QN","u_stripe4/in_valid_q$_SDFF_PP0_/D"
shift,FF,top -> u_stripe5,hold,45.71,214,0,"u_slice2.upper_done$_DFF_P_/QN","u_stripe5/in_valid_q$_SDFF_PP0_/D"
shift,FF,top -> u_stripe6,hold,41.35,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe6/cfg_max_rings_q[0]$_DFF_P_/D"
shift,FF,top -> u_stripe7,hold,40.44,214,0,"u_slice3.rings[0]$_DFF_P_/QN","u_stripe7/cfg_max_rings_q[0]$_DFF_P_/D"
shift,FF,u_stripe0 -> top,hold,103.21,151,0,"u_stripe0/u_out_fifo.u_output.out_data[61]$_DFFE_PP_/QN","u_merge0.u_lower_entry.spare_data[5]$_DFFE_PP_/D"
shift,FF,u_stripe0 -> top -> u_stripe0,hold,113.88,3,0,"u_stripe0/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe0/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe1 -> top,hold,115.68,151,0,"u_stripe1/u_out_fifo.u_output.out_data[58]$_DFFE_PP_/QN","u_merge0.u_upper_entry.spare_data[2]$_DFFE_PP_/D"
shift,FF,u_stripe1 -> top -> u_stripe1,hold,114.14,3,0,"u_stripe1/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe1/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe2 -> top,hold,59.66,151,0,"u_stripe2/u_out_fifo.u_output.out_data[14]$_DFFE_PP_/QN","u_merge1.u_lower_entry.spare_data[36]$_DFFE_PP_/D"
shift,FF,u_stripe2 -> top -> u_stripe2,hold,114.77,3,0,"u_stripe2/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe2/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe3 -> top,hold,65.82,151,0,"u_stripe3/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge1.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
shift,FF,u_stripe3 -> top -> u_stripe3,hold,113.23,3,0,"u_stripe3/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe3/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe4 -> top,hold,61.46,151,0,"u_stripe4/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_lower_entry.out_data[20]$_DFFE_PP_/D"
shift,FF,u_stripe4 -> top -> u_stripe4,hold,114.66,3,0,"u_stripe4/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe4/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe5 -> top,hold,57.52,151,0,"u_stripe5/u_out_fifo.u_output.out_data[55]$_DFFE_PP_/QN","u_merge2.u_upper_entry.spare_data[20]$_DFFE_PP_/D"
shift,FF,u_stripe5 -> top -> u_stripe5,hold,113.75,3,0,"u_stripe5/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe5/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe6 -> top,hold,61.48,150,0,"u_stripe6/u_out_fifo.u_output.out_data[19]$_DFFE_PP_/QN","u_merge3.u_lower_entry.spare_data[41]$_DFFE_PP_/D"
shift,FF,u_stripe6 -> top -> u_stripe6,hold,115.84,3,0,"u_stripe6/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe6/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
shift,FF,u_stripe7 -> top,hold,62.66,150,0,"u_stripe7/u_out_fifo.u_output.out_data[14]$_DFFE_PP_/QN","u_merge3.u_upper_entry.spare_data[36]$_DFFE_PP_/D"
shift,FF,u_stripe7 -> top -> u_stripe7,hold,113.73,3,0,"u_stripe7/u_line_writer.wr_data[101]$_DFFE_PP_/QN","u_stripe7/u_out_fifo.u_output.out_data[26]$_DFFE_PP_/SI"
