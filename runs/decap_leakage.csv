cell,corner,volts,celsius,leakage_nw,width_um
DECAPx10_ASAP7_75t_R,TT,0.7,25,0.01647,1.188
DECAPx6_ASAP7_75t_R,TT,0.7,25,0.01003,0.756
DECAPx4_ASAP7_75t_R,TT,0.7,25,0.006605,0.54
DECAPx2_ASAP7_75t_R,TT,0.7,25,0.003342,0.324
DECAPx1_ASAP7_75t_R,TT,0.7,25,0.001751,0.216
DECAPx10_ASAP7_75t_R,SS,0.63,100,0.01955,1.188
DECAPx6_ASAP7_75t_R,SS,0.63,100,0.01167,0.756
DECAPx4_ASAP7_75t_R,SS,0.63,100,0.007735,0.54
DECAPx2_ASAP7_75t_R,SS,0.63,100,0.003939,0.324
DECAPx1_ASAP7_75t_R,SS,0.63,100,0.001934,0.216
DECAPx10_ASAP7_75t_R,FF,0.77,0,0.01952,1.188
DECAPx6_ASAP7_75t_R,FF,0.77,0,0.01156,0.756
DECAPx4_ASAP7_75t_R,FF,0.77,0,0.007791,0.54
DECAPx2_ASAP7_75t_R,FF,0.77,0,0.003852,0.324
DECAPx1_ASAP7_75t_R,FF,0.77,0,0.001926,0.216
