register,round,clones,fanout_before,fanout_after,slack_before_ns,slack_after_ns,d_slack_before_ns,d_slack_after_ns
call_output.read_buffer[0]$_DFF_PN0_,1,1,37,19,4.146,4.245,7.529,7.413
decoder_core.control[7].held_slot$_DFF_PN0_,1,1,29,15,4.957,4.527,7.507,6.180
decoder_core.lane_pair[0].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,2.437,2.915,7.369,7.105
decoder_core.lane_pair[0].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,3.153,3.070,7.385,7.035
decoder_core.lane_pair[0].emission_unit.late_weight[1]$_DFF_PN0_,1,1,30,16,2.281,2.286,7.529,7.272
decoder_core.lane_pair[0].emission_unit.late_weight[2]$_DFF_PN0_,1,1,28,15,1.960,2.322,7.513,7.196
decoder_core.lane_pair[0].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,2.250,2.266,7.527,7.330
decoder_core.lane_pair[0].emission_unit.late_weight[4]$_DFF_PN0_,1,1,28,15,2.144,2.304,7.527,7.242
decoder_core.lane_pair[0].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,1.985,1.770,7.504,7.337
decoder_core.lane_pair[1].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,2.779,2.786,7.368,7.105
decoder_core.lane_pair[1].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.982,3.042,7.384,7.034
decoder_core.lane_pair[1].emission_unit.late_weight[2]$_DFF_PN0_,1,1,28,15,2.485,2.517,7.522,7.296
decoder_core.lane_pair[1].emission_unit.late_weight[3]$_DFF_PN0_,1,1,28,15,2.148,2.424,7.528,7.317
decoder_core.lane_pair[1].emission_unit.late_weight[4]$_DFF_PN0_,1,1,33,17,2.132,2.476,7.522,7.371
decoder_core.lane_pair[1].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,2.417,2.708,7.525,7.391
decoder_core.lane_pair[2].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,2.555,2.356,7.366,7.102
decoder_core.lane_pair[2].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.706,2.409,7.383,7.030
decoder_core.lane_pair[2].emission_unit.late_weight[2]$_DFF_PN0_,1,1,28,15,2.124,2.364,7.529,7.205
decoder_core.lane_pair[2].emission_unit.late_weight[3]$_DFF_PN0_,1,1,33,17,1.923,2.184,7.502,7.175
decoder_core.lane_pair[2].emission_unit.late_weight[4]$_DFF_PN0_,1,1,30,16,2.143,2.350,7.511,7.211
decoder_core.lane_pair[2].emission_unit.late_weight[7]$_DFF_PN0_,1,1,36,19,2.322,2.073,7.523,7.287
decoder_core.lane_pair[3].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,2.076,2.544,7.366,7.103
decoder_core.lane_pair[3].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.585,2.352,7.383,7.031
decoder_core.lane_pair[3].emission_unit.late_weight[1]$_DFF_PN0_,1,1,30,16,2.099,2.520,7.519,7.298
decoder_core.lane_pair[3].emission_unit.late_weight[2]$_DFF_PN0_,1,1,29,15,2.169,2.189,7.523,7.338
decoder_core.lane_pair[3].emission_unit.late_weight[3]$_DFF_PN0_,1,1,26,14,2.049,2.261,7.519,7.364
decoder_core.lane_pair[3].emission_unit.late_weight[4]$_DFF_PN0_,1,1,30,16,2.056,2.055,7.496,7.331
decoder_core.lane_pair[3].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,2.550,2.530,7.529,7.376
decoder_core.store.read_copy[0].bank_bit$_DFF_PN0_,1,2,65,23,0.558,0.516,5.730,6.422
decoder_core.store.read_copy[0].slot_bit$_DFF_PN0_,1,1,33,17,0.408,0.656,6.856,6.538
decoder_core.store.read_copy[10].bank_bit$_DFF_PN0_,1,2,65,23,0.719,0.875,6.007,5.715
decoder_core.store.read_copy[10].slot_bit$_DFF_PN0_,1,1,33,17,1.068,1.120,5.173,6.020
decoder_core.store.read_copy[11].bank_bit$_DFF_PN0_,1,2,65,23,0.824,0.532,6.655,5.722
decoder_core.store.read_copy[11].slot_bit$_DFF_PN0_,1,1,33,17,1.033,0.991,5.123,6.027
decoder_core.store.read_copy[12].bank_bit$_DFF_PN0_,1,2,65,23,1.087,1.178,6.619,5.713
decoder_core.store.read_copy[12].slot_bit$_DFF_PN0_,1,1,33,17,1.076,0.808,6.853,6.039
decoder_core.store.read_copy[13].bank_bit$_DFF_PN0_,1,2,65,23,0.773,0.805,6.687,6.622
decoder_core.store.read_copy[13].slot_bit$_DFF_PN0_,1,1,33,17,0.832,0.986,5.121,6.008
decoder_core.store.read_copy[14].bank_bit$_DFF_PN0_,1,2,65,23,1.240,1.166,6.638,5.714
decoder_core.store.read_copy[14].slot_bit$_DFF_PN0_,1,1,33,17,1.361,1.151,5.147,6.039
decoder_core.store.read_copy[15].bank_bit$_DFF_PN0_,1,2,65,23,1.108,1.074,6.657,5.729
decoder_core.store.read_copy[15].slot_bit$_DFF_PN0_,1,1,33,17,1.256,1.276,5.132,6.019
decoder_core.store.read_copy[16].bank_bit$_DFF_PN0_,1,2,65,23,0.882,1.009,5.631,6.130
decoder_core.store.read_copy[16].slot_bit$_DFF_PN0_,1,1,33,17,0.888,0.712,5.360,4.932
decoder_core.store.read_copy[17].bank_bit$_DFF_PN0_,1,2,65,23,0.546,0.444,6.500,6.397
decoder_core.store.read_copy[17].slot_bit$_DFF_PN0_,1,1,33,17,0.576,0.708,5.133,6.164
decoder_core.store.read_copy[18].bank_bit$_DFF_PN0_,1,2,65,23,0.365,0.322,5.588,6.440
decoder_core.store.read_copy[18].slot_bit$_DFF_PN0_,1,1,33,17,0.756,0.878,5.141,6.159
decoder_core.store.read_copy[19].bank_bit$_DFF_PN0_,1,2,65,23,0.749,0.641,5.590,6.433
decoder_core.store.read_copy[19].slot_bit$_DFF_PN0_,1,1,33,17,0.864,1.059,5.141,4.913
decoder_core.store.read_copy[1].bank_bit$_DFF_PN0_,1,2,65,23,0.628,0.748,5.735,6.424
decoder_core.store.read_copy[1].slot_bit$_DFF_PN0_,1,1,33,17,0.515,0.713,6.850,6.379
decoder_core.store.read_copy[20].bank_bit$_DFF_PN0_,1,2,65,23,0.939,1.078,6.526,6.131
decoder_core.store.read_copy[20].slot_bit$_DFF_PN0_,1,1,33,17,1.379,1.341,5.360,5.173
decoder_core.store.read_copy[21].bank_bit$_DFF_PN0_,1,2,65,23,0.665,0.819,6.495,6.400
decoder_core.store.read_copy[21].slot_bit$_DFF_PN0_,1,1,33,17,1.191,0.792,5.343,6.157
decoder_core.store.read_copy[22].bank_bit$_DFF_PN0_,1,2,65,23,0.969,1.085,5.586,6.433
decoder_core.store.read_copy[22].slot_bit$_DFF_PN0_,1,1,33,17,1.183,0.843,5.118,6.159
decoder_core.store.read_copy[23].bank_bit$_DFF_PN0_,1,2,65,23,0.968,0.980,5.586,6.433
decoder_core.store.read_copy[23].slot_bit$_DFF_PN0_,1,1,33,17,0.895,1.137,5.117,4.912
decoder_core.store.read_copy[24].bank_bit$_DFF_PN0_,1,2,65,23,0.499,0.912,7.282,6.135
decoder_core.store.read_copy[24].slot_bit$_DFF_PN0_,1,1,33,17,0.598,0.629,6.020,4.997
decoder_core.store.read_copy[25].bank_bit$_DFF_PN0_,1,2,65,23,0.319,0.281,6.521,6.387
decoder_core.store.read_copy[25].slot_bit$_DFF_PN0_,1,1,33,17,0.231,0.260,5.346,6.146
decoder_core.store.read_copy[26].bank_bit$_DFF_PN0_,1,2,65,23,0.625,0.628,5.599,6.431
decoder_core.store.read_copy[26].slot_bit$_DFF_PN0_,1,1,33,17,0.941,0.842,5.120,6.165
decoder_core.store.read_copy[27].bank_bit$_DFF_PN0_,1,2,65,23,0.424,0.811,5.620,6.436
decoder_core.store.read_copy[27].slot_bit$_DFF_PN0_,1,1,33,17,0.675,0.824,5.145,4.915
decoder_core.store.read_copy[28].bank_bit$_DFF_PN0_,1,2,65,23,0.605,1.000,7.279,6.137
decoder_core.store.read_copy[28].slot_bit$_DFF_PN0_,1,1,33,17,1.000,0.933,6.031,5.183
decoder_core.store.read_copy[29].bank_bit$_DFF_PN0_,1,2,65,23,0.312,0.393,7.278,6.386
decoder_core.store.read_copy[29].slot_bit$_DFF_PN0_,1,1,33,17,0.622,0.696,5.353,5.180
decoder_core.store.read_copy[2].bank_bit$_DFF_PN0_,1,2,65,23,0.747,0.741,5.995,6.258
decoder_core.store.read_copy[2].slot_bit$_DFF_PN0_,1,1,33,17,0.803,1.088,5.171,6.007
decoder_core.store.read_copy[30].bank_bit$_DFF_PN0_,1,2,65,23,0.900,0.973,6.495,6.391
decoder_core.store.read_copy[30].slot_bit$_DFF_PN0_,1,1,33,17,1.141,0.873,5.123,6.168
decoder_core.store.read_copy[31].bank_bit$_DFF_PN0_,1,2,65,23,0.799,0.871,5.635,6.382
decoder_core.store.read_copy[31].slot_bit$_DFF_PN0_,1,1,33,17,0.948,0.711,5.996,4.915
decoder_core.store.read_copy[3].bank_bit$_DFF_PN0_,1,2,65,23,0.742,0.899,5.977,5.566
decoder_core.store.read_copy[3].slot_bit$_DFF_PN0_,1,1,33,17,0.921,0.857,5.170,6.009
decoder_core.store.read_copy[4].bank_bit$_DFF_PN0_,1,2,65,23,0.485,0.576,5.730,6.419
decoder_core.store.read_copy[4].slot_bit$_DFF_PN0_,1,1,33,17,0.469,0.691,6.852,6.534
decoder_core.store.read_copy[5].bank_bit$_DFF_PN0_,1,2,65,23,0.923,1.059,5.738,6.246
decoder_core.store.read_copy[5].slot_bit$_DFF_PN0_,1,1,33,17,0.900,0.997,6.851,6.388
decoder_core.store.read_copy[6].bank_bit$_DFF_PN0_,1,2,65,23,0.866,1.125,5.981,5.565
decoder_core.store.read_copy[6].slot_bit$_DFF_PN0_,1,1,33,17,1.197,1.368,6.287,6.005
decoder_core.store.read_copy[7].bank_bit$_DFF_PN0_,1,2,65,23,1.006,0.554,5.977,5.563
decoder_core.store.read_copy[7].slot_bit$_DFF_PN0_,1,1,33,17,0.956,1.256,6.285,6.359
decoder_core.store.read_copy[8].bank_bit$_DFF_PN0_,1,2,65,23,0.389,0.715,5.748,6.420
decoder_core.store.read_copy[8].slot_bit$_DFF_PN0_,1,1,33,17,0.632,0.582,6.859,6.411
decoder_core.store.read_copy[9].bank_bit$_DFF_PN0_,1,2,65,23,0.785,0.550,5.775,5.715
decoder_core.store.read_copy[9].slot_bit$_DFF_PN0_,1,1,33,17,0.851,0.878,6.299,6.021
decoder_core.tables.select_copy[0].half_bit$_DFF_PN0_,1,1,33,17,4.502,5.012,6.717,6.253
decoder_core.tables.select_copy[0].select_bit$_DFF_PN0_,1,2,65,23,4.712,5.092,6.977,6.063
decoder_core.tables.select_copy[1].half_bit$_DFF_PN0_,1,1,33,17,5.964,6.038,6.704,6.235
decoder_core.tables.select_copy[1].select_bit$_DFF_PN0_,1,2,65,23,5.565,5.849,6.986,6.063
traceback.engine[0].unit.margin_select[0]$_DFFE_PN0P_,1,1,46,24,0.927,0.733,4.171,2.921
traceback.engine[0].unit.margin_select[2]$_DFF_PN0_,1,1,45,23,1.176,-0.114,4.070,3.675
traceback.engine[1].unit.margin_select[0]$_DFFE_PN0P_,1,1,27,14,2.064,2.285,2.821,2.363
traceback.engine[1].unit.margin_select[2]$_DFF_PN0_,1,2,54,19,2.149,0.629,3.655,3.387
decoder_core.read_copy[0].bank_bit$_DFF_PN0_,2,2,49,17,5.730,5.563,6.248,6.060
decoder_core.read_copy[0].slot_bit$_DFF_PN0_,2,1,33,17,5.121,6.005,7.406,6.610
decoder_core.read_copy[1].bank_bit$_DFF_PN0_,2,2,49,17,5.586,6.130,6.217,5.834
decoder_core.read_copy[1].slot_bit$_DFF_PN0_,2,1,35,18,5.117,4.912,7.407,6.372
