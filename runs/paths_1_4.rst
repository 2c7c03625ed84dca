==================================
Worst paths of release 1.4, routed
==================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.4 clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup at SS
and hold at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged.

setup at SS, mode func
----------------------

::

   Startpoint: g_lane[1].u_lane/g_slot[0].u_share/older_hit$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane/g_slot[0].u_share/u_bank/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4673    0.0160    0.0044    0.0044 ^ clk (in)
        2   23.5410    0.0155    0.0242    0.0286 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   15.4956    0.0242    0.0676    0.0961 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.6293    0.0198    0.0271    0.1232 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   58.9945    0.0493    0.0384    0.1617 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   11.8526    0.0177    0.0308    0.1925 ^ clkbuf_leaf_36_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    7.1686    0.0246    0.0270    0.2194 ^ g_lane[1].u_lane/g_slot[0].u_slot_gate/u_cell_clone4/GCLK (ICGx4_ASAP7_75t_SL)
        2    8.1930    0.0150    0.0268    0.2462 ^ clkbuf_0_g_lane[1].u_lane/g_slot[0].slot_clk_clone4/Y (BUFx24_ASAP7_75t_SL)
        6   23.5200    0.0220    0.0287    0.2749 ^ clkbuf_1_0__f_g_lane[1].u_lane/g_slot[0].slot_clk_clone4/Y (BUFx24_ASAP7_75t_SL)
        3    2.9874    0.0195    0.0228    0.2977 ^ g_lane[1].u_lane/g_slot[0].u_share/_12485__clone1/GCLK (ICGx2_ASAP7_75t_SL)
                       0.0196    0.0004    0.2982 ^ g_lane[1].u_lane/g_slot[0].u_share/older_hit$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.7956    0.0351    0.0679    0.3660 v g_lane[1].u_lane/g_slot[0].u_share/older_hit$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    2.1108    0.0572    0.1293    0.4953 v g_lane[1].u_lane/g_slot[0].u_share/hold13801/Y (HB4xp67_ASAP7_75t_R)
       10    9.6741    0.0442    0.0449    0.5402 v g_lane[1].u_lane/g_slot[0].u_share/_09485_/Y (BUFx2_ASAP7_75t_SL)
       10    8.8317    0.0400    0.0447    0.5849 v g_lane[1].u_lane/g_slot[0].u_share/_09486_/Y (BUFx2_ASAP7_75t_SL)
       10    8.6959    0.0391    0.0430    0.6279 v g_lane[1].u_lane/g_slot[0].u_share/_10529_/Y (BUFx2_ASAP7_75t_SL)
       10    9.0984    0.0408    0.0422    0.6701 v g_lane[1].u_lane/g_slot[0].u_share/_10530_/Y (BUFx2_ASAP7_75t_SL)
       10    8.2013    0.0374    0.0411    0.7112 v g_lane[1].u_lane/g_slot[0].u_share/_10531_/Y (BUFx2_ASAP7_75t_SL)
       10    8.0785    0.0369    0.0408    0.7521 v g_lane[1].u_lane/g_slot[0].u_share/_10532_/Y (BUFx2_ASAP7_75t_SL)
       10    7.8524    0.0358    0.0391    0.7911 v g_lane[1].u_lane/g_slot[0].u_share/_10533_/Y (BUFx2_ASAP7_75t_SL)
       10    9.2432    0.0413    0.0416    0.8327 v g_lane[1].u_lane/g_slot[0].u_share/_10534_/Y (BUFx2_ASAP7_75t_SL)
       10    8.5839    0.0392    0.0427    0.8754 v g_lane[1].u_lane/g_slot[0].u_share/_10535_/Y (BUFx2_ASAP7_75t_SL)
       10    9.1372    0.0414    0.0431    0.9185 v g_lane[1].u_lane/g_slot[0].u_share/_10536_/Y (BUFx2_ASAP7_75t_SL)
       10   10.3931    0.0464    0.0453    0.9638 v g_lane[1].u_lane/g_slot[0].u_share/_10537_/Y (BUFx2_ASAP7_75t_SL)
       10    7.7821    0.0356    0.0438    1.0075 v g_lane[1].u_lane/g_slot[0].u_share/_10538_/Y (BUFx2_ASAP7_75t_SL)
       10    8.1905    0.0374    0.0392    1.0467 v g_lane[1].u_lane/g_slot[0].u_share/_10539_/Y (BUFx2_ASAP7_75t_SL)
        1    1.3247    0.0234    0.0606    1.1073 v g_lane[1].u_lane/g_slot[0].u_share/_10553_/Y (OA211x2_ASAP7_75t_R)
        2    1.3955    0.0362    0.0263    1.1336 ^ g_lane[1].u_lane/g_slot[0].u_share/_10554_/Y (AOI21x1_ASAP7_75t_R)
        1    1.2594    0.0454    0.0959    1.2295 ^ g_lane[1].u_lane/g_slot[0].u_share/hold3417/Y (HB4xp67_ASAP7_75t_R)
        1    0.7586    0.0230    0.0236    1.2531 v g_lane[1].u_lane/g_slot[0].u_share/_10691_/Y (OAI21x1_ASAP7_75t_R)
        1    0.5048    0.0303    0.1045    1.3575 v g_lane[1].u_lane/g_slot[0].u_share/hold3418/Y (HB4xp67_ASAP7_75t_R)
        2   11.6810    0.0712    0.0655    1.4230 v g_lane[1].u_lane/g_slot[0].u_share/_10692_/Y (AND2x2_ASAP7_75t_R)
                       0.0541    0.0047    1.4277 v g_lane[1].u_lane/g_slot[0].u_share/u_bank/u_macro/wdata_in[16] (fakeregfile_64x64)
                                           1.4277   data arrival time

                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9196    0.0145    0.0031    1.2531 ^ clk (in)
        2   22.4456    0.0153    0.0215    1.2745 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   14.3089    0.0234    0.0594    1.3339 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.4425    0.0187    0.0239    1.3578 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   52.4674    0.0444    0.0330    1.3908 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4    5.4210    0.0154    0.0442    1.4350 ^ clkbuf_leaf_38_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    6.0413    0.0213    0.0223    1.4573 ^ g_lane[1].u_lane/g_slot[0].u_slot_gate/u_cell_clone3/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.1735    0.0137    0.0236    1.4809 ^ clkbuf_0_g_lane[1].u_lane/g_slot[0].slot_clk_clone3/Y (BUFx24_ASAP7_75t_SL)
        2    7.2911    0.0140    0.0221    1.5030 ^ clkbuf_1_0__f_g_lane[1].u_lane/g_slot[0].slot_clk_clone3/Y (BUFx24_ASAP7_75t_SL)
        1   25.5496    0.0732    0.0421    1.5450 ^ g_lane[1].u_lane/g_slot[0].u_share/u_bank/u_write_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0554    0.0040    1.5490 ^ g_lane[1].u_lane/g_slot[0].u_share/u_bank/u_macro/wclk (fakeregfile_64x64)
                                -0.0380    1.5110   clock uncertainty
                                 0.0209    1.5319   clock reconvergence pessimism
                                -0.0500    1.4819   library setup time
                                           1.4819   data required time
   -------------------------------------------------------------------------------------
                                           1.4819   data required time
                                          -1.4277   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0542   slack (MET)

