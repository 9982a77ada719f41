window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw
full,typ_1p20V_25C,partitions,cells,15.230,10.204,0.009,25.444
full,typ_1p20V_25C,partitions,SRAMs,4.255,0.014,0.010,4.279
full,typ_1p20V_25C,top,cells,7.410,3.082,0.009,10.500
full,typ_1p20V_25C,top,SRAMs,0.005,0.000,0.000,0.005
full,typ_1p20V_25C,block,cells,22.640,13.286,0.018,35.944
full,typ_1p20V_25C,block,SRAMs,4.260,0.014,0.010,4.285
idle,typ_1p20V_25C,partitions,cells,0.000,0.000,0.009,0.009
idle,typ_1p20V_25C,partitions,SRAMs,0.000,0.000,0.010,0.010
idle,typ_1p20V_25C,top,cells,1.530,0.636,0.009,2.175
idle,typ_1p20V_25C,top,SRAMs,0.000,0.000,0.000,0.000
idle,typ_1p20V_25C,block,cells,1.530,0.636,0.018,2.184
idle,typ_1p20V_25C,block,SRAMs,0.000,0.000,0.010,0.010
full,fast_1p32V_m40C,partitions,cells,18.808,12.088,0.021,30.917
full,fast_1p32V_m40C,partitions,SRAMs,6.492,0.016,0.029,6.537
full,fast_1p32V_m40C,top,cells,9.192,3.596,0.020,12.807
full,fast_1p32V_m40C,top,SRAMs,0.008,0.000,0.000,0.008
full,fast_1p32V_m40C,block,cells,28.000,15.684,0.041,43.724
full,fast_1p32V_m40C,block,SRAMs,6.500,0.016,0.029,6.546
