mode,port,direction,bits,max_before,min_before,max_after,min_after,setup_margin,hold_margin
func,ctl_bad[*],output,4,5.714,0.000,5.370,-0.100,2.806,0.094
func,ctl_buf[*],input,2,5.714,0.000,5.290,0.170,2.925,0.359
func,ctl_err_clash,output,1,5.714,0.000,5.360,-0.090,2.934,0.110
func,ctl_err_extra,output,1,5.714,0.000,5.020,-0.090,3.229,0.111
func,ctl_err_short,output,1,5.714,0.000,5.200,-0.070,3.146,0.109
func,ctl_exp[*],output,16,5.714,0.000,5.320,-0.090,2.848,0.085
func,ctl_full[*],output,4,5.714,0.000,4.300,-0.080,3.820,0.105
func,ctl_idle,output,1,5.714,0.000,4.920,-0.110,3.284,0.109
func,ctl_ready[*],output,4,5.714,0.000,5.240,-0.090,2.902,0.081
func,ctl_release[*],input,4,5.714,0.000,5.870,0.230,2.383,0.389
func,gth_bin[*],input,10,5.714,0.000,6.450,0.080,1.650,0.238
func,gth_buf[*],input,2,5.714,0.000,5.860,0.090,2.267,0.340
func,gth_data[*],output,32,5.714,0.000,4.390,-0.110,3.267,0.173
func,gth_exp[*],input,4,5.714,0.000,5.850,0.110,2.263,0.277
func,gth_phasor[*],input,32,5.714,0.000,6.720,0.110,1.400,0.263
func,gth_req,input,1,5.714,0.000,6.170,0.120,2.144,0.281
func,gth_valid,output,1,5.714,0.000,5.920,0.060,2.397,0.235
func,rst_n,input,1,5.714,0.000,6.280,0.340,0.971,0.539
func,scan_in[*],input,4,5.714,0.000,5.714,0.000,,
func,scan_out[*],output,4,5.714,0.000,5.714,0.000,,
func,smp_data[*],input,32,5.714,0.000,5.820,0.030,2.292,0.185
func,smp_sym,input,1,5.714,0.000,5.630,0.120,2.478,0.375
func,smp_valid,input,1,5.714,0.000,5.660,0.070,2.612,0.229
shift,ctl_bad[*],output,4,24.000,0.000,20.610,-0.100,18.046,0.094
shift,ctl_buf[*],input,2,24.000,0.000,20.530,0.170,18.165,0.359
shift,ctl_err_clash,output,1,24.000,0.000,20.590,-0.090,18.172,0.110
shift,ctl_err_extra,output,1,24.000,0.000,20.250,-0.090,18.467,0.111
shift,ctl_err_short,output,1,24.000,0.000,20.440,-0.070,18.386,0.109
shift,ctl_exp[*],output,16,24.000,0.000,20.560,-0.090,18.088,0.085
shift,ctl_full[*],output,4,24.000,0.000,19.540,-0.080,19.057,0.105
shift,ctl_idle,output,1,24.000,0.000,20.160,-0.110,18.524,0.109
shift,ctl_ready[*],output,4,24.000,0.000,20.480,-0.090,18.142,0.081
shift,ctl_release[*],input,4,24.000,0.000,21.100,0.230,17.620,0.389
shift,gth_bin[*],input,10,24.000,0.000,21.690,0.080,16.890,0.238
shift,gth_buf[*],input,2,24.000,0.000,21.100,0.090,17.504,0.340
shift,gth_data[*],output,32,24.000,0.000,19.630,-0.110,18.504,0.173
shift,gth_exp[*],input,4,24.000,0.000,21.080,0.110,17.501,0.277
shift,gth_phasor[*],input,32,24.000,0.000,21.960,0.110,16.637,0.263
shift,gth_req,input,1,24.000,0.000,21.410,0.120,17.381,0.281
shift,gth_valid,output,1,24.000,0.000,21.160,0.060,17.637,0.235
shift,rst_n,input,1,24.000,0.000,24.000,0.000,,
shift,scan_en,input,1,24.000,0.000,24.000,0.000,,
shift,scan_in[*],input,4,24.000,0.000,30.580,0.120,7.858,0.305
shift,scan_out[*],output,4,24.000,0.000,30.970,-0.020,7.205,0.301
shift,smp_data[*],input,32,24.000,0.000,21.060,0.030,17.529,0.185
shift,smp_sym,input,1,24.000,0.000,20.860,0.120,17.716,0.375
shift,smp_valid,input,1,24.000,0.000,20.900,0.070,17.852,0.229
