register,clones,copies_in_final_netlist,largest_final_loads
call_output.read_buffer[0]$_DFF_PN0_,1,2,19
decoder_core.control[7].held_slot$_DFF_PN0_,1,2,15
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[0].emission_unit.buffer_select[0]$_DFF_PN0_,2,3,23
decoder_core.lane_pair[0].emission_unit.buffer_select[1]$_DFF_PN0_,1,2,17
decoder_core.lane_pair[0].emission_unit.late_weight[2]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[0].emission_unit.late_weight[3]$_DFF_PN0_,1,2,15
decoder_core.lane_pair[0].emission_unit.late_weight[4]$_DFF_PN0_,1,2,21
decoder_core.lane_pair[0].emission_unit.late_weight[7]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[1].emission_unit.buffer_select[0]$_DFF_PN0_,2,3,23
decoder_core.lane_pair[1].emission_unit.buffer_select[1]$_DFF_PN0_,1,2,17
decoder_core.lane_pair[1].emission_unit.late_weight[1]$_DFF_PN0_,1,2,14
decoder_core.lane_pair[1].emission_unit.late_weight[2]$_DFF_PN0_,1,2,15
decoder_core.lane_pair[1].emission_unit.late_weight[3]$_DFF_PN0_,1,2,14
decoder_core.lane_pair[1].emission_unit.late_weight[4]$_DFF_PN0_,1,2,17
decoder_core.lane_pair[1].emission_unit.late_weight[7]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[2].emission_unit.buffer_select[0]$_DFF_PN0_,2,3,23
decoder_core.lane_pair[2].emission_unit.buffer_select[1]$_DFF_PN0_,1,2,17
decoder_core.lane_pair[2].emission_unit.late_weight[1]$_DFF_PN0_,1,2,16
decoder_core.lane_pair[2].emission_unit.late_weight[2]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[2].emission_unit.late_weight[3]$_DFF_PN0_,1,2,14
decoder_core.lane_pair[2].emission_unit.late_weight[4]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[2].emission_unit.late_weight[6]$_DFF_PN0_,1,2,13
decoder_core.lane_pair[2].emission_unit.late_weight[7]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,2,19
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,2,18
decoder_core.lane_pair[3].emission_unit.buffer_select[0]$_DFF_PN0_,2,3,23
decoder_core.lane_pair[3].emission_unit.buffer_select[1]$_DFF_PN0_,1,2,17
decoder_core.lane_pair[3].emission_unit.late_weight[1]$_DFF_PN0_,1,2,15
decoder_core.lane_pair[3].emission_unit.late_weight[2]$_DFF_PN0_,1,2,15
decoder_core.lane_pair[3].emission_unit.late_weight[3]$_DFF_PN0_,1,2,16
decoder_core.lane_pair[3].emission_unit.late_weight[4]$_DFF_PN0_,1,2,16
decoder_core.lane_pair[3].emission_unit.late_weight[7]$_DFF_PN0_,1,2,19
decoder_core.store.read_copy[0].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[0].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[10].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[10].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[11].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[11].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[12].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[12].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[13].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[13].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[14].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[14].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[15].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[15].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[16].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[16].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[17].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[17].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[18].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[18].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[19].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[19].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[1].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[1].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[20].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[20].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[21].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[21].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[22].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[22].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[23].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[23].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[24].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[24].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[25].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[25].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[26].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[26].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[27].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[27].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[28].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[28].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[29].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[29].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[2].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[2].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[30].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[30].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[31].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[31].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[3].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[3].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[4].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[4].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[5].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[5].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[6].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[6].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[7].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[7].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[8].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[8].slot_bit$_DFF_PN0_,1,2,17
decoder_core.store.read_copy[9].bank_bit$_DFF_PN0_,2,3,23
decoder_core.store.read_copy[9].slot_bit$_DFF_PN0_,1,2,17
decoder_core.tables.select_copy[0].half_bit$_DFF_PN0_,1,2,17
decoder_core.tables.select_copy[0].select_bit$_DFF_PN0_,2,3,23
decoder_core.tables.select_copy[1].half_bit$_DFF_PN0_,1,2,17
decoder_core.tables.select_copy[1].select_bit$_DFF_PN0_,2,3,23
traceback.engine[0].unit.margin_select[0]$_DFFE_PN0P_,2,3,20
traceback.engine[0].unit.margin_select[2]$_DFF_PN0_,1,2,17
traceback.engine[1].unit.margin_select[0]$_DFFE_PN0P_,1,2,14
traceback.engine[1].unit.margin_select[2]$_DFF_PN0_,2,3,19
decoder_core.read_copy[0].bank_bit$_DFF_PN0_,2,3,17
decoder_core.read_copy[0].slot_bit$_DFF_PN0_,1,2,17
decoder_core.read_copy[1].bank_bit$_DFF_PN0_,2,3,17
decoder_core.read_copy[1].slot_bit$_DFF_PN0_,1,2,18
