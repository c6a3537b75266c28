cell,corner,volts,celsius,leakage_nw,width_um
DECAPx10_ASAP7_75t_R,TT,0.7,25,0.01647,1.188
DECAPx6_ASAP7_75t_R,TT,0.7,25,0.01003,0.756
DECAPx4_ASAP7_75t_R,TT,0.7,25,0.006605,0.54
DECAPx2_ASAP7_75t_R,TT,0.7,25,0.003342,0.324
DECAPx1_ASAP7_75t_R,TT,0.7,25,0.001751,0.216
DECAPx10_ASAP7_75t_L,TT,0.7,25,0.02244,1.188
DECAPx6_ASAP7_75t_L,TT,0.7,25,0.01361,0.756
DECAPx4_ASAP7_75t_L,TT,0.7,25,0.008993,0.54
DECAPx2_ASAP7_75t_L,TT,0.7,25,0.004536,0.324
DECAPx1_ASAP7_75t_L,TT,0.7,25,0.002308,0.216
DECAPx10_ASAP7_75t_SL,TT,0.7,25,0.03008,1.188
DECAPx6_ASAP7_75t_SL,TT,0.7,25,0.01814,0.756
DECAPx4_ASAP7_75t_SL,TT,0.7,25,0.01194,0.54
DECAPx2_ASAP7_75t_SL,TT,0.7,25,0.005969,0.324
DECAPx1_ASAP7_75t_SL,TT,0.7,25,0.002944,0.216
DECAPx10_ASAP7_75t_R,SS,0.63,100,0.01955,1.188
DECAPx6_ASAP7_75t_R,SS,0.63,100,0.01167,0.756
DECAPx4_ASAP7_75t_R,SS,0.63,100,0.007735,0.54
DECAPx2_ASAP7_75t_R,SS,0.63,100,0.003939,0.324
DECAPx1_ASAP7_75t_R,SS,0.63,100,0.001934,0.216
DECAPx10_ASAP7_75t_L,SS,0.63,100,0.02672,1.188
DECAPx6_ASAP7_75t_L,SS,0.63,100,0.01619,0.756
DECAPx4_ASAP7_75t_L,SS,0.63,100,0.01082,0.54
DECAPx2_ASAP7_75t_L,SS,0.63,100,0.0053,0.324
DECAPx1_ASAP7_75t_L,SS,0.63,100,0.002578,0.216
DECAPx10_ASAP7_75t_SL,SS,0.63,100,0.03588,1.188
DECAPx6_ASAP7_75t_SL,SS,0.63,100,0.02163,0.756
DECAPx4_ASAP7_75t_SL,SS,0.63,100,0.01432,0.54
DECAPx2_ASAP7_75t_SL,SS,0.63,100,0.007162,0.324
DECAPx1_ASAP7_75t_SL,SS,0.63,100,0.003653,0.216
DECAPx10_ASAP7_75t_R,FF,0.77,0,0.01952,1.188
DECAPx6_ASAP7_75t_R,FF,0.77,0,0.01156,0.756
DECAPx4_ASAP7_75t_R,FF,0.77,0,0.007791,0.54
DECAPx2_ASAP7_75t_R,FF,0.77,0,0.003852,0.324
DECAPx1_ASAP7_75t_R,FF,0.77,0,0.001926,0.216
DECAPx10_ASAP7_75t_L,FF,0.77,0,0.02661,1.188
DECAPx6_ASAP7_75t_L,FF,0.77,0,0.01576,0.756
DECAPx4_ASAP7_75t_L,FF,0.77,0,0.01033,0.54
DECAPx2_ASAP7_75t_L,FF,0.77,0,0.00534,0.324
DECAPx1_ASAP7_75t_L,FF,0.77,0,0.002364,0.216
DECAPx10_ASAP7_75t_SL,FF,0.77,0,0.03563,1.188
DECAPx6_ASAP7_75t_SL,FF,0.77,0,0.02153,0.756
DECAPx4_ASAP7_75t_SL,FF,0.77,0,0.01436,0.54
DECAPx2_ASAP7_75t_SL,FF,0.77,0,0.007353,0.324
DECAPx1_ASAP7_75t_SL,FF,0.77,0,0.003677,0.216
