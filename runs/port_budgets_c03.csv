port,direction,mode,delay_max_ns,delay_min_ns,setup_u_ant0_ns,setup_u_ant1_ns,setup_u_ant2_ns,setup_u_ant3_ns,hold_u_ant0_ns,hold_u_ant1_ns,hold_u_ant2_ns,hold_u_ant3_ns
clk,input,func,,,,,,,,,,
ctl_bad[0],output,func,5.7138,0.0,7.911,6.577,7.883,6.184,0.235,0.599,0.242,0.676
ctl_bad[1],output,func,5.7138,0.0,7.840,6.256,7.859,6.279,0.252,0.682,0.249,0.642
ctl_bad[2],output,func,5.7138,0.0,7.935,6.388,7.941,5.747,0.229,0.636,0.228,0.779
ctl_bad[3],output,func,5.7138,0.0,7.825,6.168,7.907,6.632,0.256,0.693,0.223,0.562
ctl_buf[0],input,func,5.7138,0.0,5.886,5.931,5.856,5.926,0.788,0.825,0.816,0.840
ctl_buf[1],input,func,5.7138,0.0,6.106,6.310,6.088,6.312,0.741,0.717,0.760,0.728
ctl_err_clash,output,func,5.7138,0.0,7.957,5.876,7.836,6.521,0.226,0.790,0.249,0.607
ctl_err_extra,output,func,5.7138,0.0,7.931,6.466,7.852,6.782,0.231,0.626,0.247,0.539
ctl_err_short,output,func,5.7138,0.0,7.957,6.296,7.937,6.801,0.224,0.677,0.233,0.532
ctl_exp[0],output,func,5.7138,0.0,7.996,6.586,7.983,6.481,0.213,0.596,0.214,0.603
ctl_exp[1],output,func,5.7138,0.0,7.996,6.634,7.991,6.439,0.226,0.592,0.225,0.624
ctl_exp[2],output,func,5.7138,0.0,7.910,6.348,7.881,6.003,0.247,0.659,0.255,0.728
ctl_exp[3],output,func,5.7138,0.0,7.965,6.743,7.977,6.353,0.234,0.567,0.229,0.648
ctl_exp[4],output,func,5.7138,0.0,8.012,6.821,7.974,5.953,0.211,0.530,0.223,0.734
ctl_exp[5],output,func,5.7138,0.0,7.858,6.435,7.888,6.057,0.260,0.648,0.250,0.722
ctl_exp[6],output,func,5.7138,0.0,7.952,6.678,7.932,5.979,0.239,0.574,0.244,0.745
ctl_exp[7],output,func,5.7138,0.0,7.953,6.409,7.939,5.920,0.225,0.641,0.237,0.740
ctl_exp[8],output,func,5.7138,0.0,7.939,6.604,7.945,6.210,0.228,0.577,0.227,0.664
ctl_exp[9],output,func,5.7138,0.0,7.914,5.767,7.984,6.298,0.247,0.815,0.227,0.656
ctl_exp[10],output,func,5.7138,0.0,7.972,5.962,7.950,6.308,0.221,0.756,0.230,0.646
ctl_exp[11],output,func,5.7138,0.0,7.941,6.393,7.985,6.251,0.241,0.661,0.227,0.666
ctl_exp[12],output,func,5.7138,0.0,7.932,6.793,7.944,6.010,0.244,0.536,0.241,0.726
ctl_exp[13],output,func,5.7138,0.0,8.000,6.875,7.912,6.110,0.213,0.512,0.257,0.691
ctl_exp[14],output,func,5.7138,0.0,7.990,6.773,7.937,5.903,0.217,0.547,0.225,0.750
ctl_exp[15],output,func,5.7138,0.0,8.059,6.774,7.980,6.168,0.201,0.538,0.233,0.681
ctl_full[0],output,func,5.7138,0.0,7.687,7.782,7.751,7.723,0.290,0.269,0.273,0.278
ctl_full[1],output,func,5.7138,0.0,7.815,7.837,7.777,7.729,0.258,0.251,0.265,0.301
ctl_full[2],output,func,5.7138,0.0,7.761,7.847,7.806,7.753,0.271,0.255,0.258,0.294
ctl_full[3],output,func,5.7138,0.0,7.893,7.895,7.910,7.861,0.235,0.252,0.230,0.263
ctl_idle,output,func,5.7138,0.0,7.887,6.575,7.923,6.585,0.241,0.590,0.219,0.582
ctl_ready[0],output,func,5.7138,0.0,7.989,6.729,7.989,6.241,0.228,0.557,0.227,0.694
ctl_ready[1],output,func,5.7138,0.0,7.986,6.547,7.898,5.954,0.217,0.595,0.240,0.735
ctl_ready[2],output,func,5.7138,0.0,7.835,6.152,7.900,6.418,0.252,0.697,0.226,0.629
ctl_ready[3],output,func,5.7138,0.0,7.947,6.469,7.948,6.414,0.240,0.621,0.228,0.633
ctl_release[0],input,func,5.7138,0.0,5.813,4.821,5.811,4.830,0.823,1.098,0.832,1.102
ctl_release[1],input,func,5.7138,0.0,5.913,4.987,5.884,4.994,0.780,1.049,0.807,1.054
ctl_release[2],input,func,5.7138,0.0,5.857,5.082,5.841,5.093,0.813,1.028,0.831,1.031
ctl_release[3],input,func,5.7138,0.0,5.858,5.008,5.840,5.018,0.795,1.041,0.814,1.044
gth_bin[0],input,func,5.7138,0.0,6.481,4.166,6.483,4.162,0.627,1.242,0.632,1.256
gth_bin[1],input,func,5.7138,0.0,5.502,3.600,6.636,3.597,0.859,1.374,0.587,1.387
gth_bin[2],input,func,5.7138,0.0,6.447,4.020,6.448,4.027,0.608,1.251,0.614,1.257
gth_bin[3],input,func,5.7138,0.0,6.207,4.242,6.460,4.239,0.660,1.178,0.607,1.191
gth_bin[4],input,func,5.7138,0.0,6.930,3.747,6.937,3.745,0.495,1.321,0.496,1.332
gth_bin[5],input,func,5.7138,0.0,5.564,3.559,6.626,3.564,0.835,1.390,0.590,1.396
gth_bin[6],input,func,5.7138,0.0,5.505,3.323,6.560,3.326,0.863,1.443,0.608,1.452
gth_bin[7],input,func,5.7138,0.0,6.813,3.937,6.828,3.944,0.551,1.292,0.546,1.298
gth_bin[8],input,func,5.7138,0.0,5.489,3.776,6.583,3.766,0.826,1.310,0.578,1.328
gth_bin[9],input,func,5.7138,0.0,6.163,4.187,6.579,4.179,0.665,1.200,0.580,1.217
gth_buf[0],input,func,5.7138,0.0,6.234,4.705,6.224,4.706,0.756,1.191,0.771,1.202
gth_buf[1],input,func,5.7138,0.0,6.575,4.543,5.663,4.540,0.685,1.220,0.919,1.235
gth_data[0],output,func,5.7138,0.0,7.259,7.151,7.213,7.187,0.431,0.451,0.439,0.444
gth_data[1],output,func,5.7138,0.0,7.119,7.135,7.150,7.177,0.470,0.463,0.461,0.446
gth_data[2],output,func,5.7138,0.0,7.140,7.211,7.098,7.216,0.458,0.439,0.475,0.433
gth_data[3],output,func,5.7138,0.0,7.240,6.684,7.224,7.168,0.434,0.564,0.428,0.441
gth_data[4],output,func,5.7138,0.0,7.277,6.962,7.218,7.155,0.427,0.501,0.438,0.445
gth_data[5],output,func,5.7138,0.0,7.215,7.225,7.214,7.238,0.441,0.431,0.440,0.422
gth_data[6],output,func,5.7138,0.0,7.215,6.925,7.144,7.204,0.441,0.511,0.458,0.441
gth_data[7],output,func,5.7138,0.0,6.751,6.977,7.321,7.278,0.546,0.493,0.404,0.409
gth_data[8],output,func,5.7138,0.0,7.161,7.255,7.155,7.212,0.454,0.423,0.453,0.412
gth_data[9],output,func,5.7138,0.0,7.170,7.191,7.140,7.092,0.446,0.439,0.452,0.466
gth_data[10],output,func,5.7138,0.0,7.406,6.993,7.469,7.444,0.389,0.489,0.375,0.363
gth_data[11],output,func,5.7138,0.0,7.283,6.956,7.241,7.257,0.425,0.505,0.433,0.413
gth_data[12],output,func,5.7138,0.0,7.143,7.343,7.289,7.283,0.458,0.399,0.417,0.407
gth_data[13],output,func,5.7138,0.0,7.242,7.209,7.156,7.204,0.437,0.433,0.458,0.427
gth_data[14],output,func,5.7138,0.0,7.391,7.457,7.288,7.397,0.397,0.365,0.421,0.377
gth_data[15],output,func,5.7138,0.0,7.376,7.125,7.303,7.342,0.398,0.458,0.418,0.400
gth_data[16],output,func,5.7138,0.0,7.349,7.225,7.346,7.413,0.406,0.440,0.415,0.380
gth_data[17],output,func,5.7138,0.0,7.190,6.830,7.131,7.156,0.450,0.537,0.465,0.454
gth_data[18],output,func,5.7138,0.0,7.189,7.250,7.211,7.210,0.446,0.416,0.437,0.412
gth_data[19],output,func,5.7138,0.0,7.110,6.750,7.138,7.061,0.475,0.558,0.462,0.462
gth_data[20],output,func,5.7138,0.0,7.215,7.257,7.217,7.273,0.438,0.410,0.437,0.409
gth_data[21],output,func,5.7138,0.0,7.180,7.248,7.246,7.261,0.441,0.421,0.428,0.414
gth_data[22],output,func,5.7138,0.0,7.123,6.910,7.304,7.329,0.463,0.518,0.414,0.401
gth_data[23],output,func,5.7138,0.0,7.239,6.953,7.196,7.218,0.432,0.501,0.443,0.427
gth_data[24],output,func,5.7138,0.0,7.264,7.331,7.247,7.263,0.426,0.403,0.427,0.404
gth_data[25],output,func,5.7138,0.0,7.279,7.191,7.175,7.205,0.423,0.434,0.448,0.428
gth_data[26],output,func,5.7138,0.0,7.035,6.930,7.053,7.168,0.487,0.498,0.474,0.433
gth_data[27],output,func,5.7138,0.0,7.111,7.248,7.091,7.187,0.462,0.424,0.462,0.433
gth_data[28],output,func,5.7138,0.0,7.096,7.308,7.205,7.239,0.474,0.413,0.441,0.421
gth_data[29],output,func,5.7138,0.0,7.234,7.300,7.263,7.181,0.438,0.414,0.429,0.438
gth_data[30],output,func,5.7138,0.0,7.204,7.211,7.117,7.111,0.445,0.438,0.469,0.473
gth_data[31],output,func,5.7138,0.0,7.303,7.328,7.206,7.364,0.419,0.406,0.441,0.390
gth_exp[0],input,func,5.7138,0.0,6.258,5.326,6.244,5.334,0.698,0.944,0.714,0.949
gth_exp[1],input,func,5.7138,0.0,5.965,4.533,5.939,4.545,0.823,1.281,0.849,1.283
gth_exp[2],input,func,5.7138,0.0,5.970,4.923,5.942,4.928,0.763,1.043,0.790,1.050
gth_exp[3],input,func,5.7138,0.0,6.818,5.176,6.788,5.178,0.558,0.968,0.586,0.977
gth_phasor[0],input,func,5.7138,0.0,6.183,3.216,6.205,3.239,0.754,1.527,0.744,1.520
gth_phasor[1],input,func,5.7138,0.0,6.212,2.963,6.258,2.970,0.715,1.564,0.688,1.569
gth_phasor[2],input,func,5.7138,0.0,6.249,3.232,6.271,3.244,0.700,1.487,0.690,1.489
gth_phasor[3],input,func,5.7138,0.0,5.342,3.552,6.535,3.552,0.897,1.398,0.611,1.409
gth_phasor[4],input,func,5.7138,0.0,5.494,3.448,6.507,3.445,0.882,1.418,0.633,1.432
gth_phasor[5],input,func,5.7138,0.0,6.552,3.704,5.779,3.746,0.621,1.378,0.811,1.358
gth_phasor[6],input,func,5.7138,0.0,6.746,4.378,6.789,4.380,0.590,1.216,0.566,1.225
gth_phasor[7],input,func,5.7138,0.0,6.212,3.465,6.225,3.477,0.718,1.433,0.715,1.434
gth_phasor[8],input,func,5.7138,0.0,5.538,3.788,6.517,3.779,0.869,1.356,0.629,1.374
gth_phasor[9],input,func,5.7138,0.0,6.372,3.922,6.336,3.910,0.664,1.307,0.695,1.326
gth_phasor[10],input,func,5.7138,0.0,6.371,3.638,6.382,3.647,0.655,1.363,0.653,1.367
gth_phasor[11],input,func,5.7138,0.0,5.214,3.350,6.383,3.352,0.927,1.447,0.651,1.457
gth_phasor[12],input,func,5.7138,0.0,5.043,3.216,6.290,3.212,0.977,1.488,0.688,1.502
gth_phasor[13],input,func,5.7138,0.0,6.468,3.611,6.484,3.625,0.654,1.397,0.649,1.397
gth_phasor[14],input,func,5.7138,0.0,5.594,3.653,6.538,3.645,0.850,1.373,0.625,1.389
gth_phasor[15],input,func,5.7138,0.0,5.059,3.187,6.106,3.186,0.968,1.478,0.747,1.490
gth_phasor[16],input,func,5.7138,0.0,6.359,3.502,6.387,3.539,0.639,1.377,0.625,1.360
gth_phasor[17],input,func,5.7138,0.0,6.266,3.550,6.293,3.557,0.684,1.389,0.670,1.395
gth_phasor[18],input,func,5.7138,0.0,6.153,3.511,6.193,3.501,0.691,1.388,0.668,1.407
gth_phasor[19],input,func,5.7138,0.0,6.347,3.106,5.401,3.141,0.659,1.570,0.889,1.555
gth_phasor[20],input,func,5.7138,0.0,6.345,4.235,6.351,4.232,0.638,1.257,0.640,1.269
gth_phasor[21],input,func,5.7138,0.0,5.601,3.733,6.667,3.734,0.841,1.342,0.579,1.352
gth_phasor[22],input,func,5.7138,0.0,6.061,3.107,6.109,3.116,0.737,1.504,0.709,1.508
gth_phasor[23],input,func,5.7138,0.0,5.704,3.639,6.508,3.646,0.805,1.364,0.618,1.369
gth_phasor[24],input,func,5.7138,0.0,6.058,3.333,6.024,3.331,0.732,1.451,0.763,1.464
gth_phasor[25],input,func,5.7138,0.0,6.278,3.496,6.250,3.500,0.680,1.404,0.706,1.412
gth_phasor[26],input,func,5.7138,0.0,5.406,3.394,6.491,3.394,0.883,1.433,0.625,1.444
gth_phasor[27],input,func,5.7138,0.0,5.309,3.100,6.393,3.103,0.916,1.500,0.663,1.508
gth_phasor[28],input,func,5.7138,0.0,6.462,3.932,6.471,3.922,0.633,1.301,0.633,1.319
gth_phasor[29],input,func,5.7138,0.0,5.219,3.292,6.087,3.287,0.911,1.431,0.701,1.444
gth_phasor[30],input,func,5.7138,0.0,6.834,4.379,6.850,4.390,0.550,1.191,0.545,1.194
gth_phasor[31],input,func,5.7138,0.0,5.403,3.586,6.411,3.582,0.885,1.392,0.647,1.406
gth_req,input,func,5.7138,0.0,6.711,4.288,6.674,4.298,0.566,1.302,0.600,1.306
gth_valid,output,func,5.7138,0.0,6.324,4.802,5.906,4.891,0.477,0.875,0.577,0.881
rst_n,input,func,5.7138,0.0,4.675,2.327,4.062,1.944,1.081,1.893,1.293,2.032
scan_en,input,shift,24.0,0.0,,,,,,,,
scan_in[0],input,shift,24.0,0.0,16.825,16.309,16.857,16.409,0.638,0.996,0.630,0.868
scan_in[1],input,shift,24.0,0.0,16.757,16.102,17.022,16.442,0.704,1.070,0.633,0.951
scan_in[2],input,shift,24.0,0.0,16.998,16.312,16.849,16.000,0.646,0.927,0.682,0.965
scan_in[3],input,shift,24.0,0.0,16.787,15.991,16.717,16.326,0.629,1.076,0.651,0.878
scan_mode,input,shift,case 1,,,,,,,,,
scan_out[0],output,shift,24.0,0.0,16.807,15.385,16.758,15.023,0.677,1.163,0.689,1.146
scan_out[1],output,shift,24.0,0.0,16.725,14.631,16.858,15.189,0.677,1.232,0.642,1.095
scan_out[2],output,shift,24.0,0.0,16.967,14.486,16.982,15.462,0.615,1.266,0.611,1.014
scan_out[3],output,shift,24.0,0.0,16.760,15.200,16.871,15.043,0.663,1.076,0.635,1.116
smp_data[0],input,func,5.7138,0.0,6.987,5.750,7.050,5.787,0.575,0.949,0.559,0.898
smp_data[1],input,func,5.7138,0.0,7.306,5.913,7.296,6.383,0.465,0.864,0.471,0.730
smp_data[2],input,func,5.7138,0.0,7.030,5.180,6.992,5.755,0.563,1.043,0.574,0.919
smp_data[3],input,func,5.7138,0.0,7.148,5.995,7.133,5.989,0.511,0.815,0.517,0.818
smp_data[4],input,func,5.7138,0.0,7.092,5.743,7.012,5.951,0.547,0.923,0.563,0.851
smp_data[5],input,func,5.7138,0.0,6.988,5.441,7.176,5.856,0.575,1.012,0.520,0.880
smp_data[6],input,func,5.7138,0.0,7.020,5.429,7.049,5.897,0.566,1.021,0.562,0.882
smp_data[7],input,func,5.7138,0.0,7.061,5.658,7.024,5.261,0.554,0.956,0.567,1.033
smp_data[8],input,func,5.7138,0.0,6.958,5.741,6.847,5.597,0.582,0.919,0.609,0.980
smp_data[9],input,func,5.7138,0.0,7.252,5.861,7.305,5.897,0.495,0.909,0.477,0.874
smp_data[10],input,func,5.7138,0.0,7.202,5.510,6.984,5.508,0.509,0.972,0.572,1.019
smp_data[11],input,func,5.7138,0.0,7.282,6.095,7.301,5.400,0.475,0.829,0.469,0.972
smp_data[12],input,func,5.7138,0.0,7.225,5.861,7.228,4.818,0.464,0.845,0.464,1.072
smp_data[13],input,func,5.7138,0.0,6.992,5.689,6.973,5.746,0.572,0.976,0.580,0.948
smp_data[14],input,func,5.7138,0.0,7.112,6.140,7.029,5.959,0.536,0.821,0.558,0.882
smp_data[15],input,func,5.7138,0.0,7.023,6.013,7.064,6.022,0.564,0.881,0.556,0.861
smp_data[16],input,func,5.7138,0.0,7.028,5.732,7.011,4.986,0.564,0.910,0.566,1.095
smp_data[17],input,func,5.7138,0.0,6.873,5.885,7.085,5.968,0.606,0.871,0.545,0.857
smp_data[18],input,func,5.7138,0.0,7.219,5.957,7.236,5.701,0.465,0.817,0.455,0.852
smp_data[19],input,func,5.7138,0.0,7.217,5.775,7.273,5.204,0.466,0.857,0.447,0.993
smp_data[20],input,func,5.7138,0.0,7.004,5.631,6.980,6.137,0.571,0.950,0.577,0.803
smp_data[21],input,func,5.7138,0.0,7.053,6.090,7.289,4.923,0.467,0.726,0.395,1.025
smp_data[22],input,func,5.7138,0.0,6.861,5.739,6.992,5.951,0.608,0.912,0.574,0.871
smp_data[23],input,func,5.7138,0.0,7.047,6.029,7.183,5.898,0.488,0.768,0.447,0.797
smp_data[24],input,func,5.7138,0.0,7.204,5.972,7.388,6.115,0.470,0.823,0.418,0.758
smp_data[25],input,func,5.7138,0.0,6.785,5.667,6.919,5.918,0.629,0.948,0.592,0.857
smp_data[26],input,func,5.7138,0.0,7.190,6.130,7.155,5.894,0.472,0.749,0.484,0.820
smp_data[27],input,func,5.7138,0.0,6.911,5.686,6.940,5.940,0.594,0.972,0.587,0.872
smp_data[28],input,func,5.7138,0.0,7.366,6.096,7.254,5.664,0.449,0.835,0.486,0.908
smp_data[29],input,func,5.7138,0.0,6.929,5.854,6.836,6.002,0.592,0.896,0.617,0.872
smp_data[30],input,func,5.7138,0.0,7.316,6.380,7.435,6.406,0.443,0.719,0.398,0.685
smp_data[31],input,func,5.7138,0.0,6.758,5.958,7.054,5.841,0.635,0.869,0.552,0.882
smp_sym,input,func,5.7138,0.0,6.277,5.013,6.286,4.964,0.757,1.081,0.757,1.131
smp_valid,input,func,5.7138,0.0,7.089,5.596,7.128,5.229,0.475,0.861,0.466,0.960