hold at FF, mode func
---------------------

::

   Startpoint: scan_in[4] (input port clocked by clk)
   Endpoint: u_reducer/held_sum[243]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   23.4505    0.0100    0.0137    0.0156 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   15.2900    0.0176    0.0483    0.0639 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.4237    0.0106    0.0166    0.0805 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   55.7546    0.0272    0.0214    0.1020 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5    9.9700    0.0111    0.0288    0.1307 ^ clkbuf_leaf_8_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.3180    0.0067    0.0119    0.1427 ^ g_lane_gate[0].u_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.0155    0.0092    0.0133    0.1560 ^ clkbuf_0_lane_clk[0]/Y (BUFx24_ASAP7_75t_SL)
       11   30.5361    0.0181    0.0171    0.1730 ^ clkbuf_1_0__f_lane_clk[0]/Y (BUFx24_ASAP7_75t_SL)
       16   10.9891    0.0162    0.0181    0.1911 ^ g_lane[0].u_lane/_9221__clone2/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0168    0.0015    0.1926 ^ g_lane[0].u_lane/divisor_three[76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1926 v input external delay
        1    1.1237    0.0067    0.0009    0.1935 v scan_in[4] (in)
        1    3.9386    0.0130    0.0135    0.2070 v input33/Y (BUFx2_ASAP7_75t_L)
        1   17.4038    0.0182    0.0140    0.2210 v wire2391/Y (BUFx6f_ASAP7_75t_L)
        1   10.8484    0.0147    0.0331    0.2541 v wire2390/Y (BUFx6f_ASAP7_75t_L)
                       0.0220    0.0051    0.2592 v u_reducer/held_sum[243]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2592   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.5276    0.0101    0.0153    0.0179 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   16.4777    0.0182    0.0550    0.0729 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   12.7912    0.0100    0.0184    0.0914 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   61.8589    0.0304    0.0221    0.1135 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   18.2351    0.0140    0.0280    0.1415 ^ clkbuf_leaf_24_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    6.9706    0.0129    0.0178    0.1594 ^ u_reduce_gate/u_cell_clone13/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.4021    0.0096    0.0168    0.1762 ^ clkbuf_0_reduce_clk_clone13/Y (BUFx24_ASAP7_75t_SL)
        3   10.0156    0.0106    0.0168    0.1929 ^ clkbuf_1_0__f_reduce_clk_clone13/Y (BUFx24_ASAP7_75t_SL)
        5   12.6653    0.0100    0.0144    0.2074 ^ clkbuf_leaf_3_reduce_clk_clone13/Y (BUFx16f_ASAP7_75t_SL)
       15   13.6074    0.0191    0.0180    0.2253 ^ u_reducer/_4978__clone2/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0192    0.0007    0.2260 ^ u_reducer/held_sum[243]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2360   clock uncertainty
                                 0.0000    0.2360   clock reconvergence pessimism
                                 0.0065    0.2425   library hold time
                                           0.2425   data required time
   -------------------------------------------------------------------------------------
                                           0.2425   data required time
                                          -0.2592   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0167   slack (MET)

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
                       0.0181    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5    4.2737    0.0648    0.0843    0.0843 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5    4.2589    0.0575    0.0494    0.1338 v u_control/_190_/Y (INVx1_ASAP7_75t_R)
       18   27.1640    0.0400    0.0342    0.1680 v u_control/_191_/Y (BUFx6f_ASAP7_75t_SL)
        4    5.9785    0.0141    0.0442    0.2121 v load_slew328/Y (BUFx16f_ASAP7_75t_R)
        2    6.0095    0.0136    0.0330    0.2452 v wire12957/Y (BUFx16f_ASAP7_75t_R)
       13   26.5023    0.0252    0.0370    0.2821 v wire14291/Y (BUFx16f_ASAP7_75t_R)
       19   34.9271    0.0340    0.0931    0.3752 v load_slew326/Y (BUFx16f_ASAP7_75t_R)
        1    0.6150    0.0174    0.0874    0.4626 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_SL)
                       0.0174    0.0000    0.4627 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.4627   data arrival time

                                 1.2500    1.2500   max_delay
                                -0.0207    1.2293   library setup time
                                           1.2293   data required time
   -------------------------------------------------------------------------------------
                                           1.2293   data required time
                                          -0.4627   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7666   slack (MET)

