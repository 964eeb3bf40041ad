register,round,clones,fanout_before,fanout_after,slack_before_ns,slack_after_ns,d_slack_before_ns,d_slack_after_ns
call_output.read_buffer[0]$_DFF_PN0_,1,1,37,19,3.340,3.444,6.557,6.376
decoder_core.control[7].held_slot$_DFF_PN0_,1,1,29,15,3.988,4.331,6.555,5.242
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,2.282,2.132,1.000,0.796
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,2.330,2.235,0.384,0.366
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,1.478,1.691,0.547,-0.185
decoder_core.lane_pair[0].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,1.538,1.639,0.418,0.358
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,2.471,2.654,1.000,0.796
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.479,2.243,0.384,0.366
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,2.544,2.645,0.547,-0.186
decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,2.823,2.566,0.418,0.358
decoder_core.lane_pair[0].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,1.683,1.959,6.464,6.109
decoder_core.lane_pair[0].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.198,2.078,6.459,6.076
decoder_core.lane_pair[0].emission_unit.late_weight[1]$_DFF_PN0_,1,1,27,14,1.383,1.103,6.553,6.224
decoder_core.lane_pair[0].emission_unit.late_weight[2]$_DFF_PN0_,1,1,32,17,1.061,0.947,6.559,6.225
decoder_core.lane_pair[0].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,1.156,1.357,6.557,6.298
decoder_core.lane_pair[0].emission_unit.late_weight[4]$_DFF_PN0_,1,1,35,18,1.210,1.006,6.559,6.308
decoder_core.lane_pair[0].emission_unit.late_weight[7]$_DFF_PN0_,1,1,36,19,1.356,1.445,6.559,6.269
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,2.022,1.727,0.444,0.262
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,1.993,2.106,0.547,0.309
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,2.611,2.695,0.813,0.293
decoder_core.lane_pair[1].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,1.792,1.734,0.698,0.515
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,2.687,2.623,0.444,0.262
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.464,2.489,0.547,0.309
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,2.036,2.359,0.813,0.292
decoder_core.lane_pair[1].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,2.443,2.695,0.698,0.514
decoder_core.lane_pair[1].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,2.167,1.967,6.464,6.110
decoder_core.lane_pair[1].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.541,2.325,6.459,6.077
decoder_core.lane_pair[1].emission_unit.late_weight[1]$_DFF_PN0_,1,1,28,15,0.960,1.208,6.559,6.386
decoder_core.lane_pair[1].emission_unit.late_weight[2]$_DFF_PN0_,1,1,32,17,0.927,1.123,6.548,6.395
decoder_core.lane_pair[1].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,0.879,0.894,6.555,6.401
decoder_core.lane_pair[1].emission_unit.late_weight[4]$_DFF_PN0_,1,1,35,18,1.114,1.320,6.559,6.427
decoder_core.lane_pair[1].emission_unit.late_weight[6]$_DFF_PN0_,1,1,25,13,1.351,1.325,6.535,6.424
decoder_core.lane_pair[1].emission_unit.late_weight[7]$_DFF_PN0_,1,1,36,19,1.153,1.142,6.557,6.360
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,2.285,2.495,0.902,0.726
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,2.418,2.425,0.614,0.513
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,1.992,1.831,0.373,-0.026
decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,1.731,1.956,0.473,0.229
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,2.916,2.777,0.902,0.726
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.908,2.841,0.614,0.513
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,2.060,2.236,0.373,-0.025
decoder_core.lane_pair[2].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,1.988,2.090,0.473,0.229
decoder_core.lane_pair[2].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,1.445,1.613,6.464,6.107
decoder_core.lane_pair[2].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,1.733,1.573,6.459,6.075
decoder_core.lane_pair[2].emission_unit.late_weight[1]$_DFF_PN0_,1,1,32,17,1.191,1.134,6.559,6.278
decoder_core.lane_pair[2].emission_unit.late_weight[2]$_DFF_PN0_,1,1,37,19,1.233,1.007,6.540,6.206
decoder_core.lane_pair[2].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,1.164,1.005,6.559,6.256
decoder_core.lane_pair[2].emission_unit.late_weight[4]$_DFF_PN0_,1,1,36,19,1.222,0.858,6.518,6.240
decoder_core.lane_pair[2].emission_unit.late_weight[6]$_DFF_PN0_,1,1,25,13,1.386,1.479,6.553,6.320
decoder_core.lane_pair[2].emission_unit.late_weight[7]$_DFF_PN0_,1,1,36,19,1.338,0.932,6.559,6.363
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[0]$_DFF_PN0_,1,1,36,19,2.062,2.084,0.496,0.235
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[1]$_DFF_PN0_,1,1,36,19,2.033,2.348,1.057,0.847
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[2]$_DFF_PN0_,1,1,36,19,2.062,2.305,0.592,0.524
decoder_core.lane_pair[3].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0_,1,1,36,19,1.948,1.864,0.495,0.213
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[0]$_DFF_PN0_,1,1,35,18,2.055,1.864,0.496,0.234
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[1]$_DFF_PN0_,1,1,35,18,2.724,2.801,1.058,0.847
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[2]$_DFF_PN0_,1,1,35,18,2.153,2.036,0.591,0.522
decoder_core.lane_pair[3].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0_,1,1,35,18,2.770,2.875,0.495,0.214
decoder_core.lane_pair[3].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,0.752,1.080,6.464,6.108
decoder_core.lane_pair[3].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,1.162,1.044,6.459,6.076
decoder_core.lane_pair[3].emission_unit.late_weight[1]$_DFF_PN0_,1,1,25,13,0.722,0.601,6.528,6.241
decoder_core.lane_pair[3].emission_unit.late_weight[2]$_DFF_PN0_,1,1,25,13,0.751,0.451,6.559,6.281
decoder_core.lane_pair[3].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,0.797,0.718,6.526,6.281
decoder_core.lane_pair[3].emission_unit.late_weight[4]$_DFF_PN0_,1,1,31,16,0.824,0.852,6.548,6.305
decoder_core.lane_pair[3].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,1.065,1.014,6.556,6.420
decoder_core.store.read_copy[0].bank_bit$_DFF_PN0_,1,2,65,23,0.363,0.159,4.496,4.557
decoder_core.store.read_copy[0].slot_bit$_DFF_PN0_,1,1,33,17,0.589,0.482,6.071,5.420
decoder_core.store.read_copy[10].bank_bit$_DFF_PN0_,1,2,65,23,0.633,0.400,4.585,5.392
decoder_core.store.read_copy[10].slot_bit$_DFF_PN0_,1,1,33,17,0.748,0.309,4.237,5.223
decoder_core.store.read_copy[11].bank_bit$_DFF_PN0_,1,2,65,23,0.365,0.444,4.583,5.393
decoder_core.store.read_copy[11].slot_bit$_DFF_PN0_,1,1,33,17,0.798,0.669,4.239,5.237
decoder_core.store.read_copy[12].bank_bit$_DFF_PN0_,1,2,65,23,0.753,0.890,4.666,4.702
decoder_core.store.read_copy[12].slot_bit$_DFF_PN0_,1,1,33,17,1.040,0.881,4.285,5.207
decoder_core.store.read_copy[13].bank_bit$_DFF_PN0_,1,2,65,23,0.659,0.793,4.674,4.700
decoder_core.store.read_copy[13].slot_bit$_DFF_PN0_,1,1,33,17,0.748,0.616,5.125,5.196
decoder_core.store.read_copy[14].bank_bit$_DFF_PN0_,1,2,65,23,0.309,0.545,4.582,5.392
decoder_core.store.read_copy[14].slot_bit$_DFF_PN0_,1,1,33,17,0.460,0.640,4.236,5.225
decoder_core.store.read_copy[15].bank_bit$_DFF_PN0_,1,2,65,23,0.545,0.631,4.592,5.389
decoder_core.store.read_copy[15].slot_bit$_DFF_PN0_,1,1,33,17,0.436,0.535,4.244,5.239
decoder_core.store.read_copy[16].bank_bit$_DFF_PN0_,1,2,65,23,0.660,0.570,4.740,4.277
decoder_core.store.read_copy[16].slot_bit$_DFF_PN0_,1,1,33,17,0.591,0.236,4.886,4.750
decoder_core.store.read_copy[17].bank_bit$_DFF_PN0_,1,2,65,23,0.312,-0.186,4.741,5.042
decoder_core.store.read_copy[17].slot_bit$_DFF_PN0_,1,1,33,17,0.902,0.732,4.864,4.755
decoder_core.store.read_copy[18].bank_bit$_DFF_PN0_,1,2,65,23,0.907,0.617,4.741,4.286
decoder_core.store.read_copy[18].slot_bit$_DFF_PN0_,1,1,33,17,0.799,1.049,4.830,4.755
decoder_core.store.read_copy[19].bank_bit$_DFF_PN0_,1,2,65,23,0.765,0.438,4.719,4.280
decoder_core.store.read_copy[19].slot_bit$_DFF_PN0_,1,1,33,17,1.086,0.868,4.817,4.857
decoder_core.store.read_copy[1].bank_bit$_DFF_PN0_,1,2,65,23,1.062,0.693,4.467,4.556
decoder_core.store.read_copy[1].slot_bit$_DFF_PN0_,1,1,33,17,1.263,0.935,6.066,5.415
decoder_core.store.read_copy[20].bank_bit$_DFF_PN0_,1,2,65,23,0.587,0.345,4.707,4.278
decoder_core.store.read_copy[20].slot_bit$_DFF_PN0_,1,1,33,17,0.554,0.671,4.847,4.748
decoder_core.store.read_copy[21].bank_bit$_DFF_PN0_,1,2,65,23,0.723,0.410,4.708,5.032
decoder_core.store.read_copy[21].slot_bit$_DFF_PN0_,1,1,33,17,1.038,0.529,4.805,4.840
decoder_core.store.read_copy[22].bank_bit$_DFF_PN0_,1,2,65,23,1.024,0.740,5.811,5.063
decoder_core.store.read_copy[22].slot_bit$_DFF_PN0_,1,1,33,17,1.098,0.908,5.713,5.030
decoder_core.store.read_copy[23].bank_bit$_DFF_PN0_,1,2,65,23,0.931,0.607,4.707,5.053
decoder_core.store.read_copy[23].slot_bit$_DFF_PN0_,1,1,33,17,1.006,0.775,4.802,4.851
decoder_core.store.read_copy[24].bank_bit$_DFF_PN0_,1,2,65,23,0.908,0.974,5.037,5.066
decoder_core.store.read_copy[24].slot_bit$_DFF_PN0_,1,1,33,17,0.775,0.917,4.895,5.052
decoder_core.store.read_copy[25].bank_bit$_DFF_PN0_,1,2,65,23,0.654,0.625,5.014,5.407
decoder_core.store.read_copy[25].slot_bit$_DFF_PN0_,1,1,33,17,0.714,0.754,4.861,5.062
decoder_core.store.read_copy[26].bank_bit$_DFF_PN0_,1,2,65,23,0.603,0.808,5.003,5.408
decoder_core.store.read_copy[26].slot_bit$_DFF_PN0_,1,1,33,17,0.789,0.587,4.850,5.043
decoder_core.store.read_copy[27].bank_bit$_DFF_PN0_,1,2,65,23,0.661,0.602,5.018,5.402
decoder_core.store.read_copy[27].slot_bit$_DFF_PN0_,1,1,33,17,0.760,0.654,4.850,5.046
decoder_core.store.read_copy[28].bank_bit$_DFF_PN0_,1,2,65,23,1.050,0.968,5.070,5.074
decoder_core.store.read_copy[28].slot_bit$_DFF_PN0_,1,1,33,17,0.920,0.937,4.907,5.042
decoder_core.store.read_copy[29].bank_bit$_DFF_PN0_,1,2,65,23,0.629,0.663,5.041,5.065
decoder_core.store.read_copy[29].slot_bit$_DFF_PN0_,1,1,33,17,0.869,0.817,4.897,5.061
decoder_core.store.read_copy[2].bank_bit$_DFF_PN0_,1,2,65,23,0.987,0.867,4.494,4.689
decoder_core.store.read_copy[2].slot_bit$_DFF_PN0_,1,1,33,17,1.258,0.848,5.274,5.292
decoder_core.store.read_copy[30].bank_bit$_DFF_PN0_,1,2,65,23,0.476,0.587,5.005,5.412
decoder_core.store.read_copy[30].slot_bit$_DFF_PN0_,1,1,33,17,0.650,0.414,4.852,5.045
decoder_core.store.read_copy[31].bank_bit$_DFF_PN0_,1,2,65,23,0.699,0.774,5.003,5.402
decoder_core.store.read_copy[31].slot_bit$_DFF_PN0_,1,1,33,17,0.936,1.031,4.856,5.064
decoder_core.store.read_copy[3].bank_bit$_DFF_PN0_,1,2,65,23,1.110,0.838,4.476,5.692
decoder_core.store.read_copy[3].slot_bit$_DFF_PN0_,1,1,33,17,1.328,1.076,5.276,5.291
decoder_core.store.read_copy[4].bank_bit$_DFF_PN0_,1,2,65,23,0.546,0.543,4.497,4.561
decoder_core.store.read_copy[4].slot_bit$_DFF_PN0_,1,1,33,17,0.652,0.711,6.071,5.421
decoder_core.store.read_copy[5].bank_bit$_DFF_PN0_,1,2,65,23,1.137,0.923,4.496,4.557
decoder_core.store.read_copy[5].slot_bit$_DFF_PN0_,1,1,33,17,1.281,0.987,6.066,5.416
decoder_core.store.read_copy[6].bank_bit$_DFF_PN0_,1,2,65,23,1.047,0.999,5.701,4.701
decoder_core.store.read_copy[6].slot_bit$_DFF_PN0_,1,1,33,17,0.891,1.275,5.261,5.317
decoder_core.store.read_copy[7].bank_bit$_DFF_PN0_,1,2,65,23,0.846,0.860,4.481,4.687
decoder_core.store.read_copy[7].slot_bit$_DFF_PN0_,1,1,33,17,1.118,1.169,5.274,5.291
decoder_core.store.read_copy[8].bank_bit$_DFF_PN0_,1,2,65,23,0.384,0.748,4.627,4.713
decoder_core.store.read_copy[8].slot_bit$_DFF_PN0_,1,1,33,17,0.692,0.858,4.265,5.205
decoder_core.store.read_copy[9].bank_bit$_DFF_PN0_,1,2,65,23,0.769,0.359,4.621,5.385
decoder_core.store.read_copy[9].slot_bit$_DFF_PN0_,1,1,33,17,0.840,0.738,4.259,5.236
decoder_core.tables.select_copy[0].half_bit$_DFF_PN0_,1,1,33,17,3.866,4.237,5.851,5.348
decoder_core.tables.select_copy[0].select_bit$_DFF_PN0_,1,2,65,23,3.722,3.878,6.132,5.223
decoder_core.tables.select_copy[1].half_bit$_DFF_PN0_,1,1,33,17,4.709,4.812,5.851,5.346
decoder_core.tables.select_copy[1].select_bit$_DFF_PN0_,1,2,65,23,3.853,4.684,6.133,5.223
traceback.engine[0].unit.margin_select[0]$_DFFE_PN0P_,1,2,57,20,1.025,0.860,2.281,1.928
traceback.engine[0].unit.margin_select[2]$_DFF_PN0_,1,1,32,17,1.060,-0.005,3.537,3.304
traceback.engine[1].unit.margin_select[2]$_DFF_PN0_,1,2,57,20,2.050,0.895,3.139,2.844
decoder_core.read_copy[0].bank_bit$_DFF_PN0_,2,2,49,17,4.467,4.556,5.822,4.032
decoder_core.read_copy[0].slot_bit$_DFF_PN0_,2,1,33,17,4.236,5.196,6.285,4.735
decoder_core.read_copy[1].bank_bit$_DFF_PN0_,2,2,49,17,4.707,4.277,5.822,4.036
decoder_core.read_copy[1].slot_bit$_DFF_PN0_,2,1,34,18,4.802,4.748,6.285,4.732
