register,round,clones,fanout_before,fanout_after,slack_before_ns,slack_after_ns,d_slack_before_ns,d_slack_after_ns
call_output.read_buffer[0]$_DFF_PN0_,1,1,37,19,3.552,3.574,6.542,6.373
decoder_core.control[7].held_slot$_DFF_PN0_,1,1,29,15,4.374,4.010,6.555,5.051
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,2.345,1.804,0.476,0.099
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,2.368,2.293,0.318,0.158
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,2.048,1.898,0.930,0.757
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,1.987,2.011,0.578,0.173
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,2.793,2.754,0.476,0.099
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.458,2.353,0.318,0.158
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,2.530,2.431,0.930,0.758
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,2.114,2.080,0.578,0.173
decoder_core.lane_pair[0].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,1.415,1.709,6.453,5.869
decoder_core.lane_pair[0].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,1.805,1.709,6.389,5.999
decoder_core.lane_pair[0].emission_unit.late_weight[2]$_DFF_PN0_,1,1,34,18,1.210,1.381,6.558,6.422
decoder_core.lane_pair[0].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,1.409,1.176,6.559,6.413
decoder_core.lane_pair[0].emission_unit.late_weight[4]$_DFF_PN0_,1,1,40,21,1.039,1.057,6.553,6.429
decoder_core.lane_pair[0].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,1.073,1.487,6.548,6.221
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,2.209,2.146,0.623,0.663
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,2.257,2.099,0.908,0.722
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,1.993,2.012,0.439,0.312
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,2.214,2.125,0.732,0.728
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,3.123,3.107,0.623,0.663
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.419,2.451,0.908,0.722
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,2.581,2.382,0.439,0.312
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,2.512,2.693,0.732,0.729
decoder_core.lane_pair[1].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,1.620,1.751,6.453,5.869
decoder_core.lane_pair[1].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.119,1.725,6.389,5.999
decoder_core.lane_pair[1].emission_unit.late_weight[1]$_DFF_PN0_,1,1,26,14,0.588,0.712,6.548,6.270
decoder_core.lane_pair[1].emission_unit.late_weight[2]$_DFF_PN0_,1,1,29,15,0.542,0.730,6.557,6.357
decoder_core.lane_pair[1].emission_unit.late_weight[3]$_DFF_PN0_,1,1,27,14,0.711,0.679,6.459,6.337
decoder_core.lane_pair[1].emission_unit.late_weight[4]$_DFF_PN0_,1,1,32,17,0.616,0.722,6.559,6.381
decoder_core.lane_pair[1].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,1.041,0.406,6.559,6.466
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,2.513,2.488,0.607,0.315
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,1.980,2.110,0.368,0.348
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,1.789,1.801,1.025,0.647
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,1.494,1.616,0.586,0.232
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,2.505,2.595,0.607,0.314
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.371,2.232,0.368,0.348
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,1.918,1.975,1.025,0.647
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,2.053,2.076,0.586,0.231
decoder_core.lane_pair[2].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,1.591,1.473,6.453,5.868
decoder_core.lane_pair[2].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,1.626,1.334,6.390,6.000
decoder_core.lane_pair[2].emission_unit.late_weight[1]$_DFF_PN0_,1,1,30,16,1.276,0.959,6.484,6.205
decoder_core.lane_pair[2].emission_unit.late_weight[2]$_DFF_PN0_,1,1,37,19,1.119,0.727,6.501,6.218
decoder_core.lane_pair[2].emission_unit.late_weight[3]$_DFF_PN0_,1,1,26,14,1.076,0.962,6.478,6.199
decoder_core.lane_pair[2].emission_unit.late_weight[4]$_DFF_PN0_,1,1,36,19,0.975,0.531,6.506,6.189
decoder_core.lane_pair[2].emission_unit.late_weight[6]$_DFF_PN0_,1,1,25,13,1.282,1.227,6.552,6.220
decoder_core.lane_pair[2].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,1.232,1.174,6.550,6.217
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,1.695,1.774,0.378,0.168
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,2.140,1.959,0.356,0.307
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,2.174,2.146,0.113,0.034
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,2.145,2.149,0.774,0.819
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,1.906,2.045,0.378,0.168
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.344,2.408,0.356,0.307
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,2.410,2.315,0.113,0.035
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,1.973,2.282,0.774,0.819
decoder_core.lane_pair[3].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,1.524,1.273,6.453,5.868
decoder_core.lane_pair[3].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,1.427,1.295,6.390,6.002
decoder_core.lane_pair[3].emission_unit.late_weight[1]$_DFF_PN0_,1,1,28,15,1.057,0.656,6.552,6.218
decoder_core.lane_pair[3].emission_unit.late_weight[2]$_DFF_PN0_,1,1,29,15,1.050,0.871,6.553,6.227
decoder_core.lane_pair[3].emission_unit.late_weight[3]$_DFF_PN0_,1,1,31,16,1.070,0.839,6.559,6.274
decoder_core.lane_pair[3].emission_unit.late_weight[4]$_DFF_PN0_,1,1,31,16,0.986,0.675,6.559,6.266
decoder_core.lane_pair[3].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,1.387,1.435,6.559,6.275
decoder_core.store.read_copy[0].bank_bit$_DFF_PN0_,1,2,65,23,0.614,0.269,5.669,4.692
decoder_core.store.read_copy[0].slot_bit$_DFF_PN0_,1,1,33,17,0.707,0.605,5.654,4.356
decoder_core.store.read_copy[10].bank_bit$_DFF_PN0_,1,2,65,23,0.605,0.568,5.273,4.731
decoder_core.store.read_copy[10].slot_bit$_DFF_PN0_,1,1,33,17,0.927,0.737,5.410,5.294
decoder_core.store.read_copy[11].bank_bit$_DFF_PN0_,1,2,65,23,0.493,0.129,4.512,4.723
decoder_core.store.read_copy[11].slot_bit$_DFF_PN0_,1,1,33,17,0.482,0.650,5.399,5.294
decoder_core.store.read_copy[12].bank_bit$_DFF_PN0_,1,2,65,23,0.351,0.163,4.468,5.493
decoder_core.store.read_copy[12].slot_bit$_DFF_PN0_,1,1,33,17,0.613,0.499,5.359,4.630
decoder_core.store.read_copy[13].bank_bit$_DFF_PN0_,1,2,65,23,0.466,0.366,4.469,5.480
decoder_core.store.read_copy[13].slot_bit$_DFF_PN0_,1,1,33,17,0.411,0.370,5.360,4.630
decoder_core.store.read_copy[14].bank_bit$_DFF_PN0_,1,2,65,23,0.664,0.744,4.472,5.485
decoder_core.store.read_copy[14].slot_bit$_DFF_PN0_,1,1,33,17,0.806,0.636,5.362,4.638
decoder_core.store.read_copy[15].bank_bit$_DFF_PN0_,1,2,65,23,0.769,0.336,4.491,4.721
decoder_core.store.read_copy[15].slot_bit$_DFF_PN0_,1,1,33,17,0.965,0.672,5.382,4.638
decoder_core.store.read_copy[16].bank_bit$_DFF_PN0_,1,2,65,23,0.636,0.586,5.589,3.841
decoder_core.store.read_copy[16].slot_bit$_DFF_PN0_,1,1,33,17,0.543,0.312,4.985,4.414
decoder_core.store.read_copy[17].bank_bit$_DFF_PN0_,1,2,65,23,0.684,0.444,6.235,4.853
decoder_core.store.read_copy[17].slot_bit$_DFF_PN0_,1,1,33,17,0.635,0.438,4.983,4.411
decoder_core.store.read_copy[18].bank_bit$_DFF_PN0_,1,2,65,23,0.468,0.528,6.235,4.851
decoder_core.store.read_copy[18].slot_bit$_DFF_PN0_,1,1,33,17,0.637,0.462,4.989,4.412
decoder_core.store.read_copy[19].bank_bit$_DFF_PN0_,1,2,65,23,0.569,0.477,6.236,4.852
decoder_core.store.read_copy[19].slot_bit$_DFF_PN0_,1,1,33,17,0.444,0.726,4.996,4.413
decoder_core.store.read_copy[1].bank_bit$_DFF_PN0_,1,2,65,23,0.786,0.482,5.671,4.689
decoder_core.store.read_copy[1].slot_bit$_DFF_PN0_,1,1,33,17,0.809,0.603,5.655,4.358
decoder_core.store.read_copy[20].bank_bit$_DFF_PN0_,1,2,65,23,0.406,0.597,5.578,3.840
decoder_core.store.read_copy[20].slot_bit$_DFF_PN0_,1,1,33,17,0.874,0.696,4.983,5.070
decoder_core.store.read_copy[21].bank_bit$_DFF_PN0_,1,2,65,23,0.904,0.399,5.581,3.851
decoder_core.store.read_copy[21].slot_bit$_DFF_PN0_,1,1,33,17,0.896,0.673,4.984,5.059
decoder_core.store.read_copy[22].bank_bit$_DFF_PN0_,1,2,65,23,0.777,0.504,6.237,5.527
decoder_core.store.read_copy[22].slot_bit$_DFF_PN0_,1,1,33,17,0.897,0.681,4.989,4.413
decoder_core.store.read_copy[23].bank_bit$_DFF_PN0_,1,2,65,23,0.659,0.352,5.580,3.850
decoder_core.store.read_copy[23].slot_bit$_DFF_PN0_,1,1,33,17,0.857,0.744,4.985,5.060
decoder_core.store.read_copy[24].bank_bit$_DFF_PN0_,1,2,65,23,0.389,0.555,4.653,5.492
decoder_core.store.read_copy[24].slot_bit$_DFF_PN0_,1,1,33,17,0.645,0.531,4.648,5.255
decoder_core.store.read_copy[25].bank_bit$_DFF_PN0_,1,2,65,23,0.071,0.258,4.652,5.492
decoder_core.store.read_copy[25].slot_bit$_DFF_PN0_,1,1,33,17,0.721,0.358,4.643,5.254
decoder_core.store.read_copy[26].bank_bit$_DFF_PN0_,1,2,65,23,0.514,0.267,4.672,4.502
decoder_core.store.read_copy[26].slot_bit$_DFF_PN0_,1,1,33,17,0.547,0.428,4.650,5.253
decoder_core.store.read_copy[27].bank_bit$_DFF_PN0_,1,2,65,23,0.618,0.512,4.672,4.504
decoder_core.store.read_copy[27].slot_bit$_DFF_PN0_,1,1,33,17,0.890,0.530,4.667,5.245
decoder_core.store.read_copy[28].bank_bit$_DFF_PN0_,1,2,65,23,0.301,0.173,4.650,5.494
decoder_core.store.read_copy[28].slot_bit$_DFF_PN0_,1,1,33,17,0.405,0.450,4.640,5.257
decoder_core.store.read_copy[29].bank_bit$_DFF_PN0_,1,2,65,23,0.451,0.388,4.652,5.495
decoder_core.store.read_copy[29].slot_bit$_DFF_PN0_,1,1,33,17,0.432,0.261,4.640,5.256
decoder_core.store.read_copy[2].bank_bit$_DFF_PN0_,1,2,65,23,0.607,0.655,5.654,5.485
decoder_core.store.read_copy[2].slot_bit$_DFF_PN0_,1,1,33,17,0.785,0.536,5.666,4.350
decoder_core.store.read_copy[30].bank_bit$_DFF_PN0_,1,2,65,23,0.667,0.822,4.673,5.488
decoder_core.store.read_copy[30].slot_bit$_DFF_PN0_,1,1,33,17,0.893,0.843,4.658,5.254
decoder_core.store.read_copy[31].bank_bit$_DFF_PN0_,1,2,65,23,0.491,0.548,4.697,4.503
decoder_core.store.read_copy[31].slot_bit$_DFF_PN0_,1,1,33,17,0.626,0.528,5.582,5.247
decoder_core.store.read_copy[3].bank_bit$_DFF_PN0_,1,2,65,23,0.602,0.262,5.651,5.524
decoder_core.store.read_copy[3].slot_bit$_DFF_PN0_,1,1,33,17,0.842,0.439,5.674,5.017
decoder_core.store.read_copy[4].bank_bit$_DFF_PN0_,1,2,65,23,0.518,0.757,5.669,4.706
decoder_core.store.read_copy[4].slot_bit$_DFF_PN0_,1,1,33,17,0.502,0.522,5.654,4.357
decoder_core.store.read_copy[5].bank_bit$_DFF_PN0_,1,2,65,23,0.937,0.908,5.670,4.702
decoder_core.store.read_copy[5].slot_bit$_DFF_PN0_,1,1,33,17,0.778,0.700,5.654,4.357
decoder_core.store.read_copy[6].bank_bit$_DFF_PN0_,1,2,65,23,0.821,0.741,5.661,4.689
decoder_core.store.read_copy[6].slot_bit$_DFF_PN0_,1,1,33,17,0.576,0.611,5.660,4.354
decoder_core.store.read_copy[7].bank_bit$_DFF_PN0_,1,2,65,23,0.898,0.311,5.651,5.524
decoder_core.store.read_copy[7].slot_bit$_DFF_PN0_,1,1,33,17,0.834,0.627,5.674,4.348
decoder_core.store.read_copy[8].bank_bit$_DFF_PN0_,1,2,65,23,0.318,0.158,4.476,5.480
decoder_core.store.read_copy[8].slot_bit$_DFF_PN0_,1,1,33,17,0.394,0.297,5.370,4.634
decoder_core.store.read_copy[9].bank_bit$_DFF_PN0_,1,2,65,23,0.299,0.081,4.477,4.721
decoder_core.store.read_copy[9].slot_bit$_DFF_PN0_,1,1,33,17,0.535,0.578,5.366,4.635
decoder_core.tables.select_copy[0].half_bit$_DFF_PN0_,1,1,33,17,3.670,3.714,4.882,4.747
decoder_core.tables.select_copy[0].select_bit$_DFF_PN0_,1,2,65,23,3.449,3.643,6.175,5.155
decoder_core.tables.select_copy[1].half_bit$_DFF_PN0_,1,1,33,17,4.956,5.181,4.881,4.788
decoder_core.tables.select_copy[1].select_bit$_DFF_PN0_,1,2,65,23,4.835,4.728,6.174,5.151
traceback.engine[0].unit.margin_select[0]$_DFFE_PN0P_,1,2,58,20,0.701,0.857,2.273,2.130
traceback.engine[0].unit.margin_select[2]$_DFF_PN0_,1,1,32,17,0.785,0.645,3.237,3.172
traceback.engine[1].unit.margin_select[0]$_DFFE_PN0P_,1,1,27,14,1.473,1.419,2.673,2.226
traceback.engine[1].unit.margin_select[2]$_DFF_PN0_,1,2,54,19,1.244,0.235,3.653,3.252
decoder_core.read_copy[0].bank_bit$_DFF_PN0_,2,2,49,17,4.468,4.689,6.255,5.115
decoder_core.read_copy[0].slot_bit$_DFF_PN0_,2,1,33,17,5.359,4.348,6.385,5.402
decoder_core.read_copy[1].bank_bit$_DFF_PN0_,2,2,49,17,4.650,3.840,6.255,5.091
decoder_core.read_copy[1].slot_bit$_DFF_PN0_,2,1,34,18,4.640,4.411,6.385,5.394
