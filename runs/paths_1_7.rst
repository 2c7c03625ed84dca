==================================
Worst paths of release 1.7, routed
==================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.7 clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup and hold
at SS and at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged by ``scripts/paths_record.py``.

setup at SS, mode func
----------------------

::

   Startpoint: u_reducer/held[0]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reducer/stage_x[6]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4663    0.0160    0.0044    0.0044 ^ clk (in)
        1   26.8291    0.0163    0.0244    0.0287 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   26.5246    0.0295    0.0698    0.0985 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2    8.1118    0.0287    0.0286    0.1271 ^ u_reduce_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        1    0.5780    0.0099    0.0294    0.1565 ^ clock_delay2567/Y (BUFx2_ASAP7_75t_L)
        1    0.5877    0.0090    0.0190    0.1755 ^ clock_delay2568/Y (BUFx2_ASAP7_75t_L)
        1    0.5896    0.0091    0.0187    0.1942 ^ clock_delay2569/Y (BUFx2_ASAP7_75t_L)
        1    2.3551    0.0190    0.0241    0.2183 ^ clock_delay2566/Y (BUFx2_ASAP7_75t_L)
        1    2.4182    0.0115    0.0235    0.2419 ^ clkbuf_regs_5_/Y (BUFx24_ASAP7_75t_SL)
        2    6.3832    0.0134    0.0226    0.2645 ^ clkbuf_0_reduce_clk_regs/Y (BUFx24_ASAP7_75t_SL)
        4    2.5073    0.0114    0.0236    0.2882 ^ clkbuf_1_1__f_reduce_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                       0.0114    0.0002    0.2883 ^ u_reducer/held[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
       11    8.7895    0.1171    0.1076    0.3959 ^ u_reducer/held[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       12   14.8075    0.1004    0.0755    0.4714 v u_reducer/_2603_/Y (NAND2x2_ASAP7_75t_R)
       11   15.8822    0.0279    0.0581    0.5296 v u_reducer/load_slew1295/Y (BUFx12f_ASAP7_75t_R)
       17   15.7575    0.0246    0.0403    0.5699 v u_reducer/load_slew1291/Y (BUFx12f_ASAP7_75t_R)
       12   13.1061    0.0276    0.0333    0.6032 v u_reducer/load_slew1290/Y (BUFx6f_ASAP7_75t_L)
       15   14.2279    0.0235    0.0418    0.6450 v u_reducer/load_slew1289/Y (BUFx12f_ASAP7_75t_R)
        1    0.7658    0.0264    0.0298    0.6748 ^ u_reducer/_4789_/Y (NAND2x1_ASAP7_75t_R)
        9   11.5390    0.0968    0.0713    0.7462 ^ u_reducer/_4790_/Y (OA21x2_ASAP7_75t_R)
       15   14.7179    0.0401    0.0503    0.7965 ^ u_centroid_table/load_slew3330/Y (BUFx6f_ASAP7_75t_L)
       11   16.0349    0.0414    0.0445    0.8409 ^ u_centroid_table/load_slew3329/Y (BUFx6f_ASAP7_75t_L)
       26   28.6908    0.1271    0.0637    0.9046 v u_centroid_table/_06840_/Y (INVx2_ASAP7_75t_SL)
        7   13.4019    0.1142    0.1409    1.0455 v u_centroid_table/_06937_/Y (OR3x1_ASAP7_75t_SL)
        6   12.9687    0.0308    0.0484    1.0940 v u_centroid_table/load_slew832/Y (BUFx6f_ASAP7_75t_L)
        7   18.6237    0.0370    0.0331    1.1271 v u_centroid_table/wire831/Y (BUFx6f_ASAP7_75t_L)
        7   14.0093    0.0314    0.0601    1.1873 v u_centroid_table/load_slew830/Y (BUFx6f_ASAP7_75t_L)
        1    0.7830    0.0217    0.0674    1.2547 v u_centroid_table/_09820_/Y (OA222x2_ASAP7_75t_R)
        1    2.6277    0.0239    0.0253    1.2800 v u_centroid_table/_09823_/Y (AND4x1_ASAP7_75t_SL)
        1   19.6361    0.2242    0.0864    1.3665 ^ u_centroid_table/_09824_/Y (NAND2x1_ASAP7_75t_SL)
                       0.2354    0.0284    1.3949 ^ u_reducer/stage_x[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.3949   data arrival time
   
                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9186    0.0145    0.0031    1.2531 ^ clk (in)
        1   26.2814    0.0163    0.0217    1.2748 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   18.6412    0.0253    0.0602    1.3350 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2    7.4327    0.0266    0.0245    1.3596 ^ u_reduce_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2   13.5131    0.0174    0.0284    1.3880 ^ clkbuf_0_reduce_clk/Y (BUFx24_ASAP7_75t_SL)
        4   16.5535    0.0199    0.0244    1.4124 ^ clkbuf_1_1_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
       13   39.1886    0.0354    0.0255    1.4379 ^ clkbuf_3_6_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
        5    8.5469    0.0155    0.0347    1.4726 ^ clkbuf_leaf_60_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
        8    8.1137    0.0328    0.0260    1.4986 ^ u_reducer/_4983__clone1/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0329    0.0009    1.4995 ^ u_reducer/stage_x[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4615   clock uncertainty
                                 0.0175    1.4790   clock reconvergence pessimism
                                -0.0449    1.4341   library setup time
                                           1.4341   data required time
   -------------------------------------------------------------------------------------
                                           1.4341   data required time
                                          -1.3949   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0392   slack (MET)

setup at FF, mode func
----------------------

::

   Startpoint: u_control/reset_port$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: tower_ready (output port clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9596    0.0090    0.0026    0.0026 ^ clk (in)
        1   27.3223    0.0102    0.0153    0.0179 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.2066    0.0224    0.0561    0.0741 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   19.1838    0.0108    0.0187    0.0928 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
        1    0.7584    0.0067    0.0332    0.1260 ^ clock_delay2571/Y (BUFx2_ASAP7_75t_L)
        1    0.7703    0.0051    0.0110    0.1370 ^ clock_delay2572/Y (BUFx2_ASAP7_75t_L)
        1    2.9088    0.0107    0.0137    0.1507 ^ clock_delay2570/Y (BUFx2_ASAP7_75t_L)
        1    2.9092    0.0082    0.0152    0.1659 ^ clkbuf_regs_12_/Y (BUFx24_ASAP7_75t_SL)
        4   22.4803    0.0140    0.0163    0.1822 ^ clkbuf_0_clock_root_net_regs/Y (BUFx24_ASAP7_75t_SL)
       10   13.4029    0.0100    0.0212    0.2034 ^ clkbuf_2_0_0_clock_root_net_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0198    0.0058    0.2092 ^ u_control/reset_port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3   11.9125    0.0682    0.0554    0.2647 v u_control/reset_port$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        6   14.3504    0.0700    0.0615    0.3262 v u_control/_369_/Y (OR3x1_ASAP7_75t_SL)
        5   17.5829    0.1034    0.0625    0.3886 ^ u_control/_412_/Y (INVx1_ASAP7_75t_SL)
        2   10.2554    0.0332    0.0358    0.4245 ^ u_loader/_2027_/Y (AND2x2_ASAP7_75t_SL)
        1   10.1793    0.0289    0.0305    0.4550 ^ output166/Y (BUFx2_ASAP7_75t_SL)
                       0.0290    0.0009    0.4558 ^ tower_ready (out)
                                           0.4558   data arrival time
   
                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    2.9596    0.0090    0.0026    1.2526 ^ clk (in)
        1   27.3223    0.0102    0.0153    1.2679 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.2066    0.0224    0.0561    1.3241 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   12.5309    0.0208    0.0174    1.3415 ^ g_lane[0].u_lane/g_slot[1].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        4   18.2317    0.0144    0.0306    1.3721 ^ clkbuf_0_g_lane[0].u_lane/g_slot[1].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        9   38.5647    0.0198    0.0189    1.3909 ^ clkbuf_2_3_0_g_lane[0].u_lane/g_slot[1].slot_clk/Y (BUFx16f_ASAP7_75t_SL)
        5    5.9874    0.0101    0.0344    1.4254 ^ clkbuf_leaf_9_g_lane[0].u_lane/g_slot[1].slot_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.5816    0.0098    0.0149    1.4403 ^ clock_delay2488/Y (BUFx2_ASAP7_75t_L)
        3    2.4870    0.0088    0.0106    1.4509 ^ g_lane[0].u_lane/g_slot[1].u_share/_13243__clone1/GCLK (ICGx2_ASAP7_75t_SL)
                       0.0088    0.0003    1.4512 ^ g_lane[0].u_lane/g_slot[1].u_share/seed[89]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4132   clock uncertainty
                                 0.0000    1.4132   clock reconvergence pessimism
                                -0.6000    0.8132   output external delay
                                           0.8132   data required time
   -------------------------------------------------------------------------------------
                                           0.8132   data required time
                                          -0.4558   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3574   slack (MET)

hold at SS, mode func
---------------------

::

   Startpoint: g_lane[1].u_lane/g_slot[2].u_share/distance[11]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reducer/reading$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.9186    0.0145    0.0031    0.0031 ^ clk (in)
        1   26.2814    0.0163    0.0217    0.0248 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   18.6412    0.0253    0.0602    0.0850 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   13.3740    0.0429    0.0270    0.1120 ^ g_lane[1].u_lane/g_slot[2].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    8.6172    0.0181    0.0416    0.1537 ^ clkbuf_0_g_lane[1].u_lane/g_slot[2].slot_clk/Y (BUFx24_ASAP7_75t_SL)
       10   38.9189    0.0334    0.0300    0.1837 ^ clkbuf_1_0__f_g_lane[1].u_lane/g_slot[2].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        5    8.9597    0.0147    0.0264    0.2101 ^ clkbuf_leaf_2_g_lane[1].u_lane/g_slot[2].slot_clk/Y (BUFx16f_ASAP7_75t_SL)
        6    4.1347    0.0250    0.0209    0.2311 ^ g_lane[1].u_lane/g_slot[2].u_share/_13261__clone1/GCLK (ICGx2_ASAP7_75t_SL)
                       0.0251    0.0006    0.2317 ^ g_lane[1].u_lane/g_slot[2].u_share/distance[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.6425    0.0619    0.0778    0.3095 v g_lane[1].u_lane/g_slot[2].u_share/distance[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0622    0.0023    0.3118 v u_reducer/reading$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3118   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4663    0.0160    0.0044    0.0044 ^ clk (in)
        1   26.8291    0.0163    0.0244    0.0287 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   26.5246    0.0295    0.0698    0.0985 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2    8.1118    0.0287    0.0286    0.1271 ^ u_reduce_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        1    0.5780    0.0099    0.0294    0.1565 ^ clock_delay2567/Y (BUFx2_ASAP7_75t_L)
        1    0.5877    0.0090    0.0190    0.1755 ^ clock_delay2568/Y (BUFx2_ASAP7_75t_L)
        1    0.5896    0.0091    0.0187    0.1942 ^ clock_delay2569/Y (BUFx2_ASAP7_75t_L)
        1    2.3551    0.0190    0.0241    0.2183 ^ clock_delay2566/Y (BUFx2_ASAP7_75t_L)
        1    2.4182    0.0115    0.0235    0.2419 ^ clkbuf_regs_5_/Y (BUFx24_ASAP7_75t_SL)
        2    6.3832    0.0134    0.0226    0.2645 ^ clkbuf_0_reduce_clk_regs/Y (BUFx24_ASAP7_75t_SL)
        4    6.4235    0.0135    0.0240    0.2886 ^ clkbuf_1_0__f_reduce_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                       0.0143    0.0021    0.2907 ^ u_reducer/reading$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.3007   clock uncertainty
                                -0.0135    0.2872   clock reconvergence pessimism
                                 0.0044    0.2916   library hold time
                                           0.2916   data required time
   -------------------------------------------------------------------------------------
                                           0.2916   data required time
                                          -0.3118   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0201   slack (MET)

hold at FF, mode func
---------------------

::

   Startpoint: u_event_record/col[96]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_centroid_table/seed_col[96]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4211    0.0082    0.0020    0.0020 ^ clk (in)
        1   26.7838    0.0102    0.0137    0.0157 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   22.7112    0.0197    0.0487    0.0644 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   17.0014    0.0257    0.0146    0.0790 ^ u_loader_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        4   18.9789    0.0160    0.0380    0.1170 ^ clkbuf_0_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        2    8.1606    0.0087    0.0196    0.1366 ^ clkbuf_2_1_0_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   26.8263    0.0161    0.0184    0.1550 ^ clkbuf_3_2__f_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        5    9.0393    0.0090    0.0180    0.1730 ^ clkbuf_leaf_20_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
        8    5.1751    0.0118    0.0125    0.1855 ^ u_event_record/_3902_/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0120    0.0007    0.1862 ^ u_event_record/col[96]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2390    0.0140    0.0306    0.2168 ^ u_event_record/col[96]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5040    0.0063    0.0056    0.2224 v u_event_record/_2254_/Y (INVx1_ASAP7_75t_R)
        2    6.4712    0.0207    0.0222    0.2446 v u_event_record/_2257_/Y (OA21x2_ASAP7_75t_R)
                       0.0223    0.0029    0.2475 v u_centroid_table/seed_col[96]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           0.2475   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9596    0.0090    0.0026    0.0026 ^ clk (in)
        1   27.3223    0.0102    0.0153    0.0179 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.2066    0.0224    0.0561    0.0741 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2    8.6810    0.0162    0.0168    0.0908 ^ u_reduce_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2   15.6819    0.0120    0.0220    0.1128 ^ clkbuf_0_reduce_clk/Y (BUFx24_ASAP7_75t_SL)
        4   26.8419    0.0131    0.0231    0.1359 ^ clkbuf_1_0_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
       15   60.0888    0.0257    0.0316    0.1675 ^ clkbuf_3_2_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   11.8236    0.0146    0.0530    0.2206 ^ clkbuf_leaf_23_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
       16   11.8709    0.0165    0.0192    0.2398 ^ u_centroid_table/_12978__clone1/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0166    0.0006    0.2404 ^ u_centroid_table/seed_col[96]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2504   clock uncertainty
                                -0.0097    0.2407   clock reconvergence pessimism
                                 0.0047    0.2454   library hold time
                                           0.2454   data required time
   -------------------------------------------------------------------------------------
                                           0.2454   data required time
                                          -0.2475   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0021   slack (MET)

setup at SS, mode scan
----------------------

::

   Startpoint: u_control/core_rst_n$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cdc/u_core_alive/first_stage$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0198    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        4    6.9411    0.0819    0.0814    0.0814 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        2    8.2706    0.0451    0.0391    0.1205 v u_control/_241_/Y (INVx4_ASAP7_75t_R)
       20   26.0032    0.0295    0.0467    0.1673 v load_slew1471/Y (BUFx16f_ASAP7_75t_R)
       14   21.4877    0.0320    0.0648    0.2321 v load_slew1464/Y (BUFx16f_ASAP7_75t_R)
       36   28.1123    0.0329    0.0661    0.2982 v wire1463/Y (BUFx16f_ASAP7_75t_R)
        1    0.6691    0.0144    0.0561    0.3543 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_L)
                       0.0144    0.0001    0.3544 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.3544   data arrival time
   
                                 1.2500    1.2500   max_delay
                                -0.0202    1.2298   library setup time
                                           1.2298   data required time
   -------------------------------------------------------------------------------------
                                           1.2298   data required time
                                          -0.3544   data arrival time
   -------------------------------------------------------------------------------------
                                           0.8755   slack (MET)

setup at FF, mode scan
----------------------

::

   Startpoint: u_control/core_rst_n$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cdc/u_core_alive/first_stage$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0152    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        4    7.7386    0.0456    0.0454    0.0454 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        2    9.1167    0.0255    0.0180    0.0635 v u_control/_241_/Y (INVx4_ASAP7_75t_R)
       20   29.1113    0.0092    0.0230    0.0865 v load_slew1471/Y (BUFx16f_ASAP7_75t_R)
       14   23.5814    0.0124    0.0448    0.1312 v load_slew1464/Y (BUFx16f_ASAP7_75t_R)
       36   32.4682    0.0154    0.0444    0.1756 v wire1463/Y (BUFx16f_ASAP7_75t_R)
        1    0.7799    0.0077    0.0441    0.2197 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_L)
                       0.0077    0.0001    0.2198 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.2198   data arrival time
   
                                 1.2500    1.2500   max_delay
                                -0.0104    1.2396   library setup time
                                           1.2396   data required time
   -------------------------------------------------------------------------------------
                                           1.2396   data required time
                                          -0.2198   data arrival time
   -------------------------------------------------------------------------------------
                                           1.0198   slack (MET)

hold at SS, mode scan
---------------------

::

   Startpoint: g_lane[1].u_lane/g_slot[2].u_share/distance[11]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reducer/reading$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.9186    0.0145    0.0031    0.0031 ^ clk (in)
        1   26.2814    0.0163    0.0217    0.0248 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   18.6412    0.0253    0.0602    0.0850 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   13.3740    0.0429    0.0270    0.1120 ^ g_lane[1].u_lane/g_slot[2].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    8.6172    0.0181    0.0416    0.1537 ^ clkbuf_0_g_lane[1].u_lane/g_slot[2].slot_clk/Y (BUFx24_ASAP7_75t_SL)
       10   38.9189    0.0334    0.0300    0.1837 ^ clkbuf_1_0__f_g_lane[1].u_lane/g_slot[2].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        5    8.9597    0.0147    0.0264    0.2101 ^ clkbuf_leaf_2_g_lane[1].u_lane/g_slot[2].slot_clk/Y (BUFx16f_ASAP7_75t_SL)
        6    4.1347    0.0250    0.0209    0.2311 ^ g_lane[1].u_lane/g_slot[2].u_share/_13261__clone1/GCLK (ICGx2_ASAP7_75t_SL)
                       0.0251    0.0006    0.2317 ^ g_lane[1].u_lane/g_slot[2].u_share/distance[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.6425    0.0619    0.0778    0.3095 v g_lane[1].u_lane/g_slot[2].u_share/distance[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0622    0.0023    0.3118 v u_reducer/reading$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3118   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4663    0.0160    0.0044    0.0044 ^ clk (in)
        1   26.8291    0.0163    0.0244    0.0287 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   26.5246    0.0295    0.0698    0.0985 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2    8.1118    0.0287    0.0286    0.1271 ^ u_reduce_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        1    0.5780    0.0099    0.0294    0.1565 ^ clock_delay2567/Y (BUFx2_ASAP7_75t_L)
        1    0.5877    0.0090    0.0190    0.1755 ^ clock_delay2568/Y (BUFx2_ASAP7_75t_L)
        1    0.5896    0.0091    0.0187    0.1942 ^ clock_delay2569/Y (BUFx2_ASAP7_75t_L)
        1    2.3551    0.0190    0.0241    0.2183 ^ clock_delay2566/Y (BUFx2_ASAP7_75t_L)
        1    2.4182    0.0115    0.0235    0.2419 ^ clkbuf_regs_5_/Y (BUFx24_ASAP7_75t_SL)
        2    6.3832    0.0134    0.0226    0.2645 ^ clkbuf_0_reduce_clk_regs/Y (BUFx24_ASAP7_75t_SL)
        4    6.4235    0.0135    0.0240    0.2886 ^ clkbuf_1_0__f_reduce_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                       0.0143    0.0021    0.2907 ^ u_reducer/reading$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.3007   clock uncertainty
                                -0.0135    0.2872   clock reconvergence pessimism
                                 0.0044    0.2916   library hold time
                                           0.2916   data required time
   -------------------------------------------------------------------------------------
                                           0.2916   data required time
                                          -0.3118   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0201   slack (MET)

hold at FF, mode scan
---------------------

::

   Startpoint: u_event_record/col[96]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_centroid_table/seed_col[96]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4211    0.0082    0.0020    0.0020 ^ clk (in)
        1   26.7838    0.0102    0.0137    0.0157 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   22.7112    0.0197    0.0487    0.0644 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   17.0014    0.0257    0.0146    0.0790 ^ u_loader_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        4   18.9789    0.0160    0.0380    0.1170 ^ clkbuf_0_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        2    8.1606    0.0087    0.0196    0.1366 ^ clkbuf_2_1_0_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   26.8263    0.0161    0.0184    0.1550 ^ clkbuf_3_2__f_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        5    9.0393    0.0090    0.0180    0.1730 ^ clkbuf_leaf_20_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
        8    5.1751    0.0118    0.0125    0.1855 ^ u_event_record/_3902_/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0120    0.0007    0.1862 ^ u_event_record/col[96]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2390    0.0140    0.0306    0.2168 ^ u_event_record/col[96]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5040    0.0063    0.0056    0.2224 v u_event_record/_2254_/Y (INVx1_ASAP7_75t_R)
        2    6.4712    0.0207    0.0222    0.2446 v u_event_record/_2257_/Y (OA21x2_ASAP7_75t_R)
                       0.0223    0.0029    0.2475 v u_centroid_table/seed_col[96]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           0.2475   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9596    0.0090    0.0026    0.0026 ^ clk (in)
        1   27.3223    0.0102    0.0153    0.0179 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.2066    0.0224    0.0561    0.0741 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2    8.6810    0.0162    0.0168    0.0908 ^ u_reduce_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2   15.6819    0.0120    0.0220    0.1128 ^ clkbuf_0_reduce_clk/Y (BUFx24_ASAP7_75t_SL)
        4   26.8419    0.0131    0.0231    0.1359 ^ clkbuf_1_0_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
       15   60.0888    0.0257    0.0316    0.1675 ^ clkbuf_3_2_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   11.8236    0.0146    0.0530    0.2206 ^ clkbuf_leaf_23_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
       16   11.8709    0.0165    0.0192    0.2398 ^ u_centroid_table/_12978__clone1/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0166    0.0006    0.2404 ^ u_centroid_table/seed_col[96]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2504   clock uncertainty
                                -0.0097    0.2407   clock reconvergence pessimism
                                 0.0047    0.2454   library hold time
                                           0.2454   data required time
   -------------------------------------------------------------------------------------
                                           0.2454   data required time
                                          -0.2475   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0021   slack (MET)

The 20 worst setup endpoints at SS
----------------------------------

``make setup-endpoints`` on the final database with the sign-off's ``SS.spef``: each endpoint's worst path, the hold cells and
repair repeaters on it with their delay (arc and the wire it drives), and the skew (capture less launch clock arrival, without
CRPR). Slack and delays in ps.

=======================================================================  ==========  =====================================================================  ==========  =========  =========  ==============  =========
endpoint                                                                 slack (ps)  startpoint                                                             hold cells  hold (ps)  repeaters  repeaters (ps)  skew (ps)
=======================================================================  ==========  =====================================================================  ==========  =========  =========  ==============  =========
``u_reducer/stage_x[6]$_DFFE_PP_/D``                                     +39.2       ``u_reducer/held[0]$_SDFF_PN0_/QN``                                    none        0.0        9          427.4           -38.9
``g_lane[1].u_lane/g_slot[2].u_share/fraction_partial[21]$_DFFE_PP_/D``  +59.1       ``g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN``                        none        0.0        1          82.5            -31.1
``g_lane[1].u_lane/g_slot[2].u_share/fraction_partial[22]$_DFFE_PP_/D``  +60.4       ``g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN``                        none        0.0        1          82.5            -31.1
``u_reducer/stage_y[3]$_DFFE_PP_/D``                                     +65.9       ``u_reducer/held[0]$_SDFF_PN0_/QN``                                    none        0.0        9          460.0           -44.1
``g_lane[0].u_lane/g_slot[1].u_share/younger_sum[37]$_DFFE_PP_/D``       +74.7       ``g_lane[0].u_lane/g_slot[1].u_share/column_offset[57]$_DFFE_PP_/QN``  none        0.0        0          0.0             -41.5
``g_lane[0].u_lane/g_slot[1].u_share/younger_sum[40]$_DFFE_PP_/D``       +77.3       ``g_lane[0].u_lane/g_slot[1].u_share/column_offset[57]$_DFFE_PP_/QN``  none        0.0        0          0.0             -41.7
``u_reducer/stage_x[1]$_DFFE_PP_/D``                                     +77.5       ``u_reducer/held[0]$_SDFF_PN0_/QN``                                    none        0.0        8          400.6           -44.2
``g_lane[0].u_lane/g_slot[1].u_share/u_bank/u_macro/wdata_in[37]``       +78.3       ``g_lane[0].u_lane/g_slot[1].u_share/column_offset[57]$_DFFE_PP_/QN``  none        0.0        0          0.0             -18.1
``g_lane[1].u_lane/g_slot[1].u_share/product_low[15]$_DFFE_PP_/D``       +79.2       ``g_lane[1].u_lane/g_slot[1].u_share/slot_delta[2]$_DFFE_PP_/QN``      none        0.0        0          0.0             -37.6
``g_lane[1].u_lane/g_slot[2].u_share/fraction_partial[23]$_DFFE_PP_/D``  +79.5       ``g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN``                        none        0.0        1          82.5            -30.6
``g_lane[0].u_lane/g_slot[1].u_share/younger_sum[41]$_DFFE_PP_/D``       +79.5       ``g_lane[0].u_lane/g_slot[1].u_share/column_offset[57]$_DFFE_PP_/QN``  none        0.0        0          0.0             -41.5
``u_reducer/stage_x[3]$_DFFE_PP_/D``                                     +79.7       ``u_reducer/held[0]$_SDFF_PN0_/QN``                                    none        0.0        8          395.1           -44.4
``g_lane[0].u_lane/g_slot[1].u_share/u_bank/u_macro/wdata_in[40]``       +80.3       ``g_lane[0].u_lane/g_slot[1].u_share/column_offset[57]$_DFFE_PP_/QN``  none        0.0        0          0.0             -18.1
``g_lane[1].u_lane/g_slot[0].u_share/fraction_partial[21]$_DFFE_PP_/D``  +80.7       ``g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN``                        none        0.0        1          77.5            -18.6
``u_reducer/stage_col[1]$_DFFE_PP_/D``                                   +80.7       ``u_reducer/held[0]$_SDFF_PN0_/QN``                                    none        0.0        10         486.1           -34.8
``g_lane[1].u_lane/g_slot[0].u_share/fraction_partial[22]$_DFFE_PP_/D``  +81.2       ``g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN``                        none        0.0        1          77.5            -18.6
``u_reducer/stage_x[7]$_DFFE_PP_/D``                                     +81.7       ``u_reducer/held[0]$_SDFF_PN0_/QN``                                    none        0.0        10         484.9           -35.3
``g_lane[0].u_lane/g_slot[1].u_share/u_bank/u_macro/wdata_in[41]``       +82.6       ``g_lane[0].u_lane/g_slot[1].u_share/column_offset[57]$_DFFE_PP_/QN``  none        0.0        0          0.0             -18.1
``g_lane[0].u_lane/g_slot[1].u_share/u_bank/u_macro/wdata_in[39]``       +84.2       ``g_lane[0].u_lane/g_slot[1].u_share/column_offset[57]$_DFFE_PP_/QN``  none        0.0        0          0.0             -18.1
``g_lane[1].u_lane/g_slot[2].u_share/fraction_partial[18]$_DFFE_PP_/D``  +85.7       ``g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN``                        none        0.0        1          82.5            -31.0
=======================================================================  ==========  =====================================================================  ==========  =========  =========  ==============  =========