hold at FF, mode scan
---------------------

::

   Startpoint: scan_in[4] (input port clocked by clk)
   Endpoint: u_reducer/held_sum[243]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   23.4505    0.0100    0.0137    0.0156 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   15.2900    0.0176    0.0483    0.0639 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.4237    0.0106    0.0166    0.0805 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   55.7546    0.0272    0.0214    0.1020 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5    9.9700    0.0111    0.0288    0.1307 ^ clkbuf_leaf_8_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.3180    0.0067    0.0119    0.1427 ^ g_lane_gate[0].u_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.0155    0.0092    0.0133    0.1560 ^ clkbuf_0_lane_clk[0]/Y (BUFx24_ASAP7_75t_SL)
       11   30.5361    0.0181    0.0171    0.1730 ^ clkbuf_1_0__f_lane_clk[0]/Y (BUFx24_ASAP7_75t_SL)
       16   10.9891    0.0162    0.0181    0.1911 ^ g_lane[0].u_lane/_9221__clone2/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0168    0.0015    0.1926 ^ g_lane[0].u_lane/divisor_three[76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1926 v input external delay
        1    1.1237    0.0067    0.0009    0.1935 v scan_in[4] (in)
        1    3.9386    0.0130    0.0135    0.2070 v input33/Y (BUFx2_ASAP7_75t_L)
        1   17.4038    0.0182    0.0140    0.2210 v wire2391/Y (BUFx6f_ASAP7_75t_L)
        1   10.8484    0.0147    0.0331    0.2541 v wire2390/Y (BUFx6f_ASAP7_75t_L)
                       0.0220    0.0051    0.2592 v u_reducer/held_sum[243]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2592   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.5276    0.0101    0.0153    0.0179 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   16.4777    0.0182    0.0550    0.0729 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   12.7912    0.0100    0.0184    0.0914 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   61.8589    0.0304    0.0221    0.1135 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   18.2351    0.0140    0.0280    0.1415 ^ clkbuf_leaf_24_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    6.9706    0.0129    0.0178    0.1594 ^ u_reduce_gate/u_cell_clone13/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.4021    0.0096    0.0168    0.1762 ^ clkbuf_0_reduce_clk_clone13/Y (BUFx24_ASAP7_75t_SL)
        3   10.0156    0.0106    0.0168    0.1929 ^ clkbuf_1_0__f_reduce_clk_clone13/Y (BUFx24_ASAP7_75t_SL)
        5   12.6653    0.0100    0.0144    0.2074 ^ clkbuf_leaf_3_reduce_clk_clone13/Y (BUFx16f_ASAP7_75t_SL)
       15   13.6074    0.0191    0.0180    0.2253 ^ u_reducer/_4978__clone2/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0192    0.0007    0.2260 ^ u_reducer/held_sum[243]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2360   clock uncertainty
                                 0.0000    0.2360   clock reconvergence pessimism
                                 0.0065    0.2425   library hold time
                                           0.2425   data required time
   -------------------------------------------------------------------------------------
                                           0.2425   data required time
                                          -0.2592   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0167   slack (MET)
