==================================
Worst paths of release 1.3, routed
==================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.3 clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup at SS
and hold at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged.

setup at SS, mode func
----------------------

::

   Startpoint: u_control/process_parity$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane/g_slot[2].u_share/centroid_y[3]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4673    0.0160    0.0044    0.0044 ^ clk (in)
        2   23.6841    0.0155    0.0242    0.0286 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        1    4.1588    0.0134    0.0341    0.0627 ^ delaybuf_0_/Y (BUFx24_ASAP7_75t_SL)
        1    4.1642    0.0123    0.0238    0.0865 ^ delaybuf_1_/Y (BUFx24_ASAP7_75t_SL)
        1    4.1741    0.0123    0.0236    0.1101 ^ delaybuf_2_/Y (BUFx24_ASAP7_75t_SL)
        1    4.1470    0.0123    0.0236    0.1337 ^ delaybuf_3_/Y (BUFx24_ASAP7_75t_SL)
        1    4.5804    0.0125    0.0236    0.1573 ^ delaybuf_4_/Y (BUFx24_ASAP7_75t_SL)
        1    4.7791    0.0126    0.0239    0.1813 ^ delaybuf_5_/Y (BUFx24_ASAP7_75t_SL)
        1    4.9558    0.0127    0.0239    0.2052 ^ delaybuf_6_/Y (BUFx24_ASAP7_75t_SL)
        1    2.4067    0.0113    0.0237    0.2290 ^ clkbuf_regs_0_/Y (BUFx24_ASAP7_75t_SL)
        4   36.9638    0.0295    0.0246    0.2536 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       14   10.3524    0.0182    0.0528    0.3063 ^ clkbuf_2_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0188    0.0017    0.3080 ^ u_control/process_parity$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_SL)
        1    2.4421    0.0297    0.0588    0.3668 ^ u_control/process_parity$_SDFFE_PN0P_/QN (SDFHx2_ASAP7_75t_SL)
        6   18.8584    0.0213    0.0241    0.3909 ^ wire350/Y (BUFx16f_ASAP7_75t_SL)
        8   23.4946    0.0537    0.0253    0.4162 v u_control/_202_/Y (INVx4_ASAP7_75t_SL)
        1    2.9310    0.0145    0.0699    0.4862 v wire2281/Y (BUFx16f_ASAP7_75t_R)
        5   21.3191    0.0277    0.0342    0.5203 v wire12896/Y (BUFx16f_ASAP7_75t_R)
        4   12.2074    0.0535    0.0509    0.5713 ^ _234_/Y (INVx4_ASAP7_75t_SL)
       10   20.1224    0.0423    0.0435    0.6148 ^ _259_/Y (BUFx6f_ASAP7_75t_SL)
       10    6.1938    0.0273    0.0465    0.6613 ^ _469_/Y (BUFx3_ASAP7_75t_SL)
        1    3.6211    0.0251    0.0274    0.6887 ^ _479_/Y (AO21x2_ASAP7_75t_SL)
        2   15.0185    0.0280    0.0322    0.7209 ^ wire2231/Y (BUFx12f_ASAP7_75t_R)
        1    1.2984    0.0146    0.0447    0.7656 ^ g_lane[0].u_lane/_9250_/Y (BUFx2_ASAP7_75t_L)
        7    7.5022    0.0179    0.0204    0.7860 ^ u_centroid_table/_09832_/Y (BUFx6f_ASAP7_75t_SL)
        3    2.4700    0.0141    0.0105    0.7964 v u_centroid_table/_09833_/Y (INVx2_ASAP7_75t_SL)
       10    8.4837    0.0283    0.0272    0.8236 v u_centroid_table/_09834_/Y (BUFx3_ASAP7_75t_SL)
        5   18.9804    0.0897    0.0693    0.8929 v u_centroid_table/_09845_/Y (OR3x2_ASAP7_75t_SL)
       10   46.0408    0.0845    0.0514    0.9443 v u_centroid_table/_09846_/Y (BUFx4f_ASAP7_75t_SL)
        2    4.5698    0.0309    0.1779    1.1222 v u_centroid_table/_10049_/Y (BUFx4f_ASAP7_75t_SL)
        8   25.1335    0.0230    0.0402    1.1624 v u_centroid_table/wire12626/Y (BUFx16f_ASAP7_75t_R)
        2   16.6023    0.0295    0.0853    1.2477 v u_centroid_table/wire13688/Y (BUFx12f_ASAP7_75t_R)
        1    0.7062    0.0456    0.0497    1.2975 ^ u_centroid_table/_10193_/Y (OAI22x1_ASAP7_75t_R)
        1    5.8429    0.0659    0.0478    1.3453 ^ u_centroid_table/_10213_/Y (OR5x1_ASAP7_75t_SL)
        1   15.1301    0.0286    0.0414    1.3867 ^ wire12593/Y (BUFx10_ASAP7_75t_L)
        1    9.7057    0.0281    0.0551    1.4419 ^ wire12592/Y (BUFx6f_ASAP7_75t_L)
                       0.0306    0.0046    1.4465 ^ g_lane[0].u_lane/g_slot[2].u_share/centroid_y[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.4465   data arrival time

                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9196    0.0145    0.0031    1.2531 ^ clk (in)
        2   22.5887    0.0152    0.0214    1.2745 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   21.2548    0.0248    0.0603    1.3348 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   10.4565    0.0156    0.0248    1.3596 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   52.4996    0.0478    0.0301    1.3898 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   14.6622    0.0209    0.0405    1.4303 ^ clkbuf_leaf_14_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    1.9454    0.0116    0.0219    1.4521 ^ g_lane[0].u_lane/g_slot[2].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    7.3322    0.0139    0.0207    1.4729 ^ clkbuf_0_g_lane[0].u_lane/g_slot[2].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        6   12.9405    0.0170    0.0239    1.4967 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[2].slot_clk/Y (BUFx24_ASAP7_75t_SL)
       13    5.7569    0.0190    0.0239    1.5206 ^ g_lane[0].u_lane/g_slot[2].u_share/_12500_/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0190    0.0003    1.5210 ^ g_lane[0].u_lane/g_slot[2].u_share/centroid_y[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4830   clock uncertainty
                                 0.0040    1.4870   clock reconvergence pessimism
                                -0.0276    1.4594   library setup time
                                           1.4594   data required time
   -------------------------------------------------------------------------------------
                                           1.4594   data required time
                                          -1.4465   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0129   slack (MET)

hold at FF, mode func
---------------------

::

   Startpoint: u_loader/energy[48]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_loader/energy[78]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   23.5936    0.0100    0.0137    0.0156 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   22.2360    0.0181    0.0489    0.0645 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   13.6821    0.0120    0.0322    0.0968 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   53.9629    0.0275    0.0206    0.1174 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   13.4830    0.0116    0.0275    0.1449 ^ clkbuf_leaf_7_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    6.6124    0.0122    0.0150    0.1599 ^ u_loader_gate/u_cell_clone3/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.1239    0.0094    0.0147    0.1746 ^ clkbuf_0_loader_clk_clone3/Y (BUFx24_ASAP7_75t_SL)
        4    9.5431    0.0103    0.0149    0.1895 ^ clkbuf_1_1__f_loader_clk_clone3/Y (BUFx24_ASAP7_75t_SL)
       16    8.9283    0.0138    0.0162    0.2057 ^ u_loader/_2114__clone29/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0143    0.0013    0.2070 ^ u_loader/energy[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    3.3708    0.0294    0.0451    0.2521 ^ u_loader/energy[48]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    2.6789    0.0201    0.0157    0.2677 v u_loader/_1342_/Y (INVx1_ASAP7_75t_R)
                       0.0201    0.0002    0.2679 v u_loader/energy[78]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           0.2679   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.6706    0.0101    0.0153    0.0179 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   23.4236    0.0185    0.0556    0.0735 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.8698    0.0125    0.0372    0.1108 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   64.1227    0.0289    0.0239    0.1347 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   16.6260    0.0138    0.0322    0.1669 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.9865    0.0077    0.0159    0.1828 ^ u_loader_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    7.9466    0.0098    0.0153    0.1981 ^ clkbuf_0_loader_clk/Y (BUFx24_ASAP7_75t_SL)
       12   35.8912    0.0204    0.0202    0.2183 ^ clkbuf_1_1__f_loader_clk/Y (BUFx24_ASAP7_75t_SL)
       16   11.0897    0.0173    0.0254    0.2437 ^ u_loader/_2114__clone12/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0206    0.0042    0.2479 ^ u_loader/energy[78]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2579   clock uncertainty
                                -0.0140    0.2439   clock reconvergence pessimism
                                 0.0055    0.2494   library hold time
                                           0.2494   data required time
   -------------------------------------------------------------------------------------
                                           0.2494   data required time
                                          -0.2679   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0185   slack (MET)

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
        5    4.2185    0.0642    0.0840    0.0840 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5    4.4323    0.0592    0.0502    0.1342 v u_control/_190_/Y (INVx1_ASAP7_75t_R)
       18   28.7419    0.0461    0.0352    0.1694 v u_control/_191_/Y (BUFx6f_ASAP7_75t_SL)
        5    9.5556    0.0174    0.0474    0.2168 v load_slew328/Y (BUFx16f_ASAP7_75t_R)
       13   27.0864    0.0278    0.0398    0.2566 v wire12906/Y (BUFx16f_ASAP7_75t_R)
       19   35.4075    0.0202    0.0882    0.3448 v load_slew326/Y (BUFx16f_ASAP7_75t_R)
        1    0.6049    0.0217    0.1285    0.4732 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_SL)
                       0.0217    0.0000    0.4733 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.4733   data arrival time

                                 1.2500    1.2500   max_delay
                                -0.0215    1.2285   library setup time
                                           1.2285   data required time
   -------------------------------------------------------------------------------------
                                           1.2285   data required time
                                          -0.4733   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7552   slack (MET)

hold at FF, mode scan
---------------------

::

   Startpoint: u_loader/energy[48]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_loader/energy[78]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   23.5936    0.0100    0.0137    0.0156 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   22.2360    0.0181    0.0489    0.0645 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   13.6821    0.0120    0.0322    0.0968 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   53.9629    0.0275    0.0206    0.1174 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   13.4830    0.0116    0.0275    0.1449 ^ clkbuf_leaf_7_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    6.6124    0.0122    0.0150    0.1599 ^ u_loader_gate/u_cell_clone3/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.1239    0.0094    0.0147    0.1746 ^ clkbuf_0_loader_clk_clone3/Y (BUFx24_ASAP7_75t_SL)
        4    9.5431    0.0103    0.0149    0.1895 ^ clkbuf_1_1__f_loader_clk_clone3/Y (BUFx24_ASAP7_75t_SL)
       16    8.9283    0.0138    0.0162    0.2057 ^ u_loader/_2114__clone29/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0143    0.0013    0.2070 ^ u_loader/energy[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    3.3708    0.0294    0.0451    0.2521 ^ u_loader/energy[48]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    2.6789    0.0201    0.0157    0.2677 v u_loader/_1342_/Y (INVx1_ASAP7_75t_R)
                       0.0201    0.0002    0.2679 v u_loader/energy[78]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           0.2679   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.6706    0.0101    0.0153    0.0179 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   23.4236    0.0185    0.0556    0.0735 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.8698    0.0125    0.0372    0.1108 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   64.1227    0.0289    0.0239    0.1347 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   16.6260    0.0138    0.0322    0.1669 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.9865    0.0077    0.0159    0.1828 ^ u_loader_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    7.9466    0.0098    0.0153    0.1981 ^ clkbuf_0_loader_clk/Y (BUFx24_ASAP7_75t_SL)
       12   35.8912    0.0204    0.0202    0.2183 ^ clkbuf_1_1__f_loader_clk/Y (BUFx24_ASAP7_75t_SL)
       16   11.0897    0.0173    0.0254    0.2437 ^ u_loader/_2114__clone12/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0206    0.0042    0.2479 ^ u_loader/energy[78]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2579   clock uncertainty
                                -0.0140    0.2439   clock reconvergence pessimism
                                 0.0055    0.2494   library hold time
                                           0.2494   data required time
   -------------------------------------------------------------------------------------
                                           0.2494   data required time
                                          -0.2679   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0185   slack (MET)
