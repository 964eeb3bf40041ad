register,round,clones,fanout_before,fanout_after,slack_before_ns,slack_after_ns,d_slack_before_ns,d_slack_after_ns
call_output.read_buffer[0]$_DFF_PN0_,1,1,37,19,4.728,4.795,7.514,7.447
decoder_core.control[7].held_slot$_DFF_PN0_,1,1,29,15,4.830,4.599,7.527,6.517
decoder_core.lane_pair[0].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,2.591,2.751,7.414,7.026
decoder_core.lane_pair[0].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.820,2.974,7.424,7.009
decoder_core.lane_pair[0].emission_unit.late_weight[1]$_DFF_PN0_,1,1,25,13,2.188,2.028,7.518,7.295
decoder_core.lane_pair[0].emission_unit.late_weight[2]$_DFF_PN0_,1,1,29,15,2.334,1.844,7.529,7.350
decoder_core.lane_pair[0].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,2.105,2.379,7.530,7.355
decoder_core.lane_pair[0].emission_unit.late_weight[4]$_DFF_PN0_,1,1,31,16,2.206,1.979,7.530,7.350
decoder_core.lane_pair[0].emission_unit.late_weight[7]$_DFF_PN0_,1,1,35,18,2.533,2.108,7.530,7.345
decoder_core.lane_pair[1].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,1.077,1.451,7.413,7.024
decoder_core.lane_pair[1].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,1.573,1.413,7.425,7.009
decoder_core.lane_pair[1].emission_unit.late_weight[1]$_DFF_PN0_,1,1,26,14,2.410,2.561,7.531,7.362
decoder_core.lane_pair[1].emission_unit.late_weight[2]$_DFF_PN0_,1,1,34,18,2.288,2.413,7.530,7.377
decoder_core.lane_pair[1].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,2.464,2.344,7.520,7.436
decoder_core.lane_pair[1].emission_unit.late_weight[4]$_DFF_PN0_,1,1,34,18,2.321,1.982,7.527,7.447
decoder_core.lane_pair[1].emission_unit.late_weight[7]$_DFF_PN0_,1,1,36,19,2.395,2.294,7.530,7.403
decoder_core.lane_pair[2].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,22,2.286,2.279,7.413,7.021
decoder_core.lane_pair[2].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,2.275,2.559,7.423,7.007
decoder_core.lane_pair[2].emission_unit.late_weight[1]$_DFF_PN0_,1,1,29,15,1.640,1.989,7.530,7.322
decoder_core.lane_pair[2].emission_unit.late_weight[2]$_DFF_PN0_,1,1,31,16,1.320,1.981,7.531,7.320
decoder_core.lane_pair[2].emission_unit.late_weight[3]$_DFF_PN0_,1,1,29,15,1.942,1.715,7.356,7.312
decoder_core.lane_pair[2].emission_unit.late_weight[4]$_DFF_PN0_,1,1,32,16,1.357,1.784,7.490,7.333
decoder_core.lane_pair[2].emission_unit.late_weight[7]$_DFF_PN0_,1,1,37,19,1.918,1.603,7.310,7.106
decoder_core.lane_pair[3].emission_unit.buffer_select[0]$_DFF_PN0_,1,2,65,23,2.065,2.148,7.413,7.023
decoder_core.lane_pair[3].emission_unit.buffer_select[1]$_DFF_PN0_,1,1,33,17,1.962,2.179,7.423,7.008
decoder_core.lane_pair[3].emission_unit.late_weight[1]$_DFF_PN0_,1,1,30,16,1.724,1.794,7.531,7.233
decoder_core.lane_pair[3].emission_unit.late_weight[2]$_DFF_PN0_,1,1,33,17,1.847,2.128,7.531,7.307
decoder_core.lane_pair[3].emission_unit.late_weight[3]$_DFF_PN0_,1,1,27,14,2.036,1.871,7.514,7.316
decoder_core.lane_pair[3].emission_unit.late_weight[4]$_DFF_PN0_,1,1,35,18,1.789,1.965,7.528,7.299
decoder_core.lane_pair[3].emission_unit.late_weight[7]$_DFF_PN0_,1,1,36,19,1.863,2.176,7.531,7.358
decoder_core.store.read_copy[0].bank_bit$_DFF_PN0_,1,2,65,23,1.242,1.254,7.086,6.560
decoder_core.store.read_copy[0].slot_bit$_DFF_PN0_,1,1,33,17,1.426,1.544,7.015,6.122
decoder_core.store.read_copy[10].bank_bit$_DFF_PN0_,1,2,65,23,0.898,1.130,6.176,5.984
decoder_core.store.read_copy[10].slot_bit$_DFF_PN0_,1,1,33,17,1.424,1.347,6.029,6.587
decoder_core.store.read_copy[11].bank_bit$_DFF_PN0_,1,2,65,23,0.821,0.735,5.340,5.997
decoder_core.store.read_copy[11].slot_bit$_DFF_PN0_,1,1,33,17,1.150,1.056,5.411,6.584
decoder_core.store.read_copy[12].bank_bit$_DFF_PN0_,1,2,65,23,1.336,1.265,5.334,6.065
decoder_core.store.read_copy[12].slot_bit$_DFF_PN0_,1,1,33,17,1.163,1.329,5.413,6.157
decoder_core.store.read_copy[13].bank_bit$_DFF_PN0_,1,2,65,22,1.127,1.241,5.340,5.975
decoder_core.store.read_copy[13].slot_bit$_DFF_PN0_,1,1,33,17,1.375,1.045,5.414,6.596
decoder_core.store.read_copy[14].bank_bit$_DFF_PN0_,1,2,65,23,1.449,1.073,6.175,5.977
decoder_core.store.read_copy[14].slot_bit$_DFF_PN0_,1,1,33,17,1.203,1.458,5.415,6.593
decoder_core.store.read_copy[15].bank_bit$_DFF_PN0_,1,2,65,23,0.935,0.658,5.339,6.638
decoder_core.store.read_copy[15].slot_bit$_DFF_PN0_,1,1,33,17,1.132,1.105,5.412,6.588
decoder_core.store.read_copy[16].bank_bit$_DFF_PN0_,1,2,65,22,1.122,1.256,6.319,6.504
decoder_core.store.read_copy[16].slot_bit$_DFF_PN0_,1,1,33,17,1.592,1.360,6.912,5.976
decoder_core.store.read_copy[17].bank_bit$_DFF_PN0_,1,2,65,23,0.992,0.682,6.316,6.686
decoder_core.store.read_copy[17].slot_bit$_DFF_PN0_,1,1,33,17,0.990,0.917,5.970,5.970
decoder_core.store.read_copy[18].bank_bit$_DFF_PN0_,1,2,65,22,0.940,0.684,5.411,6.685
decoder_core.store.read_copy[18].slot_bit$_DFF_PN0_,1,1,33,17,1.094,1.232,5.297,6.180
decoder_core.store.read_copy[19].bank_bit$_DFF_PN0_,1,2,65,23,0.729,0.531,5.397,6.308
decoder_core.store.read_copy[19].slot_bit$_DFF_PN0_,1,1,33,17,1.077,0.863,5.287,6.870
decoder_core.store.read_copy[1].bank_bit$_DFF_PN0_,1,2,65,23,1.078,1.156,6.191,6.362
decoder_core.store.read_copy[1].slot_bit$_DFF_PN0_,1,1,33,17,1.546,1.383,6.058,6.142
decoder_core.store.read_copy[20].bank_bit$_DFF_PN0_,1,2,65,23,1.461,1.670,6.315,6.489
decoder_core.store.read_copy[20].slot_bit$_DFF_PN0_,1,1,33,17,1.720,1.734,5.958,5.941
decoder_core.store.read_copy[21].bank_bit$_DFF_PN0_,1,2,65,22,1.095,1.291,6.282,6.699
decoder_core.store.read_copy[21].slot_bit$_DFF_PN0_,1,1,33,17,1.534,1.485,5.958,5.944
decoder_core.store.read_copy[22].bank_bit$_DFF_PN0_,1,2,65,23,0.911,0.705,5.405,6.301
decoder_core.store.read_copy[22].slot_bit$_DFF_PN0_,1,1,33,17,1.229,1.160,5.289,6.195
decoder_core.store.read_copy[23].bank_bit$_DFF_PN0_,1,2,65,23,0.845,0.907,5.398,6.310
decoder_core.store.read_copy[23].slot_bit$_DFF_PN0_,1,1,33,17,1.081,0.994,5.287,6.867
decoder_core.store.read_copy[24].bank_bit$_DFF_PN0_,1,2,65,23,1.116,1.054,7.372,6.540
decoder_core.store.read_copy[24].slot_bit$_DFF_PN0_,1,1,33,17,1.516,1.339,6.880,6.069
decoder_core.store.read_copy[25].bank_bit$_DFF_PN0_,1,2,65,23,0.992,0.854,6.300,6.483
decoder_core.store.read_copy[25].slot_bit$_DFF_PN0_,1,1,33,17,1.296,1.480,6.000,5.945
decoder_core.store.read_copy[26].bank_bit$_DFF_PN0_,1,2,65,23,0.904,0.708,5.432,6.691
decoder_core.store.read_copy[26].slot_bit$_DFF_PN0_,1,1,33,17,0.931,1.004,5.314,6.179
decoder_core.store.read_copy[27].bank_bit$_DFF_PN0_,1,2,65,23,0.888,0.502,5.399,6.648
decoder_core.store.read_copy[27].slot_bit$_DFF_PN0_,1,1,33,17,0.900,0.798,5.288,6.470
decoder_core.store.read_copy[28].bank_bit$_DFF_PN0_,1,2,65,22,1.374,1.237,6.298,6.533
decoder_core.store.read_copy[28].slot_bit$_DFF_PN0_,1,1,33,17,1.489,1.773,6.024,6.064
decoder_core.store.read_copy[29].bank_bit$_DFF_PN0_,1,2,65,23,0.975,0.929,6.284,6.483
decoder_core.store.read_copy[29].slot_bit$_DFF_PN0_,1,1,33,17,1.407,1.361,5.969,5.938
decoder_core.store.read_copy[2].bank_bit$_DFF_PN0_,1,2,65,22,1.257,1.401,6.224,6.361
decoder_core.store.read_copy[2].slot_bit$_DFF_PN0_,1,1,33,17,1.299,1.457,6.062,6.120
decoder_core.store.read_copy[30].bank_bit$_DFF_PN0_,1,2,65,23,1.041,0.915,5.419,6.299
decoder_core.store.read_copy[30].slot_bit$_DFF_PN0_,1,1,33,17,1.271,1.335,5.962,6.177
decoder_core.store.read_copy[31].bank_bit$_DFF_PN0_,1,2,65,23,1.069,0.763,5.417,6.647
decoder_core.store.read_copy[31].slot_bit$_DFF_PN0_,1,1,33,17,0.987,1.098,5.287,6.469
decoder_core.store.read_copy[3].bank_bit$_DFF_PN0_,1,2,65,23,1.032,0.989,6.179,5.981
decoder_core.store.read_copy[3].slot_bit$_DFF_PN0_,1,1,33,17,1.001,1.204,6.030,6.590
decoder_core.store.read_copy[4].bank_bit$_DFF_PN0_,1,2,65,23,1.456,1.272,7.086,6.559
decoder_core.store.read_copy[4].slot_bit$_DFF_PN0_,1,1,33,17,1.656,1.711,7.015,6.122
decoder_core.store.read_copy[5].bank_bit$_DFF_PN0_,1,2,65,22,0.966,1.204,6.176,6.064
decoder_core.store.read_copy[5].slot_bit$_DFF_PN0_,1,1,33,17,1.064,0.909,6.032,6.141
decoder_core.store.read_copy[6].bank_bit$_DFF_PN0_,1,2,65,22,1.554,1.376,6.218,6.360
decoder_core.store.read_copy[6].slot_bit$_DFF_PN0_,1,1,33,17,1.606,1.710,6.060,6.120
decoder_core.store.read_copy[7].bank_bit$_DFF_PN0_,1,2,65,23,1.100,1.092,5.341,5.987
decoder_core.store.read_copy[7].slot_bit$_DFF_PN0_,1,1,33,17,1.500,1.169,5.411,6.585
decoder_core.store.read_copy[8].bank_bit$_DFF_PN0_,1,2,65,23,1.358,1.133,7.079,6.372
decoder_core.store.read_copy[8].slot_bit$_DFF_PN0_,1,1,33,17,1.324,1.221,7.022,6.159
decoder_core.store.read_copy[9].bank_bit$_DFF_PN0_,1,2,65,23,1.346,1.075,5.334,6.066
decoder_core.store.read_copy[9].slot_bit$_DFF_PN0_,1,1,33,17,1.321,1.228,6.044,6.155
decoder_core.tables.select_copy[0].half_bit$_DFF_PN0_,1,1,33,17,5.299,5.253,6.946,6.238
decoder_core.tables.select_copy[0].select_bit$_DFF_PN0_,1,2,65,23,5.134,5.081,7.143,6.355
decoder_core.tables.select_copy[1].half_bit$_DFF_PN0_,1,1,33,17,5.893,6.125,6.943,6.236
decoder_core.tables.select_copy[1].select_bit$_DFF_PN0_,1,2,65,23,5.710,6.057,7.143,6.360
traceback.engine[0].unit.margin_select[0]$_DFFE_PN0P_,1,1,40,21,1.641,1.411,3.665,3.178
traceback.engine[0].unit.margin_select[2]$_DFF_PN0_,1,1,44,23,2.060,0.630,3.797,3.535
traceback.engine[1].unit.margin_select[0]$_DFFE_PN0P_,1,1,36,19,2.102,1.970,3.211,2.182
traceback.engine[1].unit.margin_select[2]$_DFF_PN0_,1,2,55,19,1.360,0.655,3.247,2.421
decoder_core.read_copy[0].bank_bit$_DFF_PN0_,2,2,49,17,5.334,5.975,6.392,5.168
decoder_core.read_copy[0].slot_bit$_DFF_PN0_,2,1,33,17,5.411,6.120,6.689,5.886
decoder_core.read_copy[1].bank_bit$_DFF_PN0_,2,2,49,17,5.397,6.299,6.391,5.194
decoder_core.read_copy[1].slot_bit$_DFF_PN0_,2,1,35,18,5.287,5.938,6.690,5.891
